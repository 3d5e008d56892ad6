import os
import sys

import pya

# SETTINGS FROM MAKE
# klayout -zz -r stream.py -rd def_file=DEF -rd top=NAME -rd lef_list="LEF ..." -rd gds="GDS ..." -rd out=GDS
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
lefs = lef_list.split()
cell_gds = gds.split()

# DEF WITH ITS LEF VIEWS
# The LEF files are named here in full, because the platform's technology
# file would look for them beside the DEF.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# CELL LAYOUTS
# The views that the DEF reader made of each cell are emptied and filled from
# the kit's GDS. Vias keep the geometry that the LEF gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds:
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# Every cell that the DEF places must have come with a layout. Cells inside
# the SRAM layouts may be empty by design.
errors = 0
result_top = result.cell(top)
for index in result_top.each_child_cell():
    cell = result.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(1)

# No time stamps, so that the same layout gives the same file and checksum.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out, options)
print(f"wrote {out} with {result.cells()} cells")
