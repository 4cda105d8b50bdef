#!/usr/bin/env bash
# Top-level testbench runs

set -u
cd "$(dirname "$0")/.."

four_state=0
only=""
seed=1
period=11.75
read_tiles=""
files_only=0
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) four_state=1 ;;
    --only) only="$2"; shift ;;
    --seed) seed="$2"; shift ;;
    --period) period="$2"; shift ;;
    --read-tiles) read_tiles="$2"; shift ;;
    --files) files_only=1 ;;
    *)
      echo "usage: $0 [--four-state] [--only NAME,...] [--seed N] [--period NS] [--read-tiles N] [--files]" >&2
      exit 2 ;;
  esac
  shift
done

build=build/bench
if [ -n "$read_tiles" ]; then
  case "$read_tiles" in
    2|3|4) build=build/bench/read_tiles_$read_tiles ;;
    *) echo "READ_TILES must be 2, 3 or 4" >&2; exit 2 ;;
  esac
fi
mkdir -p "$build/logs"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# The kit's pad models declare the pad inout, which Verilator refuses on a
# top-level input. Give the pad its direction in a build copy.
awk '
  /^module / { name = $2 }
  name ~ /^sg13g2_IOPadIn/ && /inout[ \t]+pad;/ { sub(/inout/, "input") }
  name ~ /^sg13g2_IOPadOut/ && /inout[ \t]+pad;/ { sub(/inout/, "output") }
  { print }
' "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$build/sg13g2_io_pads.v"

# File list: kit models, then the RTL named in design.json
rtl_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || {
  echo "cannot read the RTL file list from design.json" >&2
  exit 2
}

# Build a copy of the core with another READ_TILES default, as synthesis does
if [ -n "$read_tiles" ]; then
  sed -E "s/(parameter[[:space:]]+int[[:space:]]+READ_TILES[[:space:]]*=[[:space:]]*)[0-9]+/\1$read_tiles/" \
    rtl/tbuf_core.sv > "$build/tbuf_core.sv"
  if ! grep -Eq "parameter[[:space:]]+int[[:space:]]+READ_TILES[[:space:]]*=[[:space:]]*$read_tiles\b" "$build/tbuf_core.sv"; then
    echo "rtl/tbuf_core.sv has no READ_TILES default to replace" >&2
    exit 2
  fi
  rtl_files=$(echo "$rtl_files" | sed "s#^rtl/tbuf_core.sv\$#$build/tbuf_core.sv#")
  echo "bench: READ_TILES = $read_tiles from $build/tbuf_core.sv"
fi
{
  echo "+define+FUNCTIONAL"
  echo "$build/sg13g2_io_pads.v"
  for macro in 2048x64 1024x64 1024x32; do
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
  done
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$rtl_files"
} > "$build/rtl.f"
{
  cat "$build/rtl.f"
  echo "+incdir+tb"
  echo "tb/tbuf_tb.sv"
} > "$build/bench.f"
[ "$files_only" = 1 ] && exit 0

# Runs: the plusargs of design.json, else the full list
mapfile -t runs < <(python3 -c '
import json
try:
    runs = json.load(open("design.json"))["bench"]["plusargs"]
except Exception:
    runs = []
print("\n".join(runs or ["+test=" + n for n in
    "workload latency strips tiles narrow reset_core reset_sensor reset_ring bist evict".split()]))')

# Build once for Verilator
if [ "$four_state" = 0 ]; then
  echo "bench: building with Verilator"
  start=$(date +%s)
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
      --top-module tbuf_tb -Mdir "$build/verilator" -f "$build/bench.f" > "$build/logs/build.log" 2>&1; then
    tail -20 "$build/logs/build.log"
    echo "bench: build failed"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  echo "bench: built in $(( $(date +%s) - start )) s"
fi

passed=0
failed=0
total_start=$(date +%s%N)
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$args" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  if [ -n "$only" ] && ! echo ",$only," | grep -q ",$test,"; then
    continue
  fi
  log="$build/logs/$name.log"
  start=$(date +%s%N)
  if [ "$four_state" = 1 ]; then
    # shellcheck disable=SC2086
    timeout 1800 tools/sim_four_state.sh "$build/bench.f" tbuf_tb "$seed" $args +period_ns="$period" > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    timeout 300 "$build/verilator/Vtbuf_tb" $args +period_ns="$period" > "$log" 2>&1
  fi
  status=$?
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))

  # A run passes when its last own line is BENCH PASS and nothing failed
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -1)
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && \
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict="FAIL (exit $status, last line: $last)"
  fi
  printf 'bench: %-20s %4d.%d s  %s\n' "$name" $((tenths / 10)) $((tenths % 10)) "$verdict"
  grep -h '^FIGURE' "$log" | sed 's/^/bench:   /'
done
tenths=$(( ($(date +%s%N) - total_start) / 100000000 ))
printf 'bench: all runs took %d.%d s\n' $((tenths / 10)) $((tenths % 10))
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
