#!/usr/bin/env bash
# Cell models from the kit's Liberty

set -eu
out=${1:?usage: cell_models.sh OUTPUT}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$lib" ] || { echo "cell_models: $lib is missing" >&2; exit 2; }
command -v yosys > /dev/null || { echo "cell_models: yosys not found" >&2; exit 2; }
if [ -s "$out" ] && [ "$out" -nt "$lib" ]; then exit 0; fi

# Write a module for each cell with a function
# The clock gates have only a state table, which read_liberty leaves out,
# so tests/scan/clock_gates.v models them.
mkdir -p "$(dirname "$out")"
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $lib; write_verilog -noattr $out.new" > "$out.log" 2>&1 \
  || { tail -20 "$out.log" >&2; exit 1; }
mv "$out.new" "$out"
echo "cell_models: $(grep -c '^module' "$out") cells from $(basename "$lib")"
