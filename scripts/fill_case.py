import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("case", help="shapes in um, one a line: LAYER/DATATYPE x1 y1 x2 y2 [CELL], where a shape "
                                  "with a CELL name is drawn in that cell, placed once at the origin")
parser.add_argument("gds")
parser.add_argument("--top", default="fill_case")
args = parser.parse_args()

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
