#!/usr/bin/env bash
# Memory BIST on the chip netlist, clean and with one stuck macro

set -u
cd "$(dirname "$0")/.."

db=""
netlist=""
fault=9
out=build/checks/bist
clk_ns=11.75
extra=()
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --extra) extra+=("$2"); shift 2 ;;
    --clk-ns) clk_ns=$2; shift 2 ;;
    *) echo "usage: $0 [--db LAYOUT.odb | --netlist NETLIST.v] [--fault MACRO] [--extra MODEL.v] [--out DIR] [--clk-ns N]" >&2; exit 2 ;;
  esac
done
fail() { echo "bist_netlist: FAIL: $*"; exit 1; }
mkdir -p "$out"

# Take the final layout, else the placed one, else the synthesized netlist
if [ -z "$db" ] && [ -z "$netlist" ]; then
  if [ -f build/flow/6_final.odb ]; then db=build/flow/6_final.odb
  elif [ -f build/flow/3_place.odb ]; then db=build/flow/3_place.odb
  else netlist=build/synth/tbuf_chip.v
  fi
fi

# Write the netlist from the layout database
if [ -n "$db" ]; then
  [ -f "$db" ] || fail "$db is missing"
  netlist=$out/$(basename "$db" .odb).v
  echo "bist_netlist: writing $netlist from $db"
  tools/write_netlist.sh "$db" "$netlist" || fail "no netlist from $db"
fi
[ -f "$netlist" ] || fail "$netlist is missing"

models=build/checks/models/cells.v
tests/scan/cell_models.sh "$models" || fail "no cell models"
command -v verilator > /dev/null || fail "verilator not found"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -d "$sram" ] || fail "$sram is missing"

# Make the copy with one stuck bit in macro $fault
faulty=$out/fault_$fault
python3 tests/bist/inject_fault.py "$netlist" "$fault" --models "$sram" --out "$faulty" \
  || fail "no fault injected"

# Build one testbench, rebuilding only when a source changed
build() {
  local name=$1
  shift
  local stamp=$out/$name/sources.sha256
  if [ -x "$out/$name/bist_netlist" ] && sha256sum "$@" | cmp -s - "$stamp"; then
    echo "bist_netlist: $name testbench is up to date"
    return 0
  fi
  echo "bist_netlist: building the $name testbench"
  rm -f "$stamp"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique --timescale 1ns/1ps +define+FUNCTIONAL \
    --top-module bist_netlist_tb -Mdir "$out/$name" -o bist_netlist "$@" \
    > "$out/$name.build.log" 2>&1 || { tail -30 "$out/$name.build.log"; return 1; }
  sha256sum "$@" > "$stamp"
}

common=("$models" tests/scan/pads.v tests/scan/clock_gates.v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "${extra[@]}" tests/bist/bist_netlist_tb.sv)
mapfile -t fault_files < "$faulty/files.txt"
build clean "${common[@]}" "$netlist" > "$out/clean.build.out" 2>&1 &
clean_build=$!
build fault "${common[@]}" "${fault_files[@]}" > "$out/fault.build.out" 2>&1 &
fault_build=$!
wait $clean_build; clean_status=$?
wait $fault_build; fault_status=$?
cat "$out/clean.build.out" "$out/fault.build.out"
[ $clean_status = 0 ] || fail "the clean testbench does not build"
[ $fault_status = 0 ] || fail "the fault testbench does not build"

# Run both, each from a random start
run() {
  local name=$1 expect=$2
  echo "bist_netlist: running $name at $clk_ns ns, expecting BIST_FAIL $expect"
  timeout 1200 "$out/$name/bist_netlist" +clk_ns="$clk_ns" +expect_fail="$expect" +verilator+rand+reset+2 +verilator+seed+1 2>&1 \
    | tee "$out/$name.log" | grep --line-buffered -v '^- ' | sed -u "s/^/$name: /"
  local status=${PIPESTATUS[0]}
  [ "$status" = 0 ] || { echo "bist_netlist: $name ended with status $status"; return 1; }
  ! grep -q '^BIST FAIL' "$out/$name.log" && [ "$(grep '^BIST ' "$out/$name.log" | tail -1)" = "BIST PASS" ]
}
expect=$(printf '%04x' $((1 << fault)))
run clean 0000 & clean_run=$!
run fault "$expect" & fault_run=$!
wait $clean_run; clean_status=$?
wait $fault_run; fault_status=$?
[ $clean_status = 0 ] || fail "BIST on $netlist does not pass"
[ $fault_status = 0 ] || fail "a stuck bit in macro $fault does not set exactly BIST_FAIL bit $fault"
echo "bist_netlist: pass (BIST_FAIL 0000 clean, $expect with macro $fault stuck)"
