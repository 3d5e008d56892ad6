import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="GDS under test")
parser.add_argument("out", help="the copy with one shape moved")
parser.add_argument("--top", required=True)
parser.add_argument("--layer", required=True, help="layer name in the kit's layer properties (Metal4.filler)")
parser.add_argument("--lyp", required=True, help="the kit's KLayout layer properties (sg13g2.lyp)")
parser.add_argument("--shift", type=float, default=0.5, help="um, to the east")
args = parser.parse_args()


def fail(text):
    print(f"ERROR {text}")
    sys.exit(1)


# LAYER
try:
    entries = ElementTree.parse(args.lyp).getroot().iter("properties")
    sources = {entry.findtext("name"): entry.findtext("source") for entry in entries}
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {args.lyp}: {error}")


def numbers(name):
    if "/" not in (sources.get(name) or ""):
        fail(f"{args.lyp} has no layer {name}")
    return tuple(int(value) for value in sources[name].split("@")[0].split("/"))


layer, datatype = numbers(args.layer)

# INPUT
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds} cannot be read: {error}")
if not layout.has_cell(args.top):
    fail(f"{args.gds} has no cell {args.top}")
top = layout.cell(args.top)
number = layout.find_layer(layer, datatype)
if number is None:
    fail(f"{args.gds} draws nothing on {args.layer} {layer}/{datatype}")


def first(shapes):
    return min(shapes, key=lambda shape: (shape.bbox().bottom, shape.bbox().left), default=None)


# CHOSEN SHAPE
# A shape of the top cell itself, the lowest and then leftmost, where there
# is one. Otherwise one placed instance, a logic cell where one draws the
# layer and first by the instance name that the stream keeps in GDS
# property 1, gets a copy of its master. The copy's largest shape inside the
# cell outline moves, which leaves out the supply rails and every other
# instance of the master.
shape = first(top.shapes(number).each())
where, trans = args.top, db.Trans()
if shape is None:
    outline_layer = layout.find_layer(*numbers("prBoundary.boundary"))
    candidates = []
    for instance in top.each_inst():
        master = instance.cell
        if not master.shapes(number).is_empty():
            other = re.match(r"sg13g2_(fill|decap|antenna)", master.name) is not None
            candidates.append((other, str(instance.property(1) or ""), master.name, str(instance.trans), instance))
    if not candidates:
        fail(f"neither {args.top} nor a cell placed in it draws {args.layer}")
    _, name, _, _, instance = min(candidates, key=lambda item: item[:4])
    original = instance.cell
    copy = layout.cell(layout.add_cell(f"{original.name}_moved"))
    copy.copy_shapes(original)
    copy.copy_instances(original)
    outline = None
    if outline_layer is not None and not original.shapes(outline_layer).is_empty():
        outline = db.Region(original.shapes(outline_layer)).bbox()
    inside = [item for item in copy.shapes(number).each() if outline is None or item.bbox().inside(outline)]
    shape = max(inside, key=lambda item: (item.area(), -item.bbox().left, -item.bbox().bottom), default=None)
    if shape is None:
        fail(f"{original.name} draws {args.layer} only on its outline")
    instance.cell_index = copy.cell_index()
    where, trans = f"{name or 'an instance'} ({original.name})", instance.trans

before = shape.bbox().transformed(trans).to_dtype(layout.dbu)
shape.transform(db.Trans(round(args.shift / layout.dbu), 0))
layout.write(args.out)
print(f"moved the {args.layer} {layer}/{datatype} shape {before} of {where} by {args.shift} um to the east")
