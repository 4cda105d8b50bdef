#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist

set -u
cd "$(dirname "$0")/.."

db=""
netlist=""
chains=""
out=build/checks/scan
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--db LAYOUT.odb | --netlist NETLIST.v] [--chains FILE] [--out DIR]" >&2; exit 2 ;;
  esac
done
fail() { echo "scan_shift: FAIL: $*"; exit 1; }

# Take the final layout once it exists, else the placed one
if [ -z "$db" ] && [ -z "$netlist" ]; then
  db=build/flow/6_final.odb
  [ -f "$db" ] || db=build/flow/3_place.odb
fi
mkdir -p "$out"

# Write the netlist from the layout database
if [ -n "$db" ]; then
  [ -f "$db" ] || fail "$db is missing"
  netlist=$out/$(basename "$db" .odb).v
  echo "scan_shift: writing $netlist from $db"
  tools/write_netlist.sh "$db" "$netlist" || fail "no netlist from $db"
fi
[ -f "$netlist" ] || fail "$netlist is missing"

# Trace the chains, unless a chain file is given
if [ -z "$chains" ]; then
  chains=$out/chains.txt
  python3 tests/scan/trace_chains.py "$netlist" --out "$chains" || fail "the chains do not trace"
fi
[ -f "$chains" ] || fail "$chains is missing"

# Build the testbench with cell models from Liberty
models=build/checks/models/cells.v
tests/scan/cell_models.sh "$models" || fail "no cell models"
command -v verilator > /dev/null || fail "verilator not found"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=("$models" tests/scan/pads.v tests/scan/clock_gates.v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$netlist" tests/scan/scan_shift_tb.sv)

# Build once for each set of sources
key=$(cat "${sources[@]}" | sha256sum | cut -c1-16)
obj=build/checks/scan_build/$key
if [ -x "$obj/scan_shift" ]; then
  echo "scan_shift: testbench $key is up to date"
else
  echo "scan_shift: building the testbench on $netlist"
  rm -rf "$obj"
  mkdir -p "$obj"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique --timescale 1ns/1ps +define+FUNCTIONAL \
    --top-module scan_shift_tb -Mdir "$obj" -o scan_shift "${sources[@]}" \
    > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; rm -rf "$obj"; fail "the testbench does not build"; }
fi

# Shift from a random start
echo "scan_shift: shifting"
log=$out/scan_shift.log
timeout 900 "$obj/scan_shift" +chains="$chains" +verilator+rand+reset+2 +verilator+seed+1 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
[ "$status" = 0 ] || fail "the simulation ended with status $status"
last=$(grep '^SCAN ' "$log" | tail -1)
grep -q '^SCAN FAIL' "$log" && last=$(grep -m1 '^SCAN FAIL' "$log")
[ "$last" = "SCAN PASS" ] || fail "${last:-no verdict} (see $log)"

# Shift again in the second simulator, four-state with the kit's cell models
echo "scan_shift: shifting in the second simulator"
second=$out/scan_shift_second.log
timeout 900 tools/scan_sim.sh "$netlist" "$chains" "$second" &
wait $!
status=$?
grep -E '^scan: chain|^SCAN ' "$second"
[ "$status" = 0 ] || fail "the second simulator ended with status $status (see $second)"
last=$(grep '^SCAN ' "$second" | tail -1)
grep -q '^SCAN FAIL' "$second" && last=$(grep -m1 '^SCAN FAIL' "$second")
[ "$last" = "SCAN PASS" ] || fail "second simulator: ${last:-no verdict} (see $second)"
echo "scan_shift: pass in both simulators"
