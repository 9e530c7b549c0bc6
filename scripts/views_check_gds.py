# Read the GDS view back: one top cell of the LEF's size, the seal ring and fill in it
import argparse
import re
import sys

import klayout.db as kdb

FILL_DATATYPE = 22
EDGE_SEAL = (39, 0)
FILLED_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
                 "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
args = parser.parse_args()

size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", open(args.lef).read())
if not size:
    print(f"FAIL gds_size no SIZE in {args.lef}")
    sys.exit(1)
lef_width, lef_height = float(size.group(1)), float(size.group(2))

layout = kdb.Layout()
layout.read(args.gds)
status = 0

tops = [cell.name for cell in layout.top_cells()]
if tops != ["mwf_chip"]:
    print(f"FAIL gds_top top cells {tops}, not mwf_chip alone")
    sys.exit(1)
top = layout.top_cell()

# Die outline
box = top.dbbox()
if abs(box.width() - lef_width) > 0.01 or abs(box.height() - lef_height) > 0.01:
    print(f"FAIL gds_size {box.width():.2f} x {box.height():.2f} um, the LEF gives {lef_width} x {lef_height} um")
    status = 1
else:
    print(f"PASS gds_size {box.width():.2f} x {box.height():.2f} um, as in the LEF; {layout.cells()} cells")


def top_shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return 0 if index is None else top.shapes(index).size()


# Seal ring
seal = top_shapes(*EDGE_SEAL)
if seal == 0:
    print("FAIL gds_seal_ring no EdgeSeal shape in the top cell")
    status = 1
else:
    print(f"PASS gds_seal_ring {seal} EdgeSeal shapes in the top cell")

# Fill
counts = {name: top_shapes(layer, FILL_DATATYPE) for name, layer in FILLED_LAYERS.items()}
empty = [name for name, count in counts.items() if count == 0]
if empty:
    print(f"FAIL gds_fill no fill on {', '.join(empty)}")
    status = 1
else:
    print("PASS gds_fill " + ", ".join(f"{name} {count}" for name, count in counts.items()))

sys.exit(status)
