import os
import sys

import klayout.db as db

# Writes the GDS cases of the outline check into the folder given. Each is a
# 20 x 20 um block with a boundary, rails and a strap, and one fault that the
# file name begins with.
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)


def block(name, boundary=True):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    if boundary:
        top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 20, 20))
    metal1 = layout.layer(8, 0)
    for y in (0.0, 3.78, 7.56, 11.34, 15.12):
        top.shapes(metal1).insert(db.DBox(0, y, 20, y + 0.44).moved(0, 0.84 - 0.22))
    top.shapes(layout.layer(126, 0)).insert(db.DBox(8, 1, 10, 19))
    return layout, top


# A TopMetal1 strap whose via pad reaches 0.63 um past the north edge
layout, top = block("gds_shape_past_north")
top.shapes(layout.layer(126, 0)).insert(db.DBox(12, 1, 14, 20.63))
layout.write(os.path.join(folder, "gds_shape_past_north.gds"))

# No boundary, and no DEF to take the outline from
layout, top = block("outline_no_boundary", boundary=False)
layout.write(os.path.join(folder, "outline_no_boundary.gds"))
