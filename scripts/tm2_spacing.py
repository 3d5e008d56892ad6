import argparse
import os
import sys

import klayout.db as db

# RULE
# TM2.bR of the kit: where a TopMetal2 line wider than 5 um runs beside
# another TopMetal2 shape for more than 50 um, they stand at least 5 um apart.
TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, by default the layout's only top cell")
parser.add_argument("--case", help="rectangles in um (x1 y1 x2 y2 a line) added to TopMetal2 of the top cell")
parser.add_argument("--expect-none", action="store_true", help="any TopMetal2 shape fails, as in a lane")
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
if args.top:
    top = layout.cell(args.top)
    if top is None:
        fail_input(f"{args.gds} has no cell {args.top}")
else:
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        fail_input(f"{args.gds} has {len(tops)} top cells, name one with --top")
    top = layout.cell(tops[0])
layer = layout.find_layer(*TOPMETAL2)
metal = db.Region() if layer is None else db.Region(top.begin_shapes_rec(layer))

# A bad-input case draws its rectangles on top of the layout.
if args.case:
    if not os.path.isfile(args.case):
        fail_input(f"missing input {args.case}")
    print(f"case {args.case}")
    with open(args.case) as case:
        for number, line in enumerate(case, 1):
            line = line.split("#")[0].split()
            if not line:
                continue
            try:
                x1, y1, x2, y2 = (float(value) for value in line)
            except ValueError:
                fail_input(f"{args.case}:{number} is not four numbers")
            metal.insert(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
metal.merge()

# CHECK
# Wide parts are what survives shrinking by half the width and growing back.
# Each of their edges is measured against every TopMetal2 edge that faces it,
# and a pair counts only where the two project on each other over the run.
# The check is unshielded: a wide part coincides with its own shape in the
# full layer, which would otherwise hide every neighbour.
def um(value):
    return int(round(value / layout.dbu))


half = um(WIDE_UM / 2)
wide = metal.sized(-half).sized(half)
pairs = wide.separation_check(metal, um(SPACE_UM), False, db.Metrics.Euclidian, None, um(RUN_UM) + 1, None, False)

shapes = metal.count()
print(f"{args.gds} {top.name}: {shapes} TopMetal2 shapes, {wide.count()} parts wider than {WIDE_UM:g} um")
failures = 0
if args.expect_none:
    ok = shapes == 0
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} shapes: {top.name} has {shapes} TopMetal2 shapes, expected none")

# Two wide lines are found from both sides, so each place is kept once.
found = {}
for pair in pairs.each():
    first, second = pair.first.to_dtype(layout.dbu), pair.second.to_dtype(layout.dbu)
    box = first.bbox() + second.bbox()
    found[str(box)] = (pair.distance() * layout.dbu, min(first.length(), second.length()), box)
found = sorted(found.values(), key=lambda item: item[0])
for distance, run, box in found[:10]:
    print(f"pair {distance:.3f} um apart over {run:.1f} um at ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f})")
ok = not found
failures += not ok
print(f"{'PASS' if ok else 'FAIL'} spacing: {top.name} has {len(found)} TopMetal2 pairs closer than {SPACE_UM:g} um "
      f"over more than {RUN_UM:g} um beside a line wider than {WIDE_UM:g} um")

print(f"TM2 SPACING CHECK {'FAILED: ' + str(failures) if failures else 'PASSED'}")
sys.exit(1 if failures else 0)
