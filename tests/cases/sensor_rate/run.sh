#!/usr/bin/env bash
# Sensor rate cases

set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/sensor_rate

out=build/sensor_rate
cases=$here/cases.txt
jobs=6
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out="$2"; shift ;;
    --cases) cases="$2"; shift ;;
    --jobs) jobs="$2"; shift ;;
    *)
      echo "usage: $0 [--out DIR] [--cases FILE] [--jobs N]" >&2
      exit 2 ;;
  esac
  shift
done
if ! [ "$jobs" -ge 1 ] 2> /dev/null; then
  echo "sensor_rate: --jobs must be a whole number of 1 or more" >&2
  exit 2
fi
[ -f "$cases" ] || { echo "sensor_rate: no case list $cases" >&2; exit 2; }
rm -rf "$out/logs"
mkdir -p "$out/tb" "$out/logs"
total_start=$(date +%s)

# Add the probe, its test name and a watchdog override to a copy of the testbench
awk '
  /^[[:space:]]*`include "tbuf_tb_tests.svh"/ {
    print; print "  `include \"probe.svh\""; added++; next
  }
  /^[[:space:]]*default:[[:space:]]*fail\(\$sformatf\("unknown test/ {
    print "      \"probe\":        test_probe();"; added++
  }
  /^[[:space:]]*#\(limit\);/ {
    print "    void'"'"'($value$plusargs(\"limit_ns=%f\", limit));"; added++
  }
  { print }
  END { exit added != 3 }
' tb/tbuf_tb.sv > "$out/tb/tbuf_tb.sv" || {
  echo "sensor_rate: tb/tbuf_tb.sv has changed, the probe cannot be added to it" >&2
  exit 2
}

# Expand the case list into one run a line: name, period, READ_TILES, plusargs
grep -v -e '^#' -e '^[[:space:]]*$' "$cases" | while read -r name periods tiles args; do
  for period in ${periods//,/ }; do
    for read_tiles in ${tiles//,/ }; do
      echo "$name $period $read_tiles $args"
    done
  done
done > "$out/runs.txt"
total=$(wc -l < "$out/runs.txt")
tile_counts=$(awk '{ print $3 }' "$out/runs.txt" | sort -u)
echo "sensor_rate: $total runs from $cases, READ_TILES $(echo $tile_counts), $jobs at a time"

# Build one model for each READ_TILES, sharing the jobs among the builds
build_jobs=$(( jobs / $(echo "$tile_counts" | wc -w) ))
[ "$build_jobs" -ge 1 ] || build_jobs=1
for read_tiles in $tile_counts; do
  (
    dir=$out/read_tiles_$read_tiles
    mkdir -p "$dir"
    rm -f "$dir/verilator/Vtbuf_tb"
    if ! scripts/bench.sh --files --read-tiles "$read_tiles" > "$dir/files.log" 2>&1; then
      echo "sensor_rate: no file list for READ_TILES $read_tiles"
      exit 1
    fi
    {
      cat "build/bench/read_tiles_$read_tiles/rtl.f"
      echo "+incdir+tb"
      echo "+incdir+$here"
      echo "$out/tb/tbuf_tb.sv"
    } > "$dir/bench.f"
    start=$(date +%s)
    if ! verilator --binary --timing -j "$build_jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
        --top-module tbuf_tb -Mdir "$dir/verilator" -f "$dir/bench.f" > "$dir/build.log" 2>&1; then
      tail -20 "$dir/build.log"
      echo "sensor_rate: build for READ_TILES $read_tiles failed, see $dir/build.log"
      exit 1
    fi
    echo "sensor_rate: built READ_TILES $read_tiles in $(( $(date +%s) - start )) s"
  ) &
done
wait

# Judge one run from its log and exit status
verdict() {
  local log=$1 status=$2 last result entries lost overflow slots
  result=$(grep -h '^RESULT' "$log" | tail -1)
  last=$(grep -v -e '^- ' -e '^[[:space:]]*$' "$log" | tail -1)
  if [ -z "$result" ]; then
    echo "not run (exit $status, last line: ${last:-none})"
    return
  fi
  entries=$(echo "$result" | sed -n 's/.* entries \([0-9]*\) .*/\1/p')
  lost=$(echo "$result" | sed -n 's/.* lost \([0-9]*\) .*/\1/p')
  overflow=$(echo "$result" | sed -n 's/.* OVERFLOW \([0-9]*\) .*/\1/p')
  slots=$(echo "$result" | sed -n 's/.* slots \([0-9]*\).*/\1/p')
  if [ -z "$slots" ]; then
    echo "FAIL (no slot count in the result line)"
  elif [ "$lost" != "$overflow" ]; then
    echo "FAIL (OVERFLOW reads $overflow, $lost counted)"
  elif [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ] || \
       grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    echo "FAIL (exit $status, last line: $last)"
  else
    echo "pass $entries $lost $slots"
  fi
}

# Run one case and print a line of progress
run_case() {
  local name=$1 period=$2 read_tiles=$3
  shift 3
  local id=$name-$period-rt$read_tiles
  local model=$out/read_tiles_$read_tiles/verilator/Vtbuf_tb
  local log=$out/logs/$id.log
  local start status result
  start=$(date +%s%N)
  if [ -x "$model" ]; then
    timeout 1200 "$model" +test=probe +period_ns="$period" +limit_ns=1e9 "$@" > "$log" 2>&1
    status=$?
  else
    echo "no model for READ_TILES $read_tiles" > "$log"
    status=127
  fi
  echo "$status" > "$out/logs/$id.status"
  local tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  result=$(verdict "$log" "$status")
  case "$result" in
    pass*) set -- $result; result="$2 sent, $3 lost, $4 slots" ;;
  esac
  printf '%-16s %5s ns  READ_TILES %s  %4d.%d s  %s\n' "$name" "$period" "$read_tiles" \
    $((tenths / 10)) $((tenths % 10)) "$result"
}
export out
export -f verdict run_case

# Run the cases
count=0
xargs -P "$jobs" -L 1 bash -c 'run_case "$@"' _ < "$out/runs.txt" | while IFS= read -r line; do
  count=$((count + 1))
  printf 'sensor_rate: [%d/%d] %s\n' "$count" "$total" "$line"
done

# Loss table
failed=0
{
  echo "Entries lost at the pixel FIFO, one pixel per sen_pclk (12.5 ns)"
  echo
  printf '%-16s %-8s %-10s %-26s %-7s %-8s %12s %8s %6s  %s\n' Case "clk (ns)" READ_TILES Shape Repeats Pattern \
    "Entries sent" Lost Slots Check
  while read -r name period read_tiles args; do
    id=$name-$period-rt$read_tiles
    log=$out/logs/$id.log
    result=$(verdict "$log" "$(cat "$out/logs/$id.status" 2> /dev/null || echo none)")
    shape=$(echo " $args" | sed -n 's/.* +seq=\([^ ]*\).*/\1/p')
    repeats=$(echo " $args" | sed -n 's/.* +count=\([^ ]*\).*/\1/p')
    pattern=$(echo " $args" | sed -n 's/.* +pattern=\([^ ]*\).*/\1/p')
    entries=-
    lost=-
    slots=-
    check=$result
    case "$result" in
      pass*) set -- $result; entries=$2; lost=$3; slots=$4; check=pass ;;
      *) failed=$((failed + 1)) ;;
    esac
    printf '%-16s %-8s %-10s %-26s %-7s %-8s %12s %8s %6s  %s\n' "$name" "$period" "$read_tiles" "${shape:-1x1024}" \
      "${repeats:-1}" "${pattern:-noise}" "$entries" "$lost" "$slots" "$check"
  done < "$out/runs.txt"
} > "$out/results.txt"

# Strip timing table from the cases that report their strips
{
  echo
  echo "Tile former cycles from the first tile to the free buffer, and from the strip close"
  echo
  printf '%-16s %-8s %-10s %-10s %-8s %6s %6s %14s %14s\n' Case "clk (ns)" READ_TILES Shape Pattern Strips Tiles \
    "First to free" "Close to free"
  while read -r name period read_tiles args; do
    log=$out/logs/$name-$period-rt$read_tiles.log
    grep -q '^PROBE strip' "$log" 2> /dev/null || continue
    shape=$(echo " $args" | sed -n 's/.* +seq=\([^ ]*\).*/\1/p')
    pattern=$(echo " $args" | sed -n 's/.* +pattern=\([^ ]*\).*/\1/p')
    awk -v name="$name" -v period="$period" -v read_tiles="$read_tiles" -v shape="$shape" -v pattern="${pattern:-noise}" '
      function range(low, high) { return low == high ? low : low "-" high }
      function field(key,   i) { for (i = 1; i < NF; i++) if ($i == key) return $(i + 1) }
      /^PROBE strip/ {
        tiles = field("tiles") + 0; cycles = field("cycles") + 0; closing = field("close_to_free") + 0
        if (strips++ == 0) { tiles_low = tiles_high = tiles; cycles_low = cycles_high = cycles; close_low = close_high = closing }
        if (tiles < tiles_low) tiles_low = tiles; if (tiles > tiles_high) tiles_high = tiles
        if (cycles < cycles_low) cycles_low = cycles; if (cycles > cycles_high) cycles_high = cycles
        if (closing < close_low) close_low = closing; if (closing > close_high) close_high = closing
      }
      END {
        printf "%-16s %-8s %-10s %-10s %-8s %6d %6s %14s %14s\n", name, period, read_tiles, shape, pattern, strips,
          range(tiles_low, tiles_high), range(cycles_low, cycles_high), range(close_low, close_high)
      }' "$log"
  done < "$out/runs.txt"
} >> "$out/results.txt"

cat "$out/results.txt"
echo
echo "sensor_rate: $total runs in $(( $(date +%s) - total_start )) s, table in $out/results.txt"
if [ "$failed" != 0 ]; then
  echo "sensor_rate: FAIL: $failed of $total runs failed or did not run"
  exit 1
fi
echo "sensor_rate: pass"
