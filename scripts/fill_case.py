import argparse
import sys

import klayout.db as db

LAYERS = {"Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}

parser = argparse.ArgumentParser()
parser.add_argument("case", help="shapes in um, one a line: LAYER/DATATYPE x1 y1 x2 y2 [CELL], where a shape "
                                  "with a CELL name is drawn in that cell, placed once at the origin")
parser.add_argument("gds", help="the layout to write, or with --count the filled layout to read")
parser.add_argument("--top", default="fill_case")
parser.add_argument("--count", action="store_true",
                    help="count the fill pieces inside each box of the case's 'expect: pieces' lines")
args = parser.parse_args()

# COUNTS
# expect: pieces LAYER x1 y1 x2 y2 MIN MAX
if args.count:
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    failed = False
    with open(args.case) as lines:
        expectations = [line.split()[3:] for line in lines if line.startswith("# expect: pieces ")]
    if not expectations:
        print(f"{args.case}: no 'expect: pieces' line")
        sys.exit(1)
    for words in expectations:
        layer, box, low, high = words[0], db.DBox(*map(float, words[1:5])), int(words[5]), int(words[6])
        index = layout.find_layer(LAYERS[layer], 22)
        pieces = [] if index is None else [shape.dbox for shape in top.shapes(index).each()]
        inside = [piece for piece in pieces if box.contains(piece.p1) and box.contains(piece.p2)]
        sizes = sorted({f"{piece.width():g}x{piece.height():g}" for piece in inside})
        verdict = "ok" if low <= len(inside) <= high else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{args.case}: {verdict} {len(inside)} {layer} pieces in {box} (expected {low} to {high}) {' '.join(sizes)}")
    sys.exit(1 if failed else 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(args.top)
with open(args.case) as lines:
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        number, purpose = map(int, words[0].split("/"))
        cell = top
        if len(words) > 5:
            if not layout.has_cell(words[5]):
                top.insert(db.CellInstArray(layout.create_cell(words[5]).cell_index(), db.Trans()))
            cell = layout.cell(words[5])
        cell.shapes(layout.layer(number, purpose)).insert(db.DBox(*map(float, words[1:5])))

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.gds, options)
