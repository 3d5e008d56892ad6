import argparse
import fnmatch
import os
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

# LAYERS
# Drawing layer number of each filled layer, as the kit's fill macros and
# density rules read them. Fill is drawn on datatype 22.
METALS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}
LOWER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UPPER = ["TopMetal1", "TopMetal2"]
NUMBERS = METALS | {"Activ": 1}
CUTS = [19, 29, 49, 66, 125, 133]
FRONT_END = [(1, 0), (5, 0), (6, 0), (26, 0), (31, 0), (32, 0), (46, 21)]
ACTIV_NOFILL = (1, 23)
DRAWING, PIN, FILL, NOFILL, SLIT = 0, 2, 22, 23, 24
OUTLINE = (189, 4)
SEAL_RING = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# The block is filled 1.5 um inside its outline, and kept-out cells 1.5 um
# round theirs, so that fill on either side of an edge stays 3 um apart and
# clear of the neighbour's wires.
INSET_UM = 1.5

# Activ fill keeps 1.5 um from every cell, the widest of the kit's Activ
# fill spacings (AFil.i, to a PWell:block edge), so that no rule depends on
# what the cell draws inside its box. The squares and their pitch are the
# kit's (AFil_size 3.4 um, AFil_space 1.6 um).
ACTIV_CLEARANCE_UM = 1.5
ACTIV_SIZE_UM = 3.4
ACTIV_PITCH_UM = 5.0
ACTIV_PASSES = 4

parser = argparse.ArgumentParser()
parser.add_argument("input", help="the streamed GDS")
parser.add_argument("output", help="the GDS with fill")
parser.add_argument("--top", required=True)
parser.add_argument("--layers", nargs="+", required=True, choices=list(NUMBERS))
parser.add_argument("--keep-out", nargs="*", default=[],
                    help="cell name patterns whose outlines get no fill on the layers below TopMetal1 that they draw")
parser.add_argument("--work", required=True, help="folder for the scratch copies")
args = parser.parse_args()

start = time.time()


def fail(text):
    print(f"ERROR {text}")
    sys.exit(1)


# DESIGN
layout = db.Layout()
layout.read(args.input)
if not layout.has_cell(args.top):
    fail(f"{args.input} has no cell {args.top}")
top = layout.cell(args.top)
dbu = layout.dbu

outline = db.Region(top.shapes(layout.layer(*OUTLINE)))
if outline.is_empty():
    fail(f"{args.top} has no outline on {OUTLINE[0]}/{OUTLINE[1]}, so there is no region to fill")
inset = round(INSET_UM / dbu)
region = outline.sized(-inset)

# KEPT-OUT CELLS
# A hardened cell keeps its own metals. Each instance's box, widened by the
# inset, is marked no-fill on every lower metal that the cell draws.
keep_out = {layer: db.Region() for layer in LOWER}
kept_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and any(fnmatch.fnmatchcase(cell.name, p) for p in args.keep_out):
        kept_cells.add(cell.cell_index())
holders = {cell.cell_index() for cell in layout.each_cell() if kept_cells.intersection(cell.called_cells())}
placements = {}


def walk(cell, outer):
    for instance in cell.each_inst():
        if instance.cell_index not in kept_cells and instance.cell_index not in holders:
            continue
        for inner in instance.cell_inst.each_cplx_trans():
            if instance.cell_index in kept_cells:
                placements.setdefault(instance.cell_index, []).append(outer * inner)
            else:
                walk(instance.cell, outer * inner)


walk(top, db.ICplxTrans())
for index, transforms in sorted(placements.items()):
    cell = layout.cell(index)
    drawn = [name for name in LOWER if not cell.bbox(layout.layer(METALS[name], DRAWING)).empty()]
    boxes = db.Region([cell.bbox().transformed(transform) for transform in transforms]).sized(inset)
    for name in drawn:
        keep_out[name] += boxes
    print(f"keep out {cell.name}: {len(transforms)} instances on {' '.join(drawn) or 'no lower metal'}")
if args.keep_out and not placements:
    fail(f"no cell of {args.top} matches {' '.join(args.keep_out)}")

# SCRATCH COPY
# The kit's macros fill only inside a seal ring. The scratch copy holds the
# layers that they read, with a ring on the outline. A kept-out cell's lower
# metals are left out of it, since its no-fill box covers them.
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)


def scratch(names, path):
    copy = db.Layout()
    copy.dbu = dbu
    read = db.LoadLayoutOptions()
    read.create_other_layers = False
    wanted = [TRANS, NO_METAL_FILL]
    for name in names:
        wanted += [(METALS[name], purpose) for purpose in (DRAWING, PIN, FILL, NOFILL, SLIT)]
    for number, purpose in wanted:
        read.layer_map.map(db.LayerInfo(number, purpose), copy.layer(number, purpose))
    copy.read(args.input, read)
    copy_top = copy.cell(args.top)

    # A kept-out cell's device and no-fill markers stay, flattened into the top.
    if any(name in LOWER for name in names):
        kept_names = {layout.cell(index).name for index in placements}
        for marker in (TRANS, NO_METAL_FILL):
            layer = layout.find_layer(*marker)
            if layer is None:
                continue
            for index, transforms in placements.items():
                shapes = db.Region(layout.cell(index).begin_shapes_rec(layer))
                for transform in transforms:
                    copy_top.shapes(copy.layer(*marker)).insert(shapes.transformed(transform))
        for cell in copy.each_cell():
            for instance in list(cell.each_inst()):
                if instance.cell.name in kept_names:
                    instance.delete()
    for name in names:
        number = METALS[name]
        # Pins join the drawn metal so that fill keeps clear of them too.
        pins = copy.find_layer(number, PIN)
        if pins is not None:
            copy.copy_layer(pins, copy.layer(number, DRAWING))
        if name in LOWER and not keep_out[name].is_empty():
            copy_top.shapes(copy.layer(number, NOFILL)).insert(keep_out[name])

    ring = db.Region(region.bbox().enlarged(inset)) - region
    copy_top.shapes(copy.layer(*SEAL_RING)).insert(ring)
    copy.write(str(path))
    return {cell.name for cell in copy.each_cell()}


# KIT FILL
# filler.py fills Metal1 to Metal5 and TopMetal1 with TopMetal2 as two
# groups, each in a run of its own on its own scratch copy.
environment = dict(os.environ, PDK="ihp-sg13g2",
                   KLAYOUT_PATH=os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout"))
filler = os.path.join(environment["KLAYOUT_PATH"], "tech", "scripts", "filler.py")
added = {}
for group, other in ((LOWER, "no_topmetal"), (UPPER, "no_metal")):
    names = [name for name in group if name in args.layers]
    if not names:
        continue
    source, result = work / f"{group[0]}_scratch.gds", work / f"{group[0]}_filled.gds"
    known = scratch(names, source)
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", filler, "-rd", f"output_file={result}",
               "-rd", "no_activ", "-rd", other, str(source)]
    log = work / f"{group[0]}_filler.log"
    with open(log, "w") as stream:
        if subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode:
            fail(f"the kit's fill script stopped; see {log}")

    # Only the fill cells that the macro placed in the top cell are taken.
    filled = db.Layout()
    filled.read(str(result))
    filled_top = filled.cell(args.top)
    for name in names:
        shapes, pieces = db.Region(), {}
        layer = filled.find_layer(METALS[name], FILL)
        for instance in filled_top.each_inst() if layer is not None else ():
            if instance.cell.name in known:
                continue
            if instance.cell_index not in pieces:
                pieces[instance.cell_index] = db.Region(instance.cell.begin_shapes_rec(layer))
            for transform in instance.cell_inst.each_cplx_trans():
                shapes.insert(pieces[instance.cell_index].transformed(transform))
        if not (shapes - region).is_empty():
            fail(f"the kit's fill script drew {name} fill outside {args.top}'s region")
        added[name] = shapes

# ACTIV FILL
# Activ is filled only where no cell lies: the margins outside the rows, the
# halos of the macros and the channels between hardened blocks. The kit's
# Activ script keeps clear of shapes, not of cells, and steps one grid over
# the whole die. Given these same strips it placed about half as many
# squares, too few for the kit's global minimum, so the kit's pattern is
# stepped here from an origin chosen for each strip, and what the first grid
# leaves over is filled again.
if "Activ" in args.layers:
    metal_only = set(CUTS) | set(METALS.values())
    other_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in metal_only]
    drawing = {cell.cell_index() for cell in layout.each_cell()
               if any(not cell.shapes(index).is_empty() for index in other_layers)}
    device_cells = {cell.cell_index() for cell in layout.each_cell()
                    if cell.cell_index() in drawing or drawing.intersection(cell.called_cells())}
    clearance = round(ACTIV_CLEARANCE_UM / dbu)
    cells = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in device_cells:
            cells.insert(instance.bbox())
    own = db.Region()
    for number, purpose in FRONT_END:
        own.insert(top.shapes(layout.layer(number, purpose)))
    nofill = db.Region(top.shapes(layout.layer(*ACTIV_NOFILL)))
    free = region - (cells + own).sized(clearance) - nofill
    print(f"activ region {free.area() * dbu * dbu:.1f} um2 outside {cells.count()} cells {time.time() - start:.0f} s")

    size, pitch = round(ACTIV_SIZE_UM / dbu), round(ACTIV_PITCH_UM / dbu)
    square = layout.create_cell("activ_fill_square")
    square.shapes(layout.layer(NUMBERS["Activ"], FILL)).insert(db.Box(0, 0, size, size))
    holder = layout.create_cell("activ_fill_holder")
    margin = db.Vector(pitch - size, pitch - size)
    remaining = free
    for _ in range(ACTIV_PASSES):
        left = db.Region()
        holder.fill_region(remaining, square.cell_index(), db.Box(0, 0, size, size), db.Vector(pitch, 0),
                           db.Vector(0, pitch), None, left, margin, None)
        if left.area() == remaining.area():
            break
        remaining = left
    shapes = db.Region()
    shapes.insert(holder.begin_shapes_rec(layout.layer(NUMBERS["Activ"], FILL)))
    square_index = square.cell_index()
    holder.prune_cell()
    if layout.is_valid_cell_index(square_index):
        layout.delete_cell(square_index)
    if not (shapes - free).is_empty() or not (shapes & cells).is_empty():
        fail("the Activ fill reaches a cell or leaves its region")
    added["Activ"] = shapes

# MERGE INTO THE DESIGN
failed = []
for name in args.layers:
    shapes = added.get(name, db.Region())
    top.shapes(layout.layer(NUMBERS[name], FILL)).insert(shapes)
    print(f"fill {name:10s} {NUMBERS[name]}/{FILL} {shapes.count():8d} shapes {shapes.area() * dbu * dbu:12.1f} um2")
    if shapes.is_empty():
        failed.append(name)
if failed:
    fail(f"no fill on {' '.join(failed)}")

# No time stamps, so that the same layout gives the same file and checksum.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.output, options)
print(f"wrote {args.output} in {time.time() - start:.0f} s")
