import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="GDS of the later release")
parser.add_argument("out", help="the copy with one Activ shape moved")
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the earlier release, whose cells all exist")
parser.add_argument("--shift", type=float, default=0.5, help="um, to the east")
args = parser.parse_args()


def fail(text):
    print(f"ERROR {text}")
    sys.exit(1)


# CELLS OF THE EARLIER RELEASE
try:
    with open(args.def_file) as text:
        section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text.read(), re.S | re.M)
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")
if section is None:
    fail(f"{args.def_file} has no COMPONENTS")
existing = dict(re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M))

# CHOSEN INSTANCE
# The stream names each instance in GDS property 1. The first logic cell by
# name that the earlier DEF holds is taken, fill and decap cells left out.
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds} cannot be read: {error}")
if not layout.has_cell(args.top):
    fail(f"{args.gds} has no cell {args.top}")
top = layout.cell(args.top)
activ = layout.find_layer(1, 0)
candidates = {}
for instance in top.each_inst():
    name = instance.property(1)
    master = instance.cell.name
    if existing.get(name) != master or re.match(r"sg13g2_(fill|decap)_", master):
        continue
    if not instance.cell.shapes(activ).is_empty():
        candidates[name] = instance
if not candidates:
    fail(f"no instance of {args.gds} is a cell of {args.def_file} with Activ shapes")
name = min(candidates)
instance = candidates[name]
original = instance.cell

# MOVED SHAPE
# A copy of the master takes the instance, so that no other instance of the
# master changes. Its largest Activ shape inside the cell outline moves,
# which leaves out the supply rails on its edges.
copy = layout.cell(layout.add_cell(f"{original.name}_moved"))
copy.copy_shapes(original)
copy.copy_instances(original)
outline = db.Region(original.shapes(layout.layer(189, 4))).bbox()
shapes = [shape for shape in copy.shapes(activ).each() if shape.bbox().inside(outline)]
if not shapes:
    fail(f"{original.name} has no Activ shape besides its rails")
shape = max(shapes, key=lambda item: (item.area(), item.bbox().left, item.bbox().bottom))
before = shape.bbox().transformed(instance.trans)
shape.transform(db.Trans(round(args.shift / layout.dbu), 0))
instance.cell_index = copy.cell_index()
layout.write(args.out)
print(f"moved the Activ shape {before.to_dtype(layout.dbu)} of {name} ({original.name}) by {args.shift} um to the east")
