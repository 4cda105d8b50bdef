#!/usr/bin/env bash
# Bad inputs that the scan shift simulation must refuse

set -u
cd "$(dirname "$0")/../../.."
good=${1:-build/checks/scan}
out=build/checks/scan_cases
netlist=$(ls "$good"/*.v 2>/dev/null | head -1)
if [ -z "$netlist" ] || [ ! -f "$good/chains.txt" ]; then
  echo "scan cases: run scripts/scan_shift.sh first, for a netlist and chains.txt in $good"
  exit 2
fi
mkdir -p "$out"
failed=0

# Only the simulation's own verdict counts as a refusal, not a failed build
refused() {
  if grep -q '^SCAN FAIL' "$1"; then
    grep -E '^scan: chain [0-7]: .* [1-9][0-9]* wrong$|^SCAN ' "$1" | tail -4
  else
    echo "scan cases: FAIL: $2 was not refused by the simulation (see $1)"
    failed=1
  fi
}

# Expect one chain one flop longer than it is
awk '$1 == 3 { $2 = $2 + 1 } { print }' "$good/chains.txt" > "$out/chains_long.txt"
echo "scan cases: chain 3 expected at $(awk '$1 == 3 { print $2 }' "$out/chains_long.txt") flops"
scripts/scan_shift.sh --netlist "$netlist" --chains "$out/chains_long.txt" --out "$out/long" > "$out/long.log" 2>&1
refused "$out/long.log" "a wrong chain length"

# Cut one chain between two flops, by tying a scan input in its middle low
cut=$out/cut/$(basename "$netlist")
mkdir -p "$out/cut"
python3 - "$netlist" "$cut" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
pins = [match for match in re.finditer(r"\.SCD\(([^()]*)\)", text)]
chosen = pins[len(pins) // 2]
start = text.rfind(";", 0, chosen.start()) + 1
name = re.search(r"^\s*\S+\s+(\\\S+|\S+)", text[start:chosen.start()]).group(1)
open(target, "w").write(text[:chosen.start()] + ".SCD(1'b0)" + text[chosen.end():])
print(f"scan cases: cut the scan input of {name.lstrip(chr(92))} (was {chosen.group(1).strip()})")
PYTHON
if python3 tests/scan/trace_chains.py "$cut" --out "$out/chains_cut.txt" > "$out/cut_trace.log" 2>&1; then
  echo "scan cases: FAIL: the chains of a cut netlist traced"
  failed=1
else
  tail -1 "$out/cut_trace.log"
fi
scripts/scan_shift.sh --netlist "$cut" --chains "$good/chains.txt" --out "$out/cut" > "$out/cut.log" 2>&1
refused "$out/cut.log" "a cut chain"

if [ $failed = 0 ]; then
  echo "scan cases: pass, every bad input was refused"
fi
exit $failed
