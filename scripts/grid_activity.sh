#!/usr/bin/env bash
# Switching activity of each macro's BIST march, on the chip netlist

set -u
cd "$(dirname "$0")/.."

db=build/flow/6_final.odb
out=build/grid/activity
window_ns=5000
clk_ns=11.75
jobs=4
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --window-ns) window_ns=$2; shift 2 ;;
    --clk-ns) clk_ns=$2; shift 2 ;;
    *) echo "usage: $0 [--db LAYOUT.odb] [--out DIR] [--window-ns N] [--clk-ns N]" >&2; exit 2 ;;
  esac
done
fail() { echo "grid_activity: FAIL: $*"; exit 1; }
mkdir -p "$out"

# Write the netlist and the cell models
[ -f "$db" ] || fail "$db is missing"
netlist=$out/netlist.v
echo "grid_activity: writing $netlist from $db"
tools/write_netlist.sh "$db" "$netlist" || fail "no netlist from $db"
models=$out/models/cells.v
tests/scan/cell_models.sh "$models" || fail "no cell models"
command -v verilator > /dev/null || fail "verilator not found"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -d "$sram" ] || fail "$sram is missing"

# Build the traced testbench, rebuilding only when a source changed
sources=("$models" tests/scan/pads.v tests/scan/clock_gates.v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" scripts/activity_window.sv "$netlist" tests/bist/bist_netlist_tb.sv)
stamp=$out/bist/sources.sha256
if [ -x "$out/bist/bist" ] && sha256sum "${sources[@]}" | cmp -s - "$stamp"; then
  echo "grid_activity: the testbench is up to date"
else
  echo "grid_activity: building the testbench"
  rm -f "$stamp"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique --timescale 1ns/1ps +define+FUNCTIONAL \
    --trace --trace-underscore +define+ACTIVITY_TOP=bist_netlist_tb \
    --top-module bist_netlist_tb -Mdir "$out/bist" -o bist "${sources[@]}" \
    > "$out/bist.build.log" 2>&1 || { tail -30 "$out/bist.build.log"; fail "the testbench does not build"; }
  sha256sum "${sources[@]}" > "$stamp"
fi

# Find the march of each macro
echo "grid_activity: running BIST without a dump, clk at $clk_ns ns"
timeout 1200 "$out/bist/bist" +clk_ns="$clk_ns" +verilator+rand+reset+2 +verilator+seed+1 > "$out/bist_run.log" 2>&1
status=$?
[ $status = 0 ] && [ "$(grep '^BIST ' "$out/bist_run.log" | tail -1)" = "BIST PASS" ] \
  || fail "BIST on $netlist does not pass (see $out/bist_run.log)"
grep '^march: ' "$out/bist_run.log"

# List one window inside each macro's first march element, which only writes
windows=$out/windows.txt
: > "$windows"
while read -r _ path _ start _; do
  instance=${path#*.dut.}
  instance=${instance%.u_march_probe}
  case $instance in
    *g_bank\[*) name=bank${instance#*g_bank\[}; name=${name%%]*} ;;
    *g_strip\[*) name=strip${instance#*g_strip\[}; name=${name%%]*} ;;
    *u_directory/g_macro\[*) name=directory${instance#*g_macro\[}; name=${name%%]*} ;;
    *) fail "march of an unknown macro $instance" ;;
  esac
  from=$(awk -v start="$start" 'BEGIN { printf "%.3f", start + 500 }')
  to=$(awk -v from="$from" -v window="$window_ns" 'BEGIN { printf "%.3f", from + window }')
  echo "bist_$name bist $from $to $instance" >> "$windows"
done < <(grep '^march: ' "$out/bist_run.log")
marched=$(wc -l < "$windows")
[ "$marched" = 14 ] || fail "$marched macros marched in $out/bist_run.log, expected 14"

# Dump each window
# The reader of the layout tool takes a '/' in a scope name for a level of
# hierarchy, so the flat instance names get it escaped.
dump() {
  local name=$1 from=$2 to=$3
  timeout 1200 "$out/bist/bist" +clk_ns="$clk_ns" +verilator+rand+reset+2 +verilator+seed+1 +dump_from_ns="$from" +dump_to_ns="$to" \
    +dump_file="$out/$name.vcd.raw" > "$out/$name.log" 2>&1 \
    && grep -q '^activity: window' "$out/$name.log" \
    || { echo "grid_activity: no dump of $name (see $out/$name.log)"; return 1; }
  sed '/^ *\$scope module .*\//s#/#\\/#g' "$out/$name.vcd.raw" > "$out/$name.vcd" && rm "$out/$name.vcd.raw"
  echo "grid_activity: $name from $from to $to ns, $(du -h "$out/$name.vcd" | cut -f1)"
}
status=0
running=0
while read -r name _ from to _; do
  dump "$name" "$from" "$to" < /dev/null &
  running=$((running + 1))
  if [ $running -ge $jobs ]; then
    wait -n || status=1
    running=$((running - 1))
  fi
done < "$windows"
while [ $running -gt 0 ]; do
  wait -n || status=1
  running=$((running - 1))
done
[ $status = 0 ] || fail "a window was not dumped"
echo "grid_activity: pass, $(wc -l < "$windows") windows in $windows"
