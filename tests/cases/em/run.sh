#!/usr/bin/env bash
# A small grid that the current density check must pass, and the same grid over its limit

set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/em
failed=0
mkdir -p build/checks

echo "em case: good grid, must pass"
python3 scripts/em_check.py "$cases/good" --def "$cases/layout.def" --nets VDD || failed=1

# Run a bad case, which must fail with the given words
refuse() {
  local name=$1 words=$2
  python3 scripts/em_check.py "$cases/$name" --def "$cases/layout.def" --nets VDD > "build/checks/em_case_$name.log" 2>&1
  local status=$?
  cat "build/checks/em_case_$name.log"
  if [ $status = 0 ] || ! grep -q -- "$words" "build/checks/em_case_$name.log"; then
    echo "em case: FAIL: case $name was not refused with '$words'"
    failed=1
  fi
}

# TopMetal1 carries 60 mA in a 6 um strap: 75 mA at 1.25 times, over 70% of 15 mA/um (63 mA)
echo "em case: one TopMetal1 segment over its limit, must fail"
refuse over "OVER$"

echo "em case: a line with a missing column, must fail"
refuse garbled "unparsed line"

[ $failed = 0 ] && echo "em case: pass"
exit $failed
