# Tile fill
#
# Run as: klayout -zz -r flow/fill.py -rd input=GDS -rd output=GDS -rd margin=UM
# The fill goes inside the pad ring (margin from the die edge) and stays
# clear of every SRAM, whose own layout is dense enough.

import time

import pya

FILLER = 22
NOFILL = 23

# name, GDS layer, tile width and height, gap between tiles, clearance to
# drawn shapes on the same layer; tiles run along the layer's direction
METALS = [
    ("Metal1", 8, 5.0, 2.0, 1.2, 1.0),
    ("Metal2", 10, 2.0, 5.0, 1.2, 1.0),
    ("Metal3", 30, 5.0, 2.0, 1.2, 1.0),
    ("Metal4", 50, 2.0, 5.0, 1.2, 1.0),
    ("Metal5", 67, 5.0, 2.0, 1.2, 1.0),
    ("TopMetal1", 126, 5.0, 10.0, 3.0, 3.5),
    ("TopMetal2", 134, 10.0, 5.0, 3.0, 3.5),
]


def fill(layout, top, name, layer, free, width, height, gap):
    start = time.time()
    dbu = layout.dbu
    cell = layout.create_cell(f"FILL_{name}")
    tile = pya.Box(0, 0, int(width / dbu), int(height / dbu))
    cell.shapes(layout.layer(layer, FILLER)).insert(tile)
    step_x = pya.Vector(int((width + gap) / dbu), 0)
    step_y = pya.Vector(0, int((height + gap) / dbu))
    top.fill_region(free, cell.cell_index(), tile, step_x, step_y, pya.Point(0, 0), None, pya.Vector(0, 0), None)
    count = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    print(f"{name}: {count} tiles, {count * width * height / 1e6:.3f} mm2, {time.time() - start:.0f} s")
    return pya.Region(pya.RecursiveShapeIterator(layout, top, layout.layer(layer, FILLER)))


def main():
    layout = pya.Layout()
    layout.read(input)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()
    inset = int(float(margin) / dbu)
    area = pya.Region(die.enlarged(-inset, -inset))

    # Sort the instances into SRAMs and cells
    # The SRAMs keep their own layout and a 3 um border. The cells' outlines
    # are the front-end keep-out, so Activ and GatPoly go only where no cell
    # stands: around the core, in the macro halos and in the channels.
    skip = []
    blocks = pya.Region()
    outlines = pya.Region()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("RM_IHPSG13"):
            skip.append(instance.cell_index)
            blocks.insert(instance.bbox().enlarged(int(3.0 / dbu), int(3.0 / dbu)))
        elif name.startswith("sg13g2_") or name.startswith("bondpad"):
            outlines.insert(instance.bbox())
    outlines.merge()
    area -= blocks
    print(f"{len(skip)} SRAMs left out, {area.area() * dbu * dbu / 1e6:.2f} mm2 to fill")

    def drawn(layer, datatype=0):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return pya.Region()
        shapes = pya.RecursiveShapeIterator(layout, top, index)
        shapes.unselect_cells(skip)
        return pya.Region(shapes)

    def sized(region, distance):
        return region.sized(int(distance / dbu))

    # Fill the metals clear of every wire and of the transistors' marker
    transistors = drawn(26)
    for name, layer, width, height, gap, clearance in METALS:
        keep_out = sized(drawn(layer) + drawn(layer, NOFILL), clearance)
        if layer in (126, 134):
            keep_out += sized(transistors, 5.0)
        fill(layout, top, name, layer, area - keep_out, width, height, gap)

    # Fill Activ, then GatPoly 1.2 um clear of it, outside every cell
    free = area - sized(outlines, 1.2) - drawn(1, NOFILL)
    activ = fill(layout, top, "Activ", 1, free, 3.4, 3.4, 1.6)
    fill(layout, top, "GatPoly", 5, free - sized(activ, 1.2) - drawn(5, NOFILL), 5.0, 1.4, 1.1)

    save = pya.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(output, save)
    print(f"wrote {output}")


main()
