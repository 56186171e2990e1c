import pya

# drawn layer, keep-out from drawn shapes (um), then fill boxes as (width, height, gap),
# largest first, after the kit's fill rules
# Strips follow each layer's routing direction. The large boxes of Metal3 to Metal5 keep
# wider gaps to hold the global density under 60%, and such a gap must stay under 1 um
# plus twice the smallest gap, or smaller boxes fill it.
METALS = [
    ("Metal1", (8, 0), 0.42, [(3.5, 3.5, 0.6), (1.0, 1.0, 0.6)]),
    ("Metal2", (10, 0), 0.42, [(4.5, 4.5, 0.5), (1.0, 4.0, 0.5), (1.0, 2.0, 0.5), (1.0, 1.0, 0.5)]),
    ("Metal3", (30, 0), 0.42, [(4.0, 4.0, 1.6), (4.0, 1.0, 0.6), (2.0, 1.0, 0.6), (1.0, 1.0, 0.6)]),
    ("Metal4", (50, 0), 0.42, [(4.0, 4.0, 1.6), (1.0, 4.0, 0.6), (1.0, 2.0, 0.6), (1.0, 1.0, 0.6)]),
    ("Metal5", (67, 0), 0.42, [(4.0, 4.0, 2.0), (4.0, 1.0, 0.6), (1.0, 1.0, 0.6)]),
    ("TopMetal1", (126, 0), 3.0, [(5.0, 10.0, 3.05)]),
    ("TopMetal2", (134, 0), 3.0, [(5.0, 10.0, 3.05)]),
]
PIN_DATATYPE = 2
FILL_DATATYPE = 22
EDGE_SEAL = (39, 0)
BLOCKS = ("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer_index(spec):
    return layout.layer(spec[0], spec[1])


# Without a fixed origin, fill_region lines the pattern up with each polygon of the region.
# The region then grows by half the smallest gap and each box counts that much wider, so
# that boxes in separate polygons keep the gap too. fill_region returns the polygons where
# no box fitted apart from the rest, and both go on to the next, smaller box.
def fill_region(name, spec, region, patterns, origin=None):
    margin = 0
    if origin is None:
        margin = um(min(gap for width, height, gap in patterns) / 2)
    region = region.sized(margin)
    for index, (width, height, gap) in enumerate(patterns):
        cell = layout.create_cell("%s_FILL_%d" % (name, index))
        box = pya.Box(0, 0, um(width), um(height))
        cell.shapes(layer_index((spec[0], FILL_DATATYPE))).insert(box)
        parts = pya.Region()
        empty = pya.Region()
        top.fill_region(region, cell.cell_index(), box.enlarged(margin, margin),
                        pya.Vector(um(width + gap), 0), pya.Vector(0, um(height + gap)), origin,
                        parts, pya.Vector(um(gap) - 2 * margin, um(gap) - 2 * margin), empty)
        region = parts + empty

        # fill on the 5 nm grid of the off-grid rules
        placed = 0
        for instance in cell.each_parent_inst():
            child = instance.child_inst()
            placed += child.na * child.nb if child.is_regular_array() else 1
            if child.trans.disp.x % um(0.005) or child.trans.disp.y % um(0.005):
                raise RuntimeError("%s fill off the 5 nm grid at %s" % (name, child.trans.disp))
        print("%s fill %.1f x %.1f um: %d boxes" % (name, width, height, placed))


# inside the seal ring, a few microns clear of it
inside = pya.Region(top.begin_shapes_rec(layer_index(EDGE_SEAL))).holes().sized(-um(5.0))
if inside.is_empty():
    raise RuntimeError("no seal ring in %s" % input)

# Each placed cell is kept out as a whole for the front end and Metal1, so that the fill
# never needs the flattened contents of 50,000 cells. A macro or pad is kept out as a whole
# on each layer that it draws, and bond pads hold no front end and no Metal1.
cells = pya.Region()
blocks = {}
bond_pads = pya.Region()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith("VIA") or "sealring" in cell.name.lower():
        continue
    if cell.name.startswith("bondpad"):
        bond_pads.insert(instance.bbox())
    else:
        cells.insert(instance.bbox())
    if cell.name.startswith(BLOCKS):
        blocks.setdefault(instance.cell_index, pya.Region()).insert(instance.bbox())
cells.merge()
bond_pads.merge()

# front end in the free area: Activ in 60 um bands, GatPoly in the 30 um bands between them
# and under the bond pads, so that no fill poly crosses fill Activ
free = inside - cells.sized(um(1.1))
box = inside.bbox()
activ_bands = pya.Region()
poly_bands = pya.Region()
x = box.left
while x < box.right:
    activ_bands.insert(pya.Box(x, box.bottom, x + um(60.0), box.top))
    poly_bands.insert(pya.Box(x + um(61.1), box.bottom, x + um(88.9), box.top))
    x += um(90.0)
fill_region("Activ", (1, 0), free & activ_bands - bond_pads.sized(um(1.1)), [(3.4, 3.4, 1.6)],
            pya.Point(0, 0))
fill_region("GatPoly", (5, 0), free & (poly_bands - bond_pads.sized(um(1.1)) + bond_pads),
            [(5.0, 1.4, 1.1)], pya.Point(0, 0))

# metals clear of drawn and pin shapes, of macros and pads on their own layers, and of
# every cell on Metal1
for name, spec, spacing, patterns in METALS:
    keep_out = pya.Region()
    for datatype in (spec[1], PIN_DATATYPE):
        shapes = pya.RecursiveShapeIterator(layout, top, layer_index((spec[0], datatype)))
        for prefix in BLOCKS:
            shapes.unselect_cells(prefix + "*")
        keep_out += pya.Region(shapes)
    for cell_index, boxes in blocks.items():
        drawn = [layout.cell(cell_index).bbox_per_layer(layer_index((spec[0], datatype)))
                 for datatype in (spec[1], PIN_DATATYPE)]
        if not all(extent.empty() for extent in drawn):
            keep_out += boxes
    if name == "Metal1":
        keep_out += cells
    fill_region(name, spec, inside - keep_out.sized(um(spacing)), patterns)

layout.write(output)
print("wrote %s" % output)
