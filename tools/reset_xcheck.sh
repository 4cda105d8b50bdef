#!/usr/bin/env bash
# Reset check of the control outputs in Poppy

set -u
cd "$(dirname "$0")/.."
command -v poppy > /dev/null || { echo "reset_xcheck: poppy not found"; exit 2; }
scripts/bench.sh --files || { echo "reset_xcheck: no file list"; exit 2; }

build=build/bench
mkdir -p "$build/logs"
{ cat "$build/rtl.f"; echo tb/tbuf_reset_tb.sv; } > "$build/reset.f"
log="$build/logs/reset_xcheck.log"

# Run with any plusargs given, such as +skip_reset=rst_n, which must fail
echo "reset_xcheck: running tbuf_reset_tb $*"
poppy sim -f "$build/reset.f" --top tbuf_reset_tb --seed 1 "$@" > "$log" 2>&1
status=$?
grep '^XCHECK' "$log"
last=$(grep '^XCHECK' "$log" | tail -1)
if [ "$status" = 0 ] && [ "$last" = "XCHECK PASS" ]; then
  echo "reset_xcheck: pass"
  exit 0
fi
echo "reset_xcheck: FAIL (exit $status, see $log)"
exit 1
