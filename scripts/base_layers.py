import argparse
import hashlib
import os
import re
import sys
import time

import klayout.db as db

# BASE LAYERS
# The layers below Metal1 that the kit's standard cells and SRAMs draw, and
# the wells, implants and oxide that a digital block may add, with names and
# numbers from the kit's layer map (sg13g2.lyp), in the digest's order. The
# markers are on no mask, but they come with the SRAM and antenna cells and
# change how the kit's DRC and LVS read the layers under them.
BASE_LAYERS = [
    ("NWell", 31, 0),
    ("PWell", 46, 0),
    ("PWell.block", 46, 21),
    ("nBuLay", 32, 0),
    ("nBuLay.block", 32, 21),
    ("Activ", 1, 0),
    ("GatPoly", 5, 0),
    ("pSD", 14, 0),
    ("nSD", 7, 0),
    ("nSD.block", 7, 21),
    ("SalBlock", 28, 0),
    ("ThickGateOx", 44, 0),
    ("Cont", 6, 0),
    ("Activ.filler", 1, 22),
    ("GatPoly.filler", 5, 22),
    ("DigiBnd", 16, 0),  # marker
    ("SRAM", 25, 0),  # marker
    ("Recog.diode", 99, 31),  # marker
]

# LAYERS LEFT OUT
# Metal1 to TopMetal2 and their vias, in every datatype (drawing, pin, text,
# label, filler, slit, res), are all that a metal-only change may draw. The
# map's label, pin, net, boundary and text purposes, the TEXT layer and the
# cell outline (prBoundary) are on no mask. The SRAMs' own cells draw their
# outlines on 235/4, a layer that the map does not name, in its boundary
# purpose. Any other layer in either file fails the compare.
METAL_LAYERS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
                66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
NOT_DRAWN_PURPOSES = {1: "label", 2: "pin", 3: "net", 4: "boundary", 25: "text"}
NOT_DRAWN_LAYERS = {63: "TEXT", 189: "prBoundary"}

FILL_MASTER = re.compile(r"^sg13g2_fill_")
OLD_FILL, NEW_FILL, ADDED = range(3)
ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
SHOWN = 5

parser = argparse.ArgumentParser()
parser.add_argument("old", nargs="?", help="GDS of the earlier release")
parser.add_argument("new", nargs="?", help="GDS of the later release")
parser.add_argument("--top", required=True, help="top cell, the same in both files")
parser.add_argument("--digest-only", metavar="GDS", help="print the base-layer digest of this GDS and stop")
parser.add_argument("--added", nargs=2, metavar=("OLD_DEF", "NEW_DEF"),
                    help="allow differences inside the cells that the new DEF adds")
parser.add_argument("--block", nargs=2, metavar=("OLD_DEF", "NEW_DEF"), action="append", default=[],
                    help="a hardened block placed in the level, whose added cells are allowed in each instance")
parser.add_argument("--refill", action="store_true",
                    help="also allow differences in fill cells split again beside an added cell")
parser.add_argument("--lef", action="append", help="LEF with the sizes of the standard cells")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
if args.digest_only:
    if args.old or args.new or args.added or args.block or args.refill:
        parser.error("--digest-only takes one GDS and no other input")
elif not (args.old and args.new):
    parser.error("two GDS files are needed, or --digest-only")
if (args.block or args.refill) and not args.added:
    parser.error("--block and --refill need --added")
if not args.lef:
    args.lef = [os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
started = time.time()


def fail(text):
    print(f"FAIL base-layers: {text}")
    sys.exit(1)


def microns(box, dbu):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"


# INPUT
def read_layout(path):
    if not os.path.isfile(path):
        fail(f"missing GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    if not layout.has_cell(args.top):
        fail(f"{path} has no cell {args.top}")
    return layout


def layer_name(number, purpose):
    for name, layer, datatype in BASE_LAYERS:
        if (layer, datatype) == (number, purpose):
            return name
    if number in METAL_LAYERS:
        return f"{METAL_LAYERS[number]} (metal)"
    if number in NOT_DRAWN_LAYERS:
        return f"{NOT_DRAWN_LAYERS[number]} (not drawn)"
    if purpose in NOT_DRAWN_PURPOSES:
        return f"{NOT_DRAWN_PURPOSES[purpose]} purpose (not drawn)"
    return None


# Every layer with shapes under the top cell must be a base layer or one of
# those left out.
def survey(path, layout):
    top = layout.cell(args.top)
    present = []
    for index in layout.layer_indexes():
        if top.bbox(index).empty():
            continue
        info = layout.get_info(index)
        name = layer_name(info.layer, info.datatype)
        if name is None:
            fail(f"{path} draws {info.layer}/{info.datatype}, which is neither a base layer nor one left out")
        present.append((info.layer, info.datatype, name))
    activ = layout.find_layer(1, 0)
    if activ is None or top.bbox(activ).empty():
        fail(f"{path} has no Activ shapes under {args.top}")
    print(f"layers in {path}: " + ", ".join(f"{layer}/{datatype} {name}" for layer, datatype, name in sorted(present)))


# DIGEST
# A hash tree a layer: each cell that draws the layer, itself or below,
# hashes its own shapes, merged and sorted, with the hashes and placements
# of such cells under it. Equal digests mean equal shapes. The same shapes
# in another cell arrangement give another digest, and only the compare can
# then tell whether they differ.
def digests(layout):
    top = layout.cell(args.top)
    used = set(top.called_cells()) | {top.cell_index()}
    order = [index for index in layout.each_cell_bottom_up() if index in used]
    placements = {}
    for index in order:
        placements[index] = []
        for instance in layout.cell(index).each_inst():
            text = str(instance.cplx_trans)
            if instance.is_regular_array():
                text += f" {instance.a} {instance.b} {instance.na} {instance.nb}"
            placements[index].append((instance.cell_index, text))

    values = []
    for name, layer, datatype in BASE_LAYERS:
        number = layout.find_layer(layer, datatype)
        hashes = {}
        for index in order if number is not None else []:
            shapes = layout.cell(index).shapes(number)
            lines = [] if shapes.is_empty() else sorted(str(polygon).replace(" props={}", "")
                                                        for polygon in db.Region(shapes).merged().each())
            lines += sorted(f"{hashes[child]} {text}" for child, text in placements[index] if child in hashes)
            if lines:
                hashes[index] = hashlib.sha256("\n".join(lines).encode()).hexdigest()
        values.append(hashes.get(top.cell_index(), hashlib.sha256(b"").hexdigest()))
    return values


def level_digest(values):
    lines = "".join(f"{name} {layer}/{datatype} {value}\n"
                    for (name, layer, datatype), value in zip(BASE_LAYERS, values))
    return hashlib.sha256(lines.encode()).hexdigest()


# DIGEST ONLY
if args.digest_only:
    layout = read_layout(args.digest_only)
    survey(args.digest_only, layout)
    values = digests(layout)
    for (name, layer, datatype), value in zip(BASE_LAYERS, values):
        print(f"layer {name} {layer}/{datatype} {value}")
    print(f"base-layer digest {args.top} {level_digest(values)} {args.digest_only}")
    print(f"PASS base-layers: {args.top}: digest of {args.digest_only} over {len(BASE_LAYERS)} layers, "
          f"{time.time() - started:.0f} s")
    sys.exit(0)


# DEF AND LEF
def read_text(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def def_design(path):
    text = read_text(path)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (design and units and die and section):
        fail(f"{path} lacks its DESIGN, UNITS, DIEAREA or COMPONENTS")
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
        if location and location[2] not in ORIENTATIONS:
            fail(f"{match.group(1)} in {path} has the orientation {location[2]}")
        components[match.group(1)] = (match.group(2), location)
    return {"name": design.group(1), "units": int(units.group(1)),
            "die": tuple(int(value) for value in die.groups()), "components": components}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail(f"no cell sizes in {' '.join(paths)}")
    return sizes


def to_dbu(value, design):
    return round(value / design["units"] / dbu)


# PLACEMENT
# A cell stands at its DEF location with the lower left corner of its box,
# in every orientation. The same transformation places its layout, whose
# origin is that of its LEF box, and a block's, whose box is its die.
def placement(location, box, design):
    rotation = db.Trans(ORIENTATIONS[location[2]])
    turned = box.transformed(rotation)
    shift = db.Vector(to_dbu(location[0], design) - turned.left, to_dbu(location[1], design) - turned.bottom)
    return db.Trans(shift) * rotation


def cell_placement(name, master, location, design, path):
    if location is None:
        fail(f"{name} ({master}) in {path} is not placed")
    if master not in sizes:
        fail(f"{name} in {path} is a {master}, which no LEF gives a size")
    box = db.Box(0, 0, round(sizes[master][0] / dbu), round(sizes[master][1] / dbu))
    trans = placement(location, box, design)
    return master, trans, box.transformed(trans)


# ADDED CELLS
# The cells that the new DEF adds by name and master (fill left out, decap
# cells in), and the fill cells that changed, old and new. Fill counts only
# in a run of touching cells in one row that holds an added cell, so that
# fill split again around a new cell is told apart from fill changed anywhere
# else.
def changes(old_path, new_path, blocks=()):
    old, new = def_design(old_path), def_design(new_path)
    added, fill = [], []
    for name, (master, location) in sorted(new["components"].items()):
        if FILL_MASTER.search(master) or master in blocks or old["components"].get(name, (None,))[0] == master:
            continue
        added.append(cell_placement(name, master, location, new, new_path))
    for side, design, other, path in ((OLD_FILL, old, new, old_path), (NEW_FILL, new, old, new_path)):
        for name, (master, location) in design["components"].items():
            if FILL_MASTER.search(master) and other["components"].get(name) != (master, location):
                fill.append((side,) + cell_placement(name, master, location, design, path))

    rows = {}
    for cell in [(ADDED,) + cell for cell in added] + fill:
        rows.setdefault(cell[3].bottom, []).append(cell)
    refill = []
    for cells in rows.values():
        cells.sort(key=lambda cell: cell[3].left)
        run, right = [], None
        for cell in cells + [None]:
            if cell is None or (run and cell[3].left > right):
                if any(member[0] == ADDED for member in run):
                    refill += [member for member in run if member[0] != ADDED]
                run, right = [], None
            if cell is not None:
                run.append(cell)
                right = max(right or cell[3].right, cell[3].right)

    masters = {}
    for master, _, _ in added:
        masters[master] = masters.get(master, 0) + 1
    summary = ", ".join(f"{master} {count}" for master, count in sorted(masters.items())) or "none"
    return new, added, refill, f"{sum(masters.values())} ({summary})"


# COMPARE
layouts = [read_layout(args.old), read_layout(args.new)]
if layouts[0].dbu != layouts[1].dbu:
    fail(f"{args.old} and {args.new} have different database units")
dbu = layouts[0].dbu
survey(args.old, layouts[0])
survey(args.new, layouts[1])

# ALLOWANCE
# A difference may lie in the box of an added cell or in a shape that the
# cell draws itself, since the kit's cells draw wells, implants and the
# contacts of their rails past their boxes. With --refill the same holds for
# the fill beside them, old and new. Each file gets a cell of its own that
# holds these cells where the DEF places them.
allowance = {ADDED: layouts[1].create_cell("base_layers_added"),
             OLD_FILL: layouts[0].create_cell("base_layers_old_fill"),
             NEW_FILL: layouts[1].create_cell("base_layers_new_fill")}
boxes = {ADDED: db.Region(), OLD_FILL: db.Region(), NEW_FILL: db.Region()}


def allow(side, master, trans, box):
    layout = allowance[side].layout()
    if not layout.has_cell(master):
        fail(f"{args.old if side == OLD_FILL else args.new} has no cell {master}")
    allowance[side].insert(db.CellInstArray(layout.cell(master).cell_index(), trans))
    boxes[side].insert(box)


if args.added:
    sizes = lef_sizes(args.lef)
    block_names = [def_design(new_def)["name"] for _, new_def in args.block]
    level, added, refill, summary = changes(*args.added, block_names)
    print(f"added cells in {args.top}: {summary}")
    for master, trans, box in added:
        allow(ADDED, master, trans, box)
    for side, master, trans, box in refill if args.refill else []:
        allow(side, master, trans, box)

    # The block's cells in the level's GDS must stand where its DEF puts
    # them, or its added cells would be looked for in the wrong place.
    for old_def, new_def in args.block:
        block, block_added, block_refill, summary = changes(old_def, new_def)
        die = db.Box(*(to_dbu(value, block) for value in block["die"]))
        placed = {name: placement(location, die, level) for name, (master, location) in level["components"].items()
                  if master == block["name"] and location is not None}
        if not placed:
            fail(f"{args.added[1]} places no {block['name']}")
        streamed = sorted(str(instance.trans) for instance in layouts[1].cell(args.top).each_inst()
                          if instance.cell.name == block["name"])
        if streamed != sorted(str(trans) for trans in placed.values()):
            fail(f"the {block['name']} instances in {args.new} ({', '.join(streamed) or 'none'}) are not where "
                 f"{args.added[1]} places them")
        for outer in placed.values():
            for master, trans, box in block_added:
                allow(ADDED, master, outer * trans, box.transformed(outer))
            for side, master, trans, box in block_refill if args.refill else []:
                allow(side, master, outer * trans, box.transformed(outer))
        print(f"added cells in {block['name']}: {summary}, in each of {', '.join(sorted(placed))}")


# Most differences lie in a box. Only those that stick out of every box are
# held to the cells' own shapes, and only the shapes near them are read. One
# database unit of tolerance is left around each box and shape.
sides = [ADDED, OLD_FILL, NEW_FILL] if args.refill else [ADDED]
added_boxes = boxes[ADDED].sized(1).merged()
place_boxes = sum((boxes[side] for side in sides), db.Region()).sized(1).merged()


def outside_of(candidates, layer, datatype):
    region = db.Region()
    for side in sides:
        region += boxes[side]
        number = allowance[side].layout().find_layer(layer, datatype)
        if number is not None and not candidates.is_empty():
            near = db.RecursiveShapeIterator(allowance[side].layout(), allowance[side], number,
                                             candidates.sized(1), False)
            region += db.Region(near)
    return candidates.not_inside(region.sized(1))


# DIFFERENCES
# Every layer is compared, whatever its digests, by an exclusive or of the
# two hierarchies, flattened and merged.
old_digests, new_digests = digests(layouts[0]), digests(layouts[1])
store = db.DeepShapeStore()
store.threads = args.threads


def deep(layout, layer, datatype):
    number = layout.find_layer(layer, datatype)
    if number is None:
        return db.Region()
    return db.Region(layout.cell(args.top).begin_shapes_rec(number), store)


def first_boxes(region):
    found = sorted((polygon.bbox() for polygon in region.each()), key=lambda box: (box.bottom, box.left))
    return " ".join(microns(box, dbu) for box in found[:SHOWN])


print(f"{'layer':16} {'digest':>10} {'differences':>11} {'um2':>11} {'beside':>7} {'outside':>7}")
failures, differing = [], []
refilled = 0
for (name, layer, datatype), old_digest, new_digest in zip(BASE_LAYERS, old_digests, new_digests):
    difference = db.Region()
    difference.insert(deep(layouts[0], layer, datatype) ^ deep(layouts[1], layer, datatype))
    difference.merge()
    outside, beside = difference, db.Region()
    if args.added and not difference.is_empty():
        beside = difference.not_inside(added_boxes)
        outside = outside_of(beside.not_inside(place_boxes), layer, datatype)
        beside = beside.not_inside(outside)
    digest = "equal" if old_digest == new_digest else "differ"
    print(f"{name:16} {digest:>10} {difference.count():11d} {difference.area() * dbu ** 2:11.3f} "
          f"{beside.count():7d} {outside.count():7d}")
    if difference.is_empty():
        continue

    differing.append(f"{name} {difference.count()}")
    refilled += beside.count()
    print(f"  first differences: {first_boxes(difference)}")
    if not beside.is_empty():
        print(f"  {beside.count()} past the added cells' boxes, in their own shapes or in fill split again beside "
              f"them, first: {first_boxes(beside)}")
    if not outside.is_empty():
        failures.append(f"{name} {outside.count()}, first {first_boxes(outside)}")

# RESULT
print(f"base-layer digest {args.top} {level_digest(old_digests)} {args.old}")
print(f"base-layer digest {args.top} {level_digest(new_digests)} {args.new}")
elapsed = f"{time.time() - started:.0f} s"
if differing and not args.added:
    fail(f"{args.top}: {', '.join(differing)} differ, and no difference is allowed, {elapsed}")
if failures:
    fail(f"{args.top}: differences outside the added cells: {'; '.join(failures)}, {elapsed}")
if not differing:
    print(f"PASS base-layers: {args.top}: no difference on {len(BASE_LAYERS)} layers, {elapsed}")
else:
    where = "inside the added cells' boxes"
    if refilled:
        where += f" or ({refilled}) in their own shapes or the fill split again beside them"
    print(f"PASS base-layers: {args.top}: {', '.join(differing)} differ, all {where}, {elapsed}")
