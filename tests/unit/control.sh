#!/usr/bin/env bash
# Unit tests of the sensor side and the control units

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/control
rtl=$root/rtl
unit=$root/tests/unit
jobs=4

passed=0
failed=0

pass() {
  echo "  pass  $1"
  passed=$((passed + 1))
}

fail() {
  echo "  FAIL  $1"
  failed=$((failed + 1))
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# Check the tools and the kit first
if ! command -v verilator >/dev/null; then
  fail "verilator not found"
  finish
fi
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  fail "PDK_ROOT does not hold ihp-sg13g2"
  finish
fi

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
sram_models=("$srams/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
             "$srams/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
mkdir -p "$build"

# Sources of each unit
declare -A sources
sources[tbuf_strip_writer]="$rtl/tbuf_strip_writer.sv"
sources[tbuf_pixel_fifo]="$rtl/tbuf_pixel_fifo.sv $rtl/tbuf_sync.sv"
sources[tbuf_mbist]="$rtl/tbuf_mbist.sv"
sources[tbuf_reg_ring]="$rtl/tbuf_reg_ring.sv $rtl/tbuf_sync.sv"
sources[tbuf_clock_reset]="$rtl/tbuf_clock_reset.sv $rtl/tbuf_sync.sv $rtl/tbuf_clock_mux.sv $rtl/tbuf_test_mux.sv"
sources[tbuf_sensor_port]="$rtl/tbuf_sensor_port.sv"

# Extra sources of each testbench
declare -A bench
bench[tbuf_strip_writer]=""
bench[tbuf_pixel_fifo]="${sources[tbuf_clock_reset]} ${cell_models[*]}"
bench[tbuf_mbist]="$rtl/tbuf_bist_collar.sv $rtl/tbuf_sram_2048x64.sv $rtl/tbuf_sram_1024x64.sv
                   $rtl/tbuf_sram_1024x32.sv ${sram_models[*]}"
bench[tbuf_reg_ring]=""
bench[tbuf_clock_reset]="${cell_models[*]}"
bench[tbuf_sensor_port]=""

units="tbuf_strip_writer tbuf_pixel_fifo tbuf_mbist tbuf_reg_ring tbuf_clock_reset tbuf_sensor_port"

# Lint
# The reset pins of tbuf_clock_reset are also sampled as data on purpose
# (both-edge synchronizers), hence SYNCASYNCNET is off there.
echo "Lint"
for unit_name in $units; do
  waivers=""
  models=""
  if [ "$unit_name" = tbuf_clock_reset ]; then
    waivers="-Wno-SYNCASYNCNET -Wno-SPECIFYIGN"
    models="${cell_models[*]}"
  fi
  # shellcheck disable=SC2086
  if verilator --lint-only -Wall -Wno-DECLFILENAME $waivers --timescale 1ns/1ps \
       --top-module "$unit_name" ${sources[$unit_name]} $models >"$build/$unit_name.lint.log" 2>&1; then
    pass "lint $unit_name"
  else
    fail "lint $unit_name (see $build/$unit_name.lint.log)"
  fi
done

# Build and run each testbench
echo "Testbenches"
for unit_name in $units; do
  work=$build/$unit_name
  rm -rf "$work"
  mkdir -p "$work"
  echo "  build $unit_name"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
         +define+FUNCTIONAL --timescale 1ns/1ps --Mdir "$work/obj" --top-module "${unit_name}_tb" -o sim \
         "$unit/${unit_name}_tb.sv" ${sources[$unit_name]} ${bench[$unit_name]} >"$work/build.log" 2>&1; then
    fail "$unit_name (build, see $work/build.log)"
    continue
  fi
  "$work/obj/sim" >"$work/sim.log" 2>&1
  status=$?
  sed -n '/^  /p; /^FAIL/p' "$work/sim.log"
  if [ "$status" -eq 0 ] && grep -qx PASS "$work/sim.log"; then
    pass "$unit_name"
  else
    fail "$unit_name (see $work/sim.log)"
  fi
done

finish
