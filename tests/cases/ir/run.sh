#!/usr/bin/env bash
# Drops that the IR check must pass and refuse

set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/ir
failed=0
mkdir -p build/checks

echo "ir case: 10.8 mV on VDD, 13.5 mV at 1.25 times, must pass"
python3 scripts/ir_check.py "$cases/good/report.json" || failed=1

# 20.4 mV (1.7%) on VDD is 25.5 mV (2.125%) at 1.25 times, over 24 mV
echo "ir case: 20.4 mV on VDD, must fail"
python3 scripts/ir_check.py "$cases/over/report.json" > build/checks/ir_case_over.log 2>&1
status=$?
cat build/checks/ir_case_over.log
if [ $status = 0 ] || ! grep -q '^VDD .*OVER$' build/checks/ir_case_over.log; then
  echo "ir case: FAIL: the VDD drop over 2% was not refused"
  failed=1
fi

[ $failed = 0 ] && echo "ir case: pass"
exit $failed
