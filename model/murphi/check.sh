#!/bin/bash
# Protocol model run

set -u

model=$1
name=$2
shift 2
expect=""
overrides=()
while [ $# -gt 0 ]; do
  case $1 in
    --expect) expect=$2; shift 2 ;;
    *) overrides+=("$1"); shift ;;
  esac
done

build=${MODEL_BUILD:-build/model}
threads=${RUMUR_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-600}
mkdir -p "$build"

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "$name: FAIL, $tool is not installed"
    exit 1
  fi
done

# Apply the constant overrides to a copy of the model
cp "$model" "$build/$name.m"
for pair in "${overrides[@]+"${overrides[@]}"}"; do
  constant=${pair%%=*}
  value=${pair#*=}
  if ! grep -Eq "^  $constant: " "$build/$name.m"; then
    echo "$name: FAIL, no constant $constant in $model"
    exit 1
  fi
  sed -i -E "s/^(  $constant: )[^;]*;/\1$value;/" "$build/$name.m"
done

# Generate, compile and run the verifier
echo "$name: generating the verifier for $model ${overrides[*]+"${overrides[*]}"}"
if ! rumur --threads "$threads" --deadlock-detection stuck "$build/$name.m" \
     --output "$build/$name.c" > "$build/$name.rumur.log" 2>&1; then
  echo "$name: FAIL, rumur rejected the model"
  cat "$build/$name.rumur.log"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
  echo "$name: FAIL, the verifier does not compile"
  cat "$build/$name.cc.log"
  exit 1
fi
echo "$name: running (log in $build/$name.log)"
start=$(date +%s)
timeout "$limit" stdbuf -oL "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1)

# Judge the result
if [ $status -eq 124 ]; then
  echo "$name: FAIL, time-out after $seconds s"
  exit 1
fi
if [ -z "$expect" ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "$name: PASS, $states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL after $seconds s"
  sed -n '/error trace for the error/,/^$/p;/not hit/p' "$build/$name.log" | head -20
  exit 1
fi
if grep -qF "$expect" "$build/$name.log"; then
  echo "$name: PASS, found \"$expect\" after $states in $seconds s"
  exit 0
fi
echo "$name: FAIL, \"$expect\" was not reported (exit $status after $seconds s)"
exit 1
