#!/usr/bin/env python3
"""Stuck bit in one SRAM macro of a netlist copy"""

import argparse
import os
import re
import sys

MACROS = [f"u_core/g_bank[{index}].u_bank_port/u_sram/u_macro" for index in range(8)] \
    + [f"u_core/g_strip[{index}].u_sram/u_macro" for index in range(2)] \
    + [f"u_core/u_directory/g_macro[{index}].u_sram/u_macro" for index in range(4)]
CORE = "SRAM_1P_behavioral_bm_bist"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("macro", type=int, help="BIST_FAIL bit of the macro, 0 to 13")
    parser.add_argument("--models", required=True, help="folder of the kit's SRAM models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bit", type=int, default=0, help="read data bit held at 1")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Give the chosen instance a master of its own
    instance = MACROS[args.macro]
    with open(args.netlist) as stream:
        text = stream.read()
    pattern = re.compile(r"^(\s*)(RM_IHPSG13_\w+)(\s+\\" + re.escape(instance) + r"\s)", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        raise SystemExit(f"inject_fault: {len(found)} instances named {instance}")
    master = found[0][1]
    suffix = f"_stuck{args.macro}"
    faulty = master + suffix
    text = pattern.sub(lambda match: match.group(1) + faulty + match.group(3), text)
    netlist = os.path.join(args.out, os.path.basename(args.netlist))
    with open(netlist, "w") as stream:
        stream.write(text)

    # Copy the macro's model under the new name, on a core of its own
    with open(os.path.join(args.models, master + ".v")) as stream:
        model = stream.read()
    model, renamed = re.subn(r"\bmodule\s+" + master + r"\b", "module " + faulty, model)
    model, cores = re.subn(r"\b" + CORE + r"\b", CORE + suffix, model)
    if renamed != 1 or cores == 0:
        raise SystemExit(f"inject_fault: the model of {master} has no module or core to rename")
    with open(os.path.join(args.out, faulty + ".v"), "w") as stream:
        stream.write(model)

    # Copy the core with one read data bit held at 1
    with open(os.path.join(args.models, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")) as stream:
        core = stream.read()
    core, renamed = re.subn(r"\bmodule\s+" + CORE + r"\b", "module " + CORE + suffix, core)
    stuck = f"assign A_DOUT = dr_r | ({{{{(P_DATA_WIDTH-1){{1'b0}}}}, 1'b1}} << {args.bit});"
    core, held = re.subn(r"assign\s+A_DOUT\s*=\s*dr_r\s*;", stuck, core)
    if renamed != 1 or held != 1:
        raise SystemExit("inject_fault: the core model has changed, so no stuck bit was made")
    with open(os.path.join(args.out, CORE + suffix + ".v"), "w") as stream:
        stream.write(core)

    print(f"inject_fault: {instance} ({master}) reads bit {args.bit} as 1 in {netlist}")
    with open(os.path.join(args.out, "files.txt"), "w") as stream:
        stream.write(f"{netlist}\n{os.path.join(args.out, faulty + '.v')}\n{os.path.join(args.out, CORE + suffix + '.v')}\n")


if __name__ == "__main__":
    sys.exit(main())
