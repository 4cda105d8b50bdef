# Tile fill
#
# Run as: klayout -zz -r flow/fill.py -rd input=GDS -rd output=GDS -rd margin=UM
#   -rd row_height=UM -rd row_y=UM
# The fill goes inside the seal ring (margin from the die edge) as plain
# boxes in the top cell, on the kit's filler datatype.

import time

import pya

FILLER = 22
NOFILL = 23

# Metal fill stays this far from an SRAM's outline, since the macro's own
# metal runs to its edge. Metal5 is the exception: the SRAMs draw none, so
# it is filled over them to bring the bank windows to their minimum density.
SRAM_BORDER = 4.0

# Fill stays this far from the seal ring, whose corners reach further in
# than its sides
SEAL_RING_BORDER = 3.0

# Activ stays clear of the bond pads by the kit's recommended pad to Activ
# space, rounded up
BOND_PAD_BORDER = 12.0

# Metal2 tiles take their origin from each free polygon, with a last pass of
# 1 um tiles, because on the shared grid the via landings of dense logic left
# an 800 um window at 22% Metal2 against the kit's minimum of 25%
# name, GDS layer, tiles (width, height) in the order they are placed, gap
# between tiles, clearance to drawn shapes on the same layer, whether to fill
# over SRAMs, tile origin (the cell rows' or each free polygon's own)
METALS = [
    ("Metal1", 8, [(5.0, 2.0), (2.0, 1.0)], 0.6, 0.5, False, "rows"),
    ("Metal2", 10, [(2.0, 5.0), (1.0, 2.0), (1.0, 1.0)], 0.6, 0.5, False, "polygon"),
    ("Metal3", 30, [(5.0, 2.0), (2.0, 1.0)], 0.6, 0.5, False, "rows"),
    ("Metal4", 50, [(2.0, 5.0), (1.0, 2.0)], 0.6, 0.5, False, "rows"),
    ("Metal5", 67, [(5.0, 2.0)], 1.2, 0.5, True, "rows"),
    ("TopMetal1", 126, [(5.0, 10.0)], 3.0, 3.5, False, "rows"),
    ("TopMetal2", 134, [(10.0, 5.0)], 3.0, 3.5, False, "rows"),
]


def tiles(layout, free, size, gap, origin, pitch_y=None):
    """Boxes of one size on a grid with the given gap, each wholly inside free."""
    dbu = layout.dbu
    width, height = (int(round(value / dbu)) for value in size)
    holder = layout.create_cell("FILL_HOLDER")
    pattern = layout.create_cell("FILL_TILE")
    tile = pya.Box(0, 0, width, height)
    pattern.shapes(0).insert(tile)
    step_x = pya.Vector(width + int(round(gap / dbu)), 0)
    step_y = pya.Vector(0, int(round(pitch_y / dbu)) if pitch_y else height + int(round(gap / dbu)))
    holder.fill_region(free, pattern.cell_index(), tile, step_x, step_y, origin, None, pya.Vector(0, 0), None)
    boxes = pya.Region()
    for instance in holder.each_inst():
        for trans in instance.cell_inst.each_trans():
            boxes.insert(tile.transformed(trans))
    holder.delete()
    pattern.delete()
    return boxes


def fill(layout, top, name, layer, free, sizes, gap, origin, pitch_y=None):
    """Fill with the first tile, then the gaps left with each smaller one."""
    start = time.time()
    dbu = layout.dbu
    placed = tiles(layout, free, sizes[0], gap, origin, pitch_y)
    for size in sizes[1:]:
        rest = free - placed.sized(int(round(gap / dbu)))
        placed += tiles(layout, rest, size, gap, origin)
    top.shapes(layout.layer(layer, FILLER)).insert(placed)
    area = placed.area() * dbu * dbu / 1e6
    print(f"{name}: {placed.count()} tiles, {area:.3f} mm2, {time.time() - start:.0f} s", flush=True)
    return placed


def main():
    layout = pya.Layout()
    layout.read(input)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()
    inset = int(float(margin) / dbu)
    area = pya.Region(die.enlarged(-inset, -inset))

    # Centre the tile rows between the cells' rails, one Metal1 row of tiles
    # to a row of cells, so that Metal1 fits over the fill cells
    row = float(row_height)
    origin = pya.Point(0, int(round((float(row_y) + row / 2 - 1.0) / dbu)))

    # Sort the instances into SRAMs and cells
    # The cells' outlines are the front-end keep-out, so Activ and GatPoly
    # go only where no cell stands: around the core, in the macro halos and
    # in the channels.
    skip = []
    blocks = pya.Region()
    outlines = pya.Region()
    ring = pya.Region()
    pads = pya.Region()
    seal = pya.Region()
    for instance in top.each_inst():
        cell_name = layout.cell(instance.cell_index).name
        if cell_name.lower().startswith("sealring"):
            # Leave out the seal ring's boundary marker, which covers the die
            for index in (index for index in layout.layer_indexes() if layout.get_info(index).datatype == 0):
                shapes = layout.cell(instance.cell_index).begin_shapes_rec(index)
                seal.insert(pya.Region(shapes).transformed(instance.cplx_trans))
        elif cell_name.startswith("RM_IHPSG13"):
            skip.append(instance.cell_index)
            blocks.insert(instance.bbox())
        elif cell_name.startswith("sg13g2_") or cell_name.startswith("bondpad"):
            outlines.insert(instance.bbox())
            if cell_name.startswith("bondpad"):
                pads.insert(instance.bbox())
            elif max(instance.bbox().width(), instance.bbox().height()) > int(100 / dbu):
                ring.insert(instance.bbox())
    outlines.merge()
    blocks.merge()
    ring = (ring + pads).merged()
    print(f"{len(skip)} SRAMs, {area.area() * dbu * dbu / 1e6:.2f} mm2 inside the seal ring", flush=True)

    def drawn(layer, datatype=0):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return pya.Region()
        shapes = pya.RecursiveShapeIterator(layout, top, index)
        shapes.unselect_cells(skip)
        return pya.Region(shapes)

    def sized(region, distance):
        return region.sized(int(round(distance / dbu)))

    # Fill the metals clear of every wire and of the transistors' marker
    transistors = drawn(26)
    area -= sized(ring, 1.0) + sized(seal.merged(), SEAL_RING_BORDER)
    beside_srams = area - sized(blocks, SRAM_BORDER)
    for name, layer, sizes, gap, clearance, over_srams, tile_origin in METALS:
        keep_out = sized(drawn(layer) + drawn(layer, NOFILL), clearance)
        if layer in (126, 134):
            keep_out += sized(transistors, 5.0)
        free = (area if over_srams else beside_srams) - keep_out
        fill(layout, top, name, layer, free, sizes, gap, origin if tile_origin == "rows" else None,
             row if layer == 8 else None)

    # Fill Activ, then GatPoly 1.2 um clear of it, outside every cell
    free = beside_srams - sized(outlines, 1.2) - sized(pads, BOND_PAD_BORDER) - drawn(1, NOFILL)
    activ = fill(layout, top, "Activ", 1, free, [(4.6, 4.6), (1.6, 1.6)], 0.6, origin)
    fill(layout, top, "GatPoly", 5, free - sized(activ, 1.2) - drawn(5, NOFILL), [(5.0, 1.4)], 1.1, origin)

    save = pya.SaveLayoutOptions()
    save.write_context_info = False
    # no time stamps, so that a rebuild gives the same bytes
    save.gds2_write_timestamps = False
    layout.write(output, save)
    print(f"wrote {output}")


main()
