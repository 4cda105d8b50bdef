#!/usr/bin/env bash
# Scan shift testbench in Poppy, with the kit's cell models

set -u
if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST CHAINS LOG" >&2
  exit 2
fi
cd "$(dirname "$0")/.."
command -v poppy > /dev/null || { echo "scan_sim: poppy not found" >&2; exit 2; }
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

# Run four-state from unknown registers, without cell delays
poppy sim --top scan_shift_tb --seed 1 --threads 4 --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" tests/scan/pads.v \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$1" tests/scan/scan_shift_tb.sv +chains="$2" > "$3" 2>&1
