#!/usr/bin/env bash
# Grid drop and current density under the workload and under each macro's march

set -u
cd "$(dirname "$0")/.."

db=build/flow/6_final.odb
out=build/grid
activity=""
workload_run=""
clk_ns=11.75
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --activity) activity=$2; shift 2 ;;
    --workload-run) workload_run=$2; shift 2 ;;
    --clk-ns) clk_ns=$2; shift 2 ;;
    *) echo "usage: $0 --workload-run SIGNOFF_RUN [--db LAYOUT.odb] [--out DIR] [--activity DIR] [--clk-ns N]" >&2; exit 2 ;;
  esac
done
fail() { echo "grid_bist: FAIL: $*"; exit 1; }
[ -n "${PNR_RUN:-}" ] || fail "PNR_RUN gives no layout tool command; run make grid-bist"
[ -f "$db" ] || fail "$db is missing"
def=${db%.odb}.def
[ -f "$def" ] || fail "$def is missing"
mkdir -p "$out"

# Take the workload's activity from a whole sign-off run of the same layout
[ -n "$workload_run" ] || fail "no sign-off run given for the workload's activity"
mkdir -p "$out/workload"
python3 scripts/grid_report.py activity --run "$workload_run" --def "$def" --out "$out/workload/activity.tcl" \
  || fail "no workload activity from $workload_run"

# Dump the BIST windows, unless a folder of them is given
if [ -z "$activity" ]; then
  activity=$out/activity
  scripts/grid_activity.sh --db "$db" --out "$activity" --clk-ns "$clk_ns" || fail "no activity windows"
fi
windows=$activity/windows.txt
[ -s "$windows" ] || fail "$windows is missing"

# Place the feed points as the sign-off configuration does
python3 scripts/grid_report.py sources --out "$out" || fail "no feed points"

# Solve and judge each window, the workload first
# The workload's run also writes the layout with the TopMetal2 plates under
# the feed points, which the current density check reads for every window.
cases_list=$out/windows.txt
rm -f "$out/landed.def"
{
  echo "workload func 0 0 $workload_run"
  cat "$windows"
} > "$cases_list"
passed=0
failed=0
results=()
cases=()
judge() {
  local name=$1 check=$2
  shift 2
  if "$@" > "$out/$name/$check.log" 2>&1; then
    passed=$((passed + 1))
    results+=("pass  $name $check")
  else
    failed=$((failed + 1))
    results+=("FAIL  $name $check ($out/$name/$check.log)")
    tail -3 "$out/$name/$check.log" | sed "s/^/  /"
  fi
}
while read -r name mode from to _; do
  if [ "$name" = workload ]; then
    file=$out/workload/activity.tcl
    echo "grid_bist: workload, activity of the sign-off run in $workload_run"
  else
    file=$activity/$name.vcd
    echo "grid_bist: $name, BIST activity from $from to $to ns"
  fi
  mkdir -p "$out/$name"
  landed=()
  [ "$name" = workload ] && landed=(GRID_DEF="$out/landed.def")
  if ! GRID_DB=$db GRID_OUT=$out/$name GRID_SOURCES=$out MODE=$mode SCOPE=bist_netlist_tb/dut ACTIVITY=$file \
      env "${landed[@]}" $PNR_RUN flow/grid_power.tcl > "$out/$name/grid_power.log" 2>&1; then
    tail -20 "$out/$name/grid_power.log"
    failed=$((failed + 1))
    results+=("FAIL  $name grid_power ($out/$name/grid_power.log)")
    continue
  fi
  judge "$name" grid_report python3 scripts/grid_report.py judge "$out/$name" --log "$out/$name/grid_power.log" --def "$def"
  grep '^grid_report' "$out/$name/grid_report.log"
  judge "$name" ir_check python3 scripts/ir_check.py "$out/$name/report.json"
  judge "$name" em_check python3 scripts/em_check.py "$out/$name/ir" --def "$out/landed.def"
  cases+=("$out/$name")
done < "$cases_list"

# Compare the windows with the workload
echo
python3 scripts/grid_report.py table "${cases[@]}" | tee "$out/table.txt"
echo
printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed"
[ $failed = 0 ] && [ ${#cases[@]} = "$(wc -l < "$cases_list")" ]
