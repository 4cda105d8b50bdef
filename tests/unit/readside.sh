#!/usr/bin/env bash
# Unit tests of the read side and the ring memory

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/readside
rtl=$root/rtl
here=$root/tests/unit
kit_root=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit_root/sg13g2_sram/verilog
cells=$kit_root/sg13g2_stdcell/verilog

mkdir -p "$build"
passed=0
failed=0

# Kit models, compiled as delivered
kit_files=(
  +define+FUNCTIONAL
  "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)
wrappers=(
  "$rtl/tbuf_sram_2048x64.sv"
  "$rtl/tbuf_sram_1024x64.sv"
  "$rtl/tbuf_sram_1024x32.sv"
  "$rtl/tbuf_clock_gate.sv"
  "$rtl/tbuf_test_mux.sv"
)
units=(
  tbuf_bank_arbiter
  tbuf_crossbar
  tbuf_bist_collar
  tbuf_bank_port
  tbuf_ring_writer
  tbuf_directory
  tbuf_request_port
  tbuf_read_check
  tbuf_read_fetch
  tbuf_pixel_out
)
unit_files=()
for unit in "${units[@]}"; do
  unit_files+=("$rtl/$unit.sv")
done

# Keep lint quiet on the kit's own files
waiver=$build/kit.vlt
printf '`verilator_config\nlint_off -file "%s/*"\n' "$kit_root" > "$waiver"

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# Lint one unit, READ_TILES given for the fetch
lint() {
  local top=$1
  shift
  local log=$build/lint_${top}$*.log
  log=${log// /}
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN \
    --timescale 1ns/1ps "$@" --top-module "$top" "$waiver" \
    "${unit_files[@]}" "${wrappers[@]}" "${kit_files[@]}" > "$log" 2>&1
  record $? "lint $top${*:+ $*}"
}

# Build and run one testbench
bench() {
  local name=$1
  shift
  local tag=$name$*
  tag=${tag// /}
  local dir=$build/$tag
  echo "build $tag"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN --timescale 1ns/1ps "$@" --top-module "$name" \
      --Mdir "$dir" -o sim "$here/$name.sv" \
      "${unit_files[@]}" "${wrappers[@]}" "${kit_files[@]}" > "$dir.build.log" 2>&1; then
    record 1 "$tag (build, see $dir.build.log)"
    return
  fi
  "$dir/sim" > "$dir.log" 2>&1
  grep -v '^- ' "$dir.log" | grep -v '^RESULT' | sed 's/^/  /' | tail -n 20
  grep -q "^RESULT PASS" "$dir.log"
  record $? "$tag"
}

echo "== lint"
for unit in "${units[@]}"; do
  if [ "$unit" = tbuf_read_fetch ]; then
    for tiles in 2 3 4; do
      lint "$unit" -GREAD_TILES=$tiles
    done
  else
    lint "$unit"
  fi
done

echo "== testbenches"
bench tbuf_bank_arbiter_tb
bench tbuf_crossbar_tb
bench tbuf_bist_collar_tb
bench tbuf_bank_port_tb
bench tbuf_directory_tb
bench tbuf_ring_writer_tb
bench tbuf_request_port_tb
bench tbuf_read_check_tb
for tiles in 2 3 4; do
  bench tbuf_read_fetch_tb -GREAD_TILES=$tiles
done
bench tbuf_pixel_out_tb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
