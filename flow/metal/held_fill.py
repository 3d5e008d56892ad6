"""Puts the fill of the held layers back as the earlier release drew it.

The fill step keeps its pieces clear of clock nets on the layers above and
below, so a new clock branch on Metal2 or Metal3 would move Metal4 fill. The
metal change holds every layer above Metal3 and the base layers, fill
included, so the top cell's fill on those layers is taken from the earlier
release's GDS and the fill step's own pieces there are dropped.
"""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="filled GDS of the change, rewritten in place")
parser.add_argument("earlier", help="filled GDS of the earlier release")
parser.add_argument("--top", required=True)
parser.add_argument("--layers", nargs="+", required=True, help="LAYER/DATATYPE of the held fill")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
earlier = db.Layout()
earlier.read(args.earlier)
if not layout.has_cell(args.top) or not earlier.has_cell(args.top):
    print(f"FAIL held fill: no cell {args.top} in both files")
    sys.exit(1)
if abs(layout.dbu - earlier.dbu) > 1e-12:
    print("FAIL held fill: the two files have different database units")
    sys.exit(1)
top = layout.cell(args.top)
earlier_top = earlier.cell(args.top)

for item in args.layers:
    number, datatype = (int(value) for value in item.split("/"))
    target = layout.layer(number, datatype)
    source = earlier.layer(number, datatype)
    dropped = top.shapes(target).size()
    top.shapes(target).clear()
    top.shapes(target).insert(earlier_top.shapes(source))
    print(f"held fill {number}/{datatype}: {dropped} pieces of the fill step dropped, {top.shapes(target).size()} of the earlier release kept")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.gds, options)
