#!/usr/bin/env bash
# Unit tests of the tile former, the compressor and the decompressor

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/codec
rtl=$root/rtl
here=$root/tests/unit
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
cd "$root"
passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# Write the vectors from the reference model
echo "== vectors"
python3 "$here/codec_vectors.py" "$build/vectors"
record $? "vectors"

# Keep lint quiet on the kit's own files
waiver=$build/kit.vlt
printf '`verilator_config\nlint_off -file "%s/*"\n' "$cells" > "$waiver"
kit_files=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
units=(tbuf_tile_former tbuf_compressor tbuf_decompressor)
unit_files=("$rtl/tbuf_tile_former.sv" "$rtl/tbuf_compressor.sv" "$rtl/tbuf_decompressor.sv"
            "$rtl/tbuf_clock_gate.sv")

echo "== lint"
for unit in "${units[@]}"; do
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --top-module "$unit" "$waiver" "${unit_files[@]}" "${kit_files[@]}" \
    > "$build/lint_$unit.log" 2>&1
  record $? "lint $unit"
done

# Build one testbench
compile() {
  local name=$1
  echo "build $name"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module "$name" --Mdir "$build/$name" -o sim \
    "$here/$name.sv" "${unit_files[@]}" "${kit_files[@]}" > "$build/$name.build.log" 2>&1
  record $? "build $name"
}

# Run one testbench; it passes when its closing line counts no failure
run() {
  local name=$1
  shift
  local tag=$name$*
  tag=${tag//[^A-Za-z0-9_=]/_}
  "$build/$name/sim" "$@" > "$build/$tag.log" 2>&1
  local summary
  summary=$(grep -E '^[a-z ]+: [0-9]+ passed, [0-9]+ failed$' "$build/$tag.log" | tail -n 1)
  grep -E '^(FAIL|[a-z ]+: )' "$build/$tag.log" | sed 's/^/  /' | tail -n 8
  [[ -n "$summary" && "$summary" == *" 0 failed" ]]
  record $? "$name $*"
}

echo "== testbenches"
compile tbuf_decompressor_tb
compile tbuf_compressor_tb
compile tbuf_tile_former_tb
compile tbuf_codec_tb

cases=tests/cases/tiles
random=$build/vectors/random_tiles
raw=$build/vectors/raw_tiles
vectors=$build/vectors

# Gap 0 has every slot fetched ahead and 1 spaces them; early 1 lands the
# words one edge after head_valid
run tbuf_decompressor_tb +tiles=$cases +gap=0
run tbuf_decompressor_tb +tiles=$cases +gap=1 +errors=20 +seed=2
run tbuf_decompressor_tb +tiles=$cases +gap=1 +early=1 +seed=5
run tbuf_decompressor_tb +tiles=$random +gap=0 +seed=3
run tbuf_decompressor_tb +tiles=$random +gap=1 +errors=10 +seed=4
run tbuf_decompressor_tb +tiles=$random +gap=0 +early=1 +seed=6

# Input 1 leaves gaps between tiles. Output 0 is a ring writer that is
# always ready, 1 and 2 hold it back at random and report no room, and 3
# reports the room of a queue and entry slots that are held at random.
# Delay is the cycles from a start decision to its first row.
run tbuf_compressor_tb +tiles=$cases +input=0 +output=0
run tbuf_compressor_tb +tiles=$cases +input=1 +output=2 +seed=2
run tbuf_compressor_tb +tiles=$random +input=0 +output=0
run tbuf_compressor_tb +tiles=$random +input=1 +output=1 +seed=3
run tbuf_compressor_tb +tiles=$random +input=0 +output=2 +seed=4
run tbuf_compressor_tb +tiles=$random +input=0 +output=0 +delay=1 +seed=5
run tbuf_compressor_tb +tiles=$random +input=1 +output=2 +delay=8 +seed=6
run tbuf_compressor_tb +tiles=$raw +input=0 +output=0
run tbuf_compressor_tb +tiles=$random +input=0 +output=3 +seed=7
run tbuf_compressor_tb +tiles=$raw +input=1 +output=3 +seed=8

# Fill 1 delays strips, 2 restarts the writer at buffer 0, 3 fills both at
# once; output 0 never fills the output stage, 1 empties it as the ring
# writer would at full rate and 2 holds it for random stretches and raises
# output_clears late
run tbuf_tile_former_tb +vectors=$vectors +fill=0 +output=0
run tbuf_tile_former_tb +vectors=$vectors +fill=0 +output=1
run tbuf_tile_former_tb +vectors=$vectors +fill=1 +output=2 +seed=2
run tbuf_tile_former_tb +vectors=$vectors +fill=2 +output=2 +seed=3
run tbuf_tile_former_tb +vectors=$vectors +fill=3 +output=0
run tbuf_tile_former_tb +vectors=$vectors +fill=2 +output=1 +seed=4

# Run the three units as a chain, with the ring writer's side held back in
# 1 and for long stretches in 2, and in 3 a writer whose queue and entry
# slots are held at random and whose room is reported
run tbuf_codec_tb +vectors=$vectors +stall=0
run tbuf_codec_tb +vectors=$vectors +stall=1 +seed=2
run tbuf_codec_tb +vectors=$vectors +stall=2 +seed=3
run tbuf_codec_tb +vectors=$vectors +stall=3 +seed=4
run tbuf_codec_tb +vectors=$vectors +stall=3 +seed=5

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
