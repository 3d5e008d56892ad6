import argparse
import fnmatch
import hashlib
import os
import re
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

# METAL FILL PIECES
# The kit's filler rules: at least 1 um wide, at most 5 um across the merged
# shape's box, 0.42 um from metal and from other fill, 1 um from TRANS. Every
# piece is one of these sizes and keeps the spacing from all that was placed
# before it, so the rules hold by construction. A gap under 1.84 um between
# wires has no room for a piece.
PIECES_UM = [(5.0, 5.0), (5.0, 2.5), (2.5, 5.0), (5.0, 1.5), (1.5, 5.0), (5.0, 1.0), (1.0, 5.0),
             (2.5, 2.5), (2.5, 1.0), (1.0, 2.5), (1.0, 1.0)]
SPACE_UM = 0.42
TRANS_SPACE_UM = 1.0
GRID_UM = 0.005

# Clock nets and Gray pointer bits keep 1.0 um from fill on their own layer
# and on the layers above and below, so that clock skew and Gray spread do
# not move with it. Their via pads stand up to 0.1 um past the wires' ends,
# which the reader gives without a net.
QUIET_SPACE_UM = 1.1

# Each lower metal is filled to at most this share of every 100 um tile, so
# that open areas (Metal5 over the SRAMs) stay well under the kit's maxima of
# 60% global and 75% in a window.
TILE_UM = 100.0
TILE_TARGET = 0.50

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
parser.add_argument("--def", dest="def_file", help="the routed DEF, whose clock nets and Gray pointer bits fill keeps clear of")
parser.add_argument("--lef", nargs="*", default=[], help="the LEF files of the DEF, technology first")
parser.add_argument("--map", help="the layer map from the DEF's layers to the GDS")
parser.add_argument("--work", required=True, help="folder for the scratch copies")
args = parser.parse_args()

start = time.time()


def fail(text):
    print(f"ERROR {text}")
    sys.exit(1)


def seconds():
    return f"{time.time() - start:.0f} s"


# DESIGN
layout = db.Layout()
layout.read(args.input)
if not layout.has_cell(args.top):
    fail(f"{args.input} has no cell {args.top}")
top = layout.cell(args.top)
dbu = layout.dbu


def units(value_um):
    return round(value_um / dbu)


outline = db.Region(top.shapes(layout.layer(*OUTLINE)))
if outline.is_empty():
    fail(f"{args.top} has no outline on {OUTLINE[0]}/{OUTLINE[1]}, so there is no region to fill")
inset = units(INSET_UM)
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


def flat(layer_number, purpose, skip_kept=True):
    index = layout.find_layer(layer_number, purpose)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    if skip_kept and kept_cells:
        shapes.unselect_cells(list(kept_cells))
    return db.Region(shapes)


# CLOCK NETS AND GRAY POINTER BITS
# The DEF names the clock nets (USE CLOCK). A Gray pointer bit is the net
# into the first stage of its synchronizer, and every net back through the
# buffers on the way to the pointer's register.
quiet = {name: db.Region() for name in LOWER + UPPER}
if args.def_file:
    with open(args.def_file) as stream:
        text = stream.read()
    nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    components = dict((re.sub(r"\\(.)", r"\1", instance), master) for instance, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")],
                                 re.MULTILINE))
    clock_nets, pins_of_net, net_of_pin = set(), {}, {}
    for statement in nets_section.split(";")[1:]:
        head = statement.split("\n+")[0].split(" + ")[0]
        match = re.match(r"\s*-\s+(\S+)", head)
        if not match:
            continue
        net = re.sub(r"\\(.)", r"\1", match.group(1))
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        connections = [(re.sub(r"\\(.)", r"\1", instance), pin) for instance, pin in connections]
        pins_of_net[net] = connections
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
        if re.search(r"\+\s*USE\s+CLOCK", statement):
            clock_nets.add(net)
    gray_nets = set()
    stages = [(instance, pin) for (instance, pin) in net_of_pin
              if pin == "D" and re.search(r"_gray\[\d+\]\.u_sync/sync_stage\[0\]", instance)]
    for stage in stages:
        net = net_of_pin[stage]
        for _ in range(50):
            gray_nets.add(net)
            drivers = [(instance, pin) for instance, pin in pins_of_net[net] if pin in ("X", "Q")]
            if len(drivers) != 1:
                fail(f"Gray pointer net {net} has {len(drivers)} drivers")
            instance, pin = drivers[0]
            master = components.get(instance, "")
            if pin == "Q":
                break
            if not re.match(r"sg13g2_(buf|dlygate)", master):
                fail(f"Gray pointer net {net} is driven by {master} {instance}, not a buffer or a register")
            net = net_of_pin[(instance, "A")]
        else:
            fail(f"Gray pointer bit into {stage[0]} has no register within 50 buffers")
    print(f"keep clear: {len(clock_nets)} clock nets, {len(stages)} Gray synchronizer stages, {len(gray_nets)} Gray nets")
    if not clock_nets:
        fail(f"{args.def_file} has no clock net")

    # The DEF's wires, with their nets, on the GDS layers.
    wanted = clock_nets | gray_nets
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.map_file = args.map
    options.lefdef_config.produce_net_names = True
    options.lefdef_config.net_property_name = "net"
    options.lefdef_config.produce_components = False
    routed = db.Layout()
    routed.read(args.def_file, options)
    routed_top = routed.top_cell()
    found = set()
    for name in LOWER + UPPER:
        index = routed.find_layer(METALS[name], DRAWING)
        if index is None:
            continue
        shapes = routed_top.shapes(index)
        for shape in shapes.each():
            net = shape.property("net")
            if net in wanted:
                found.add(net)
                quiet[name].insert(shape.polygon.transformed(db.ICplxTrans(routed.dbu / dbu)))
    missing = [net for net in sorted(gray_nets) if net not in found]
    if missing:
        fail(f"Gray pointer nets without wires in {args.def_file}: {' '.join(missing[:5])}")
    for name in LOWER + UPPER:
        print(f"keep clear {name:9s} {quiet[name].count():7d} wires")

# Fill on each metal keeps clear of these wires on its own layer and on the
# metals next to it.
stack = LOWER + UPPER
near = {name: db.Region() for name in stack}
for position, name in enumerate(stack):
    for other in stack[max(0, position - 1):position + 2]:
        near[name] += quiet[other]

# SCRATCH COPY FOR THE TOP METALS
# The kit's macros fill only inside a seal ring. The scratch copy holds the
# layers that they read, with a ring on the outline.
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
    for name in names:
        pins = copy.find_layer(METALS[name], PIN)
        if pins is not None:
            copy.copy_layer(pins, copy.layer(METALS[name], DRAWING))
        copy_top.shapes(copy.layer(METALS[name], NOFILL)).insert(near[name].sized(units(QUIET_SPACE_UM)))
    ring = db.Region(region.bbox().enlarged(inset)) - region
    copy_top.shapes(copy.layer(*SEAL_RING)).insert(ring)
    copy.write(str(path))
    return {cell.name for cell in copy.each_cell()}


# TOP METAL FILL
# TopMetal1 and TopMetal2 take the kit's fill script, run on its own scratch
# copy. Its boxes are 5 um and more wide, as the TopMetal filler rules ask.
environment = dict(os.environ, PDK="ihp-sg13g2",
                   KLAYOUT_PATH=os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout"))
filler = os.path.join(environment["KLAYOUT_PATH"], "tech", "scripts", "filler.py")
added = {}
upper = [name for name in UPPER if name in args.layers]
if upper:
    source, result = work / "TopMetal1_scratch.gds", work / "TopMetal1_filled.gds"
    known = scratch(upper, source)
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", filler, "-rd", f"output_file={result}",
               "-rd", "no_activ", "-rd", "no_metal", str(source)]
    log = work / "TopMetal1_filler.log"
    with open(log, "w") as stream:
        if subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode:
            fail(f"the kit's fill script stopped; see {log}")
    filled = db.Layout()
    filled.read(str(result))
    filled_top = filled.cell(args.top)
    for name in upper:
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

# LOWER METAL FILL
# Each piece size in turn is stepped over what is still free, each run of
# pieces from an origin of its own. Positions are moved down to the
# manufacturing grid, which keeps a piece inside free space whose edges lie
# on the grid, and the space round the placed pieces is taken out before the
# next size.
grid = units(GRID_UM)
space = units(SPACE_UM)
trans_region = db.Region()
if any(name in args.layers for name in LOWER):
    trans_region = flat(*TRANS, skip_kept=False) + flat(*NO_METAL_FILL, skip_kept=False)


def place(free):
    pieces = []
    remaining = free
    for width_um, height_um in PIECES_UM:
        width, height = units(width_um), units(height_um)
        piece = layout.create_cell("fill_piece")
        box = db.Box(0, 0, width, height)
        piece.shapes(layout.layer(255, 0)).insert(box)
        holder = layout.create_cell("fill_holder")
        holder.fill_region(remaining, piece.cell_index(), box, db.Vector(width + space, 0),
                           db.Vector(0, height + space), None, None, db.Vector(space, space), None)
        placed = []
        for instance in holder.each_inst():
            for transform in instance.cell_inst.each_trans():
                x, y = transform.disp.x, transform.disp.y
                placed.append(db.Box(x - x % grid, y - y % grid, x - x % grid + width, y - y % grid + height))
        piece_index = piece.cell_index()
        layout.delete_cell_rec(holder.cell_index())
        if layout.is_valid_cell_index(piece_index):
            layout.delete_cell(piece_index)
        if not placed:
            continue
        pieces += placed
        remaining = remaining - db.Region(placed).sized(space)
    return pieces


def keep(x, y, share):
    digest = hashlib.blake2b(f"{x},{y}".encode(), digest_size=4).digest()
    return int.from_bytes(digest, "big") < share * 2 ** 32


for name in [name for name in LOWER if name in args.layers]:
    number = METALS[name]
    metal = (flat(number, DRAWING) + flat(number, PIN)).merged()
    blocked = (metal.sized(space) + trans_region.sized(units(TRANS_SPACE_UM)) + near[name].sized(units(QUIET_SPACE_UM))
               + keep_out[name] + flat(number, NOFILL, False) + flat(number, SLIT, False).sized(space))
    available = region - keep_out[name]
    free = available - blocked
    pieces = place(free)

    # Tiles over the target keep a share of their pieces, picked by position.
    tile = units(TILE_UM)
    corner = available.bbox().p1
    existing, capacity, offered = {}, {}, {}

    def bin_of(box):
        center = box.center()
        return ((center.x - corner.x) // tile, (center.y - corner.y) // tile)

    for polygon in (metal & available).each():
        box = polygon.bbox()
        first, last = bin_of(db.Box(box.p1, box.p1)), bin_of(db.Box(box.p2 - db.Vector(1, 1), box.p2 - db.Vector(1, 1)))
        if first == last:
            existing[first] = existing.get(first, 0) + polygon.area()
            continue
        for column in range(first[0], last[0] + 1):
            for row in range(first[1], last[1] + 1):
                left, bottom = corner.x + column * tile, corner.y + row * tile
                part = (db.Region(polygon) & db.Box(left, bottom, left + tile, bottom + tile)).area()
                existing[(column, row)] = existing.get((column, row), 0) + part
    for polygon in available.each():
        box = polygon.bbox()
        for column in range((box.left - corner.x) // tile, (box.right - corner.x) // tile + 1):
            for row in range((box.bottom - corner.y) // tile, (box.top - corner.y) // tile + 1):
                key = (column, row)
                if key not in capacity:
                    left, bottom = corner.x + column * tile, corner.y + row * tile
                    capacity[key] = (available & db.Box(left, bottom, left + tile, bottom + tile)).area()
    for box in pieces:
        key = bin_of(box)
        offered[key] = offered.get(key, 0) + box.area()
    chosen = []
    for box in pieces:
        key = bin_of(box)
        allowed = max(0.0, TILE_TARGET * capacity.get(key, 0) - existing.get(key, 0))
        if allowed >= offered[key] or keep(box.left, box.bottom, allowed / offered[key]):
            chosen.append(box)
    thinned = sum(1 for key in offered if TILE_TARGET * capacity.get(key, 0) - existing.get(key, 0) < offered[key])

    # Pieces stepped from the origins of two free areas that lie closer than
    # the spacing can face each other across the gap. Both are dropped.
    pieces = db.Region(chosen)
    pieces.merged_semantics = False
    close = pieces.space_check(space, False, db.Metrics.Euclidian, None, None, None, False,
                               db.Region.NoOppositeFilter, db.Region.NoRectFilter, False).polygons(1)
    dropped = pieces.interacting(close)
    pieces = pieces.not_interacting(close)

    # RULES BY CONSTRUCTION
    # The filler rules are checked here on what is kept, so that a slip in
    # the placement stops the step rather than the sign-off.
    widths = [min(box.width(), box.height()) for box in (polygon.bbox() for polygon in pieces.each())]
    if widths and min(widths) < units(1.0):
        fail(f"{name} fill piece narrower than 1 um")
    merged = pieces.merged()
    if merged.count() != pieces.count() or not merged.with_bbox_max(units(5.0) + 1, None, False).is_empty():
        fail(f"{name} fill pieces touch or exceed 5 um ({pieces.count()} pieces, {merged.count()} merged)")
    if any(box.left % grid or box.bottom % grid or box.right % grid or box.top % grid
           for box in (polygon.bbox() for polygon in pieces.each())):
        fail(f"{name} fill piece off the {GRID_UM} um grid")
    if not merged.space_check(space).is_empty():
        fail(f"{name} fill pieces closer than {SPACE_UM} um")
    if not metal.separation_check(merged, space).is_empty() or not (merged & metal).is_empty():
        fail(f"{name} fill closer than {SPACE_UM} um to {name}")
    if not trans_region.separation_check(merged, units(TRANS_SPACE_UM)).is_empty() or not (merged & trans_region).is_empty():
        fail(f"{name} fill closer than {TRANS_SPACE_UM} um to TRANS")
    if not near[name].separation_check(merged, units(1.0)).is_empty() or not (merged & near[name]).is_empty():
        fail(f"{name} fill closer than 1.0 um to a clock net or Gray pointer bit")
    if not (merged - available).is_empty():
        fail(f"{name} fill outside its region")
    added[name] = pieces
    print(f"{name:7s} free {free.area() * dbu * dbu:12.1f} um2, {pieces.count()} pieces, {thinned} tiles thinned, "
          f"{dropped.count()} dropped at spacing {seconds()}")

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
    clearance = units(ACTIV_CLEARANCE_UM)
    cells = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in device_cells:
            cells.insert(instance.bbox())
    own = db.Region()
    for number, purpose in FRONT_END:
        own.insert(top.shapes(layout.layer(number, purpose)))
    nofill = db.Region(top.shapes(layout.layer(*ACTIV_NOFILL)))
    free = region - (cells + own).sized(clearance) - nofill
    print(f"activ region {free.area() * dbu * dbu:.1f} um2 outside {cells.count()} cells {seconds()}")

    size, pitch = units(ACTIV_SIZE_UM), units(ACTIV_PITCH_UM)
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
print(f"wrote {args.output} in {seconds()}")
