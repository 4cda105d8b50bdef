#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"

# Keep CI's synthesis and layout apart from any working build
export SYNTH_DIR=$out/synth
export FLOW_DIR=$out/flow
export PLACED_DB=$FLOW_DIR/3_place.odb
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "ci: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - started)) s, last lines of $out/$name.log:"
    tail -15 "$out/$name.log" | sed 's/^/  /'
  fi
}

# Start one step in the background; its verdict is taken by wait_steps
background=()
step_background() {
  local name=$1
  shift
  echo "ci: $name started"
  rm -f "$out/$name.status"
  (
    started=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    status=$?
    echo "$status $((SECONDS - started))" > "$out/$name.status"
    exit "$status"
  ) &
  background+=("$name:$!")
}

# Wait for every background step and count each; a step that left no
# status line (killed, or crashed before it) fails
wait_steps() {
  local entry name pid status seconds
  for entry in "${background[@]}"; do
    name=${entry%%:*}
    pid=${entry##*:}
    wait "$pid"
    status=$?
    seconds="?"
    if [ -s "$out/$name.status" ]; then
      read -r _ seconds < "$out/$name.status"
    fi
    if [ "$status" -eq 0 ] && [ -s "$out/$name.status" ]; then
      passed=$((passed + 1))
      echo "ci: $name passed in $seconds s"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "ci: $name FAILED in $seconds s, last lines of $out/$name.log:"
      tail -15 "$out/$name.log" | sed 's/^/  /'
    fi
  done
  background=()
}

# Require a verdict line from the sign-off command at one level
signoff_step() {
  local level=$1
  local log=$2
  shift 2
  signoff run "signoff/$level.toml" -j 4 "$@" > "$log" 2>&1
  local status=$?
  tail -3 "$log"
  grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log" && [ "$status" -eq 0 ]
}

# The reference model
step model python3 model/tbuf_model.py selftest
step model-cases python3 tests/unit/model_test.py
step grade-designs make check-designs

# Unit tests, each in a build folder of its own, side by side with the
# testbench on the RTL under the sign-off command, at both speed grades.
# The RTL and the bench are the same at 100 MHz, so coverage and mutants run
# at 85 MHz alone.
step_background unit-codec bash tests/unit/codec.sh
step_background unit-readside bash tests/unit/readside.sh
step_background unit-control bash tests/unit/control.sh
step_background sram-model-cases bash tests/cases/sram_models/run.sh "$out/sram_model_cases"
step signoff-bench-mutants signoff_step tbuf "$out/signoff-bench.out" --only lock,design,bench,coverage,mutants --out "$out/signoff-bench"
wait_steps
step signoff-bench-100 signoff_step tbuf100 "$out/signoff-bench-100.out" --only lock,design,bench --out "$out/signoff-bench-100"

# Synthesis through global placement, with the floorplan check
step flow make ci-flow

# Placed netlist against the RTL
step equivalence make equivalence-placed

# Constraints and taps on the placed design, at both speed grades
step signoff-early signoff_step tbuf "$out/signoff-early.out" --early "$FLOW_DIR/3_place.def" --out "$out/signoff-early"
step signoff-early-100 signoff_step tbuf100 "$out/signoff-early-100.out" --early "$FLOW_DIR/3_place.def" --out "$out/signoff-early-100"

echo
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
