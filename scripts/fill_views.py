import argparse
import os
import sys

import klayout.db as db

# LAYERS
FILL_PURPOSE = 22
METALS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--top", required=True)
args = parser.parse_args()


def fail_input(text):
    print(f"FAIL input: {text}")
    sys.exit(1)


# LAYOUT
if not os.path.isfile(args.gds):
    fail_input(f"missing input {args.gds}")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail_input(f"{args.gds} cannot be read: {error}")
if not layout.has_cell(args.top):
    fail_input(f"{args.gds} has no cell {args.top}")
top = layout.cell(args.top)
dbu = layout.dbu

# OWN FILL
# The level's fill is what its top cell draws, and what it places of cells
# that draw nothing but fill (datatype 22 on any layer). Every other child (a
# lane, an SRAM, a standard cell) is left out, so the fill inside a lane stays
# with the lane's own extraction. Activ fill is no conductor of the
# extraction and is not written.
fill_layers = {layer for layer in layout.layer_indexes() if layout.get_info(layer).datatype == FILL_PURPOSE}
other_cells = []
for index in top.each_child_cell():
    child = layout.cell(index)
    drawn = {layer for layer in layout.layer_indexes() if not child.bbox_per_layer(layer).empty()}
    if not drawn <= fill_layers:
        other_cells.append(index)

count = 0
with open(args.output, "w") as output:
    for name, number in METALS.items():
        layer = layout.find_layer(number, FILL_PURPOSE)
        if layer is None:
            continue
        shapes = top.begin_shapes_rec(layer)
        shapes.unselect_cells(other_cells)
        boxes = 0
        area = 0.0
        while not shapes.at_end():
            polygon = shapes.shape().polygon
            if polygon is None:
                shapes.next()
                continue
            polygon = polygon.transformed(shapes.trans())
            pieces = [polygon.bbox()] if polygon.is_box() else [
                piece.bbox() for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)]
            for box in pieces:
                output.write(f"{name} {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}\n")
                boxes += 1
                area += box.area() * dbu * dbu
            shapes.next()
        if boxes:
            print(f"fill {name:10s} {number}/{FILL_PURPOSE} {boxes:8d} boxes {area:12.1f} um2")
        count += boxes

if count == 0:
    print(f"FAIL fill: {args.top} in {args.gds} draws no metal fill")
    sys.exit(1)
print(f"{count} fill boxes of {args.top} written to {args.output}")
