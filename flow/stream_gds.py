# GDS merge
#
# Run as: klayout -zz -r flow/stream_gds.py -rd def=DEF -rd out=GDS
#   -rd tech=LYT -rd lefs=A.lef,B.lef -rd gds=A.gds,B.gds
# from the DEF's own folder, so that the vias of the DEF keep their geometry.

import os
import sys

import pya


def listed(value):
    return [item for item in value.split(",") if item]


def main():
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = listed(lefs)
    lefdef.map_file = os.path.join(os.path.dirname(tech_file), lefdef.map_file)
    lefdef.read_lef_with_def = False

    # Read the routed design with the cells as LEF abstracts
    print(f"reading {def_file}")
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"top cell {top.name}, {layout.cells()} cells")

    # Swap each abstract for the cell's own layout
    # An abstract is emptied before its GDS is read on top of it, so that
    # only the drawn layout is left. Cells that the design does not use are
    # dropped at the end.
    used = {layout.cell(index).name for index in top.called_cells()}
    for path in listed(gds):
        library = pya.Layout()
        library.read(path)
        names = {cell.name for cell in library.each_cell()}
        replaced = 0
        for name in names & used:
            cell = layout.cell(name)
            cell.clear()
            replaced += 1
        layout.read(path)
        print(f"merged {path}: {replaced} cells replaced")

    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith("VIA"):
            continue
        if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
            missing.append(cell.name)
    if missing:
        print(f"cells without layout: {' '.join(sorted(missing))}")
        sys.exit(1)

    # Drop the cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Drop the abstracts' outline, pin and obstruction layers
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in ("OUTLINE", "PLACEMENT_BLK", "REGIONS") or info.name.endswith(".OBS") or info.name.endswith(".BLK"):
            layout.delete_layer(index)

    save = pya.SaveLayoutOptions()
    save.write_context_info = False
    # no time stamps, so that a rebuild gives the same bytes
    save.gds2_write_timestamps = False
    layout.write(out, save)
    print(f"wrote {out}")


tech_file = tech
def_file = globals()["def"]
main()
