#!/usr/bin/env bash
# A netlist with a faulty macro, which the BIST check must refuse

set -u
cd "$(dirname "$0")/../../.."
good=${1:-build/checks/bist}
faulty=$(ls -d "$good"/fault_* 2>/dev/null | head -1)
if [ -z "$faulty" ] || [ ! -f "$faulty/files.txt" ]; then
  echo "bist case: run scripts/bist_netlist.sh first, for a netlist with a stuck macro in $good"
  exit 2
fi
out=build/checks/bist_case
mkdir -p "$out"

# Give the stuck netlist as if it were the chip
mapfile -t files < "$faulty/files.txt"
echo "bist case: ${files[0]} as the chip netlist, must fail"
scripts/bist_netlist.sh --netlist "${files[0]}" --extra "${files[1]}" --extra "${files[2]}" --fault 3 \
  --out "$out" > "$out.log" 2>&1
status=$?
grep -E 'BIST_FAIL|^bist_netlist' "$out.log" | grep -v building | tail -6
if [ $status != 0 ] && grep -q '^clean: BIST FAIL: BIST_FAIL' "$out.log"; then
  echo "bist case: pass, the stuck macro was refused"
  exit 0
fi
echo "bist case: FAIL: the netlist with a stuck macro was not refused by BIST itself (see $out.log)"
exit 1
