#!/usr/bin/env bash
# The project's own checks of one layout

set -u
cd "$(dirname "$0")/.."

ir_run=build/checks/ir_run
grade=85
cases=0
layout=""
while [ $# -gt 0 ]; do
  case $1 in
    --ir-run) ir_run=$2; shift 2 ;;
    --cases) cases=1; shift ;;
    --grade) grade=$2; shift 2 ;;
    -*) echo "usage: $0 [--ir-run DIR] [--grade 85|100] [--cases] [LAYOUT.odb]" >&2; exit 2 ;;
    *) layout=$1; shift ;;
  esac
done
if [ -z "$layout" ]; then
  layout=build/flow/6_final.odb
  [ -f "$layout" ] || layout=build/flow/3_place.odb
fi
def=${layout%.odb}.def
logs=build/checks/own

# Run clk at the speed grade's period
case $grade in
  85) clk_ns=11.75 ;;
  100) clk_ns=10.0 ;;
  *) echo "own_checks: grade $grade is neither 85 nor 100" >&2; exit 2 ;;
esac
mkdir -p "$logs"

passed=0
failed=0
results=()

# Run one check, keep its log and count its verdict
check() {
  local name=$1
  shift
  echo "own_checks: $name: $*"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  tail -4 "$logs/$name.log" | sed "s/^/  /"
  if [ $status = 0 ]; then
    passed=$((passed + 1))
    results+=("pass  $name")
  else
    failed=$((failed + 1))
    results+=("FAIL  $name (exit $status, $logs/$name.log)")
  fi
}

# Fail a check that cannot run on this layout
cannot() {
  echo "own_checks: $1: cannot run: $2"
  failed=$((failed + 1))
  results+=("FAIL  $1 (cannot run: $2)")
}

if [ ! -f "$layout" ]; then
  cannot layout "$layout is missing"
else
  stage=$(basename "$layout" .odb)
  echo "own_checks: layout $layout ($stage)"

  # Placed or later: floorplan, scan chains and BIST on the netlist
  routed=()
  case $stage in 5_*|6_*|7_*) routed=(--routed) ;; esac
  check floorplan python3 scripts/check_floorplan.py --def "$def" --flow flow "${routed[@]}"

  # Compare the committed pad table with one written from this layout
  check pad_table bash -c "python3 scripts/pad_table.py --def '$def' --flow flow --out build/checks/pad_table.rst \
    && diff <(grep -v '^\.\.\|^   ' doc/pad_table.rst) <(grep -v '^\.\.\|^   ' build/checks/pad_table.rst) \
    && echo 'doc/pad_table.rst matches the layout'"

  check scan_shift scripts/scan_shift.sh --db "$layout" --out build/checks/scan
  check bist_netlist scripts/bist_netlist.sh --db "$layout" --out build/checks/bist --clk-ns "$clk_ns"

  # Routed: current density and IR drop from the sign-off run of this layout
  case $stage in
    5_*|6_*|7_*)
      report=$ir_run/report.json
      if [ ! -f "$report" ]; then
        cannot em_check "no sign-off ir run in $ir_run"
        cannot ir_check "no sign-off ir run in $ir_run"
      elif ! python3 - "$report" "$def" <<'PYTHON'
import hashlib
import json
import sys

report, layout = sys.argv[1:]
inputs = json.load(open(report)).get("inputs", {})
digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
found = [name for name, value in inputs.items() if name.endswith(".def") and value == digest]
if not found:
    names = ", ".join(name for name in inputs if name.endswith(".def")) or "no DEF"
    print(f"own_checks: the run in {report} read {names} with another checksum than {layout} has now")
    sys.exit(1)
PYTHON
      then
        cannot em_check "the ir run in $ir_run is of another layout"
        cannot ir_check "the ir run in $ir_run is of another layout"
      else
        check em_check python3 scripts/em_check.py "$ir_run/ir" --def "$def"
        check ir_check python3 scripts/ir_check.py "$report"
      fi

      # The same limits under the workload and under each macro's march, from the layout alone
      check grid_bist make --no-print-directory grid-bist GRID_DB="$layout" GRID_DIR=build/checks/grid \
        GRID_WORKLOAD_RUN="$ir_run" GRID_GRADE="$grade"
      ;;
    *)
      echo "own_checks: em_check, ir_check and grid_bist apply to a routed layout only"
      ;;
  esac
fi

# The bad inputs that each check must refuse
if [ $cases = 1 ]; then
  check scan_cases tests/cases/scan/run.sh build/checks/scan
  check bist_case tests/cases/bist/run.sh build/checks/bist
  check em_case tests/cases/em/run.sh
  check ir_case tests/cases/ir/run.sh
  check grid_case tests/cases/grid/run.sh
  check pad_table_case tests/cases/pad_table_bad/run.sh build/checks/pad_table_case
  if [ -n "${routed[*]:-}" ]; then
    check routed_layer_case tests/cases/routed_layer/run.sh "$def"
  fi
fi

echo
printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed"
[ $failed = 0 ]
