# Seal ring and density fill in the top cell of the final GDS
#
# Run as: klayout -n sg13g2 -zz -r flow/gds_finish.py -rd input=IN.gds -rd output=OUT.gds
# with PDK=ihp-sg13g2 and KLAYOUT_PATH set to the kit's klayout folder, so that the
# SG13_dev library (seal ring PCell) loads. Every added shape goes straight into the top
# cell: the seal ring is flattened there and the fill is drawn as plain boxes on the
# filler datatype (22), never as cells.
import sys
import time

import pya

FILL_DATATYPE = 22

# Fill patterns after the kit's own filler scripts. Sizes in um: box width and height,
# pitch in x and y, space to the layer's own shapes. Activ and GatPoly share one tile
# and keep 1.5 um off every cell outline, since no device layer may lie over a cell.
# Their boxes are as large as AFil.a and GFil.a allow (5 um), 1.1 um apart (AFil.c,
# GFil.d): the global Activ density is short of its 35% otherwise.
#
# On the 2,933 um die the core's rows, the SRAMs and the pads leave little room for
# fill, and the separate GatPoly box alone gave 14.35% against GFil.g's 15% (run
# int-3b). So a second GatPoly box covers each Activ box, with the 0.18 um end cap of
# GFil.j on every side; the Activ box is narrowed to 4.64 um for it, so that the
# GatPoly box stays within GFil.a's 5 um and 0.85 um from its neighbours (GFil.c).
METAL_FILL = [
    # name, layer, width, height, pitch x, pitch y, space
    ("Metal1", 8, 3.5, 3.5, 5.0, 5.0, 0.42),
    ("Metal2", 10, 5.0, 5.0, 5.42, 5.42, 0.42),
    ("Metal3", 30, 3.5, 3.5, 5.5, 5.5, 0.42),
    ("Metal4", 50, 3.5, 3.5, 5.5, 5.5, 0.42),
    ("Metal5", 67, 3.5, 3.5, 5.5, 5.5, 0.42),
    ("TopMetal1", 126, 5.0, 10.0, 8.05, 13.05, 3.0),
    ("TopMetal2", 134, 5.0, 10.0, 8.05, 13.05, 3.0),
]
ACTIV, GATPOLY, TRANS, NOMETFILLER = 1, 5, 26, 160
DEVICE_TILE = (5.85, 8.0)
DEVICE_BOXES = [
    (ACTIV, (0.18, 0.0, 4.82, 4.4)),
    (GATPOLY, (0.0, -0.18, 5.0, 4.58)),
    (GATPOLY, (0.0, 5.5, 5.0, 6.9)),
]
DEVICE_CLEARANCE = 1.5
ROW_PITCH = 3.78
SEAL_MARGIN = 5.0
CELL_BOUNDARY = (189, 4)

# Smaller boxes for Metal2 to Metal5, in the gaps that the first boxes leave. The via
# pads and short wires of the routed core leave few gaps 4.3 um wide, and without these
# passes the 800 um windows there stay under 25%. Each pass keeps the layer's fill space
# off the fill before it, and boxes in one pass are that far apart. No box is under
# 1 um (MFil.a1).
#
# Drawn Metal2 covers only 13.8% of the die, so Metal2 needs more: its first boxes are
# 5 um (MFil.a2) at the kit's 0.42 um fill space (MFil.b), 85% where nothing is drawn,
# as in the band between the pad ring and the core. That band is narrow beside an 800 um
# window and the pad cells next to it hold little Metal2, so every window stays well
# under the 75% of MFil.k. Metal3 to Metal5 meet their density with 0.6 um. On the
# 2,933 um die Metal2 came to 34.89% against M2.j's 35% (run int-3b), so Metal2 also
# takes long boxes of 1 by 5 um between its routes and 1 by 2 um boxes in the last gaps.
FILL_MIN_SPACE = 0.42
SMALL_FILL = {
    # layer: fill space, boxes (width, height)
    10: (0.42, [(3.0, 3.0), (2.0, 2.0), (5.0, 1.0), (1.0, 5.0), (4.0, 1.0), (1.0, 4.0), (2.0, 1.0), (1.0, 2.0), (1.0, 1.0)]),
    30: (0.6, [(2.0, 2.0), (4.0, 1.0), (1.0, 4.0), (1.0, 1.0)]),
    50: (0.6, [(2.0, 2.0), (4.0, 1.0), (1.0, 4.0), (1.0, 1.0)]),
    67: (0.6, [(2.0, 2.0), (4.0, 1.0), (1.0, 4.0), (1.0, 1.0)]),
}

started = time.time()


def note(text):
    print(f"[gds_finish {time.time() - started:6.1f} s] {text}", flush=True)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        print(f"Missing argument, give -rd {name}=...")
        sys.exit(1)
    return value


input_file = argument("input")
output_file = argument("output")
seal_width = float(argument("seal_width", "70.0"))

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
note(f"read {input_file}: top cell {top.name}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")


def um(value):
    return int(round(value / dbu))


def layer_index(layer, datatype=0):
    return layout.layer(layer, datatype)


def loose(region):
    # Keep-outs are sized shape by shape: merged first, rows of cells and routed nets
    # become polygons of thousands of points, and sizing and testing them is slow.
    region.merged_semantics = False
    return region


# Seal ring
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    print("The SG13_dev library is not loaded: run klayout with -n sg13g2 and the kit's KLAYOUT_PATH")
    sys.exit(1)
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float("".join(ch for ch in str(defaults["edgeBox"].default) if ch in "0123456789.-"))
width_um = die.width() * dbu - 2 * edge_box
height_um = die.height() * dbu - 2 * edge_box
seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width_um}u", "l": f"{height_um}u"})
instance = top.insert(pya.CellInstArray(seal, pya.Trans(pya.Vector(die.left, die.bottom))))
instance.flatten()
layout.cleanup()
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
if len(layout.top_cells()) != 1:
    print("Seal ring left a second top cell")
    sys.exit(1)
note(f"seal ring {width_um:.2f} x {height_um:.2f} um (edge box {edge_box} um) flattened into {top.name}")

# Fill area
# Inside the seal ring, off the SRAMs and pads, which carry their own fill rules
inner = pya.Box(die.left + um(seal_width + SEAL_MARGIN), die.bottom + um(seal_width + SEAL_MARGIN),
                die.right - um(seal_width + SEAL_MARGIN), die.top - um(seal_width + SEAL_MARGIN))
fill_area = pya.Region(inner)
hard_blocks = pya.Region()
outlines = loose(pya.Region())
fillers = loose(pya.Region())
logic = loose(pya.Region())
boundary_layer = layout.find_layer(*CELL_BOUNDARY)
boundaries = {}
for inst in top.each_inst():
    box = inst.bbox()
    outlines.insert(box)
    cell = layout.cell(inst.cell_index)
    if cell.name.startswith("sg13g2_fill_"):
        # Filler runs end at the cell boundary, not at the bounding box: the NWell
        # reaches 0.24 um past it, into the logic cell beside.
        if inst.cell_index not in boundaries:
            boundary = cell.bbox_per_layer(boundary_layer) if boundary_layer is not None else pya.Box()
            boundaries[inst.cell_index] = cell.bbox() if boundary.empty() else boundary
        fillers.insert(boundaries[inst.cell_index].transformed(inst.cplx_trans))
    else:
        logic.insert(box)
    if cell.name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        hard_blocks.insert(box)
fill_area -= hard_blocks.merged().sized(um(1.0))
note(f"{outlines.count()} cell outlines, {hard_blocks.count()} of them SRAMs and pad cells")


def tiles(width, height, pitch_x, pitch_y, offset=(0.0, 0.0), origin=None):
    left, bottom = origin if origin is not None else (inner.left, inner.bottom)
    x0 = left + um(offset[0])
    y0 = bottom + um(offset[1])
    while y0 - um(pitch_y) >= inner.bottom:
        y0 -= um(pitch_y)
    column = pya.Region()
    y = y0
    while y + um(height) <= inner.top:
        column.insert(pya.Box(x0, y, x0 + um(width), y + um(height)))
        y += um(pitch_y)
    region = pya.Region()
    x = x0
    while x + um(width) <= inner.right:
        region += column.moved(x - x0, 0)
        x += um(pitch_x)
    return region


def layer_shapes(layer, datatypes=(0, 2), depth=None):
    # Shapes inside the SRAMs and pads are left out: fill keeps off those cells anyway.
    region = loose(pya.Region())
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells("RM_IHPSG13*")
        shapes.unselect_cells("sg13g2_IO*")
        shapes.unselect_cells("sg13g2_Corner*")
        shapes.unselect_cells("sg13g2_Filler*")
        shapes.unselect_cells("bondpad*")
        if depth is not None:
            shapes.max_depth = depth
        region += pya.Region(shapes)
    return region


trans_keepout = loose(layer_shapes(TRANS, (0,)) + layer_shapes(NOMETFILLER, (0,)))

# Metal1 in the rows
# Filler cells hold nothing on Metal1 but the rails under the followpins, so each run of
# fillers takes boxes between the rails, 0.42 um off the logic cells at its ends, whose
# Metal1 is dense. Rows are counted from the lowest followpin.
top_metal1 = layer_shapes(8, (0, 2, 23, 24), depth=0)
followpins = [box for box in (polygon.bbox() for polygon in top_metal1.each())
              if box.width() > um(100.0) and box.height() < um(1.0)]
row_fill = loose(pya.Region())
if followpins and not fillers.is_empty():
    rail = min(followpins, key=lambda box: box.center().y)
    rail_half = rail.height() // 2
    pitch = um(ROW_PITCH)
    bands = pya.Region()
    for polygon in fillers.each():
        box = polygon.bbox()
        row = (box.center().y - rail.center().y) // pitch
        bottom = rail.center().y + row * pitch
        bands.insert(pya.Box(box.left, bottom + 1, box.right, bottom + pitch - 1))
    bands.merge()
    space = um(0.42)
    gap = um(1.2)
    widest = um(3.5)
    for polygon in bands.each():
        run = polygon.bbox()
        y1 = run.bottom - 1 + rail_half + um(0.47)
        y2 = run.top + 1 - rail_half - um(0.47)
        x = run.left + space
        while run.right - space - x >= um(1.0):
            width = min(widest, run.right - space - x)
            row_fill.insert(pya.Box(x, y1, x + width, y2))
            x += width + gap
    row_fill = row_fill.inside(fill_area).not_interacting(
        loose(top_metal1.sized(um(0.42)) + trans_keepout.sized(um(1.0))))
    top.shapes(layer_index(8, FILL_DATATYPE)).insert(row_fill)
note(f"Metal1 in filler rows: {row_fill.count()} fill boxes")


def fill_pass(region, layer, width, height, fill_space):
    # klayout's fill_region finds an origin for each free polygon and hands back what
    # is left, fill_space off the new boxes. It places cells, so they are filled into a
    # scratch cell, flattened there and copied into the top cell as plain boxes.
    box = pya.Box(0, 0, um(width), um(height))
    pattern = layout.create_cell("fill_pattern")
    pattern.shapes(layer_index(layer, FILL_DATATYPE)).insert(box)
    scratch = layout.create_cell("fill_scratch")
    remaining_parts = pya.Region()
    remaining_polygons = pya.Region()
    scratch.fill_region(region, pattern.cell_index(), box, pya.Vector(um(width + fill_space), 0),
                        pya.Vector(0, um(height + fill_space)), None, remaining_parts,
                        pya.Vector(um(fill_space), um(fill_space)), remaining_polygons)
    scratch.flatten(False)
    shapes = scratch.shapes(layer_index(layer, FILL_DATATYPE))
    count = shapes.size()
    top.shapes(layer_index(layer, FILL_DATATYPE)).insert(shapes)
    layout.delete_cell(scratch.cell_index())
    layout.delete_cell(pattern.cell_index())
    return count, remaining_parts + remaining_polygons


# Metal fill
for name, layer, width, height, pitch_x, pitch_y, space in METAL_FILL:
    if layer == 8:
        existing = top_metal1 + outlines + row_fill.sized(um(1.2 - space))
    else:
        existing = layer_shapes(layer, (0, 2, 23, 24))
    # The pad cells' own metal is not read, so their keep-out grows to the layer's space.
    keepout = loose(existing.sized(um(space)) + trans_keepout.sized(um(4.9 if layer > 100 else 1.0)))
    if space > 1.0:
        keepout += hard_blocks.merged().sized(um(space))
    candidates = loose(tiles(width, height, pitch_x, pitch_y)).inside(fill_area)
    placed = loose(candidates.not_interacting(keepout))
    top.shapes(layer_index(layer, FILL_DATATYPE)).insert(placed)
    counts = [placed.count()]
    if layer in SMALL_FILL:
        fill_space, boxes = SMALL_FILL[layer]
        free = fill_area - (keepout + placed.sized(um(fill_space)))
        for width, height in boxes:
            added, free = fill_pass(free, layer, width, height, fill_space)
            counts.append(added)
        # fill_region keeps its margin only inside one free polygon, so boxes of two
        # polygons split by a thin keep-out can end up closer than MFil.b. Both boxes go.
        fill = pya.Region(top.shapes(layer_index(layer, FILL_DATATYPE)))
        kept = fill.not_interacting(fill.space_check(um(FILL_MIN_SPACE)).edges())
        dropped = fill.count() - kept.count()
        if dropped:
            top.shapes(layer_index(layer, FILL_DATATYPE)).clear()
            top.shapes(layer_index(layer, FILL_DATATYPE)).insert(kept)
        counts[-1] = f"{counts[-1]} fill boxes, {dropped} dropped for MFil.b"
    else:
        counts[-1] = f"{counts[-1]} fill boxes"
    note(f"{name}: {' + '.join(str(count) for count in counts)}")

# Activ and GatPoly fill, off every cell
device_keepout = loose(outlines.sized(um(DEVICE_CLEARANCE)) + trans_keepout.sized(um(1.1)))
tile_width, tile_height = DEVICE_TILE
for layer in (ACTIV, GATPOLY):
    total = 0
    for tile_layer, (x1, y1, x2, y2) in DEVICE_BOXES:
        if tile_layer != layer:
            continue
        boxes = loose(tiles(x2 - x1, y2 - y1, tile_width, tile_height, (x1, y1)))
        placed = boxes.inside(fill_area).not_interacting(device_keepout)
        top.shapes(layer_index(layer, FILL_DATATYPE)).insert(placed)
        total += placed.count()
    note(f"{'Activ' if layer == ACTIV else 'GatPoly'}: {total} fill boxes")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
note(f"wrote {output_file}")
