import argparse
import json
import math
import os
import sys
import time

import klayout.db as db

# LAYERS
# Each layer as the kit's density deck forms it: drawn (with Activ's mask
# datatype 20), filler (datatype 22) and slit (datatype 24), with the names
# of its global and window limits in the kit's rule values.
LAYERS = {
    "Activ": (1, [0, 20], None, ("AFil_g", "AFil_g1"), ("AFil_g2", "AFil_g3"), "AFil_g_w"),
    "GatPoly": (5, [0], None, ("GFil_g", None), None, "MFil_h_w"),
    "Metal1": (8, [0], 24, ("M1_j", "M1_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    "Metal2": (10, [0], 24, ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    "Metal3": (30, [0], 24, ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    "Metal4": (50, [0], 24, ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    "Metal5": (67, [0], 24, ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    "TopMetal1": (126, [0], 24, ("TM1_c", "TM1_d"), None, "MFil_h_w"),
    "TopMetal2": (134, [0], 24, ("TM2_c", "TM2_d"), None, "MFil_h_w"),
}
# GatPoly and the top metals have no window rule, and are shown on the metal
# windows.
FILLER = 22
OUTLINE = (189, 4)

# The deck takes its area from prBoundary, else from EdgeSeal, else from the
# top cell's extent.
AREA_SOURCES = [((189, 0), "prBoundary 189/0"), ((39, 4), "EdgeSeal 39/4")]

KIT_KLAYOUT = "ihp-sg13g2/libs.tech/klayout"
KIT_RULES = ["tech/drc/rule_decks/sg13g2_tech_default.json", "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"]

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--json", help="write every window's figure to this file")
parser.add_argument("--drawn-only", action="store_true", help="leave out the filler (datatype 22)")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--layers", nargs="+", choices=list(LAYERS), default=list(LAYERS),
                    help="layers to report, every layer by default")
args = parser.parse_args()
started = time.time()


def fail(text):
    print(f"ERROR {text}")
    sys.exit(1)


# KIT RULE VALUES
# The process values override the defaults, as in the deck.
kit = os.environ.get("PDK_ROOT")
if not kit:
    fail("PDK_ROOT is not set, so the kit's density limits cannot be read")
rules = {}
for name in KIT_RULES:
    path = os.path.join(kit, KIT_KLAYOUT, name)
    try:
        with open(path) as text:
            rules.update(json.load(text)["drc_rules"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the kit's rule values from {path}: {error}")


def rule(key):
    if key is None:
        return None
    if key not in rules:
        fail(f"the kit's rule values have no {key}")
    return float(rules[key])


# INPUT
if not os.path.isfile(args.gds):
    fail(f"missing GDS {args.gds}")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds} cannot be read: {error}")
if not layout.has_cell(args.top):
    fail(f"{args.gds} has no cell {args.top}")
top = layout.cell(args.top)
dbu = layout.dbu
if top.bbox().empty():
    fail(f"{args.top} draws nothing, so it has no extent")


def recursive(number, purpose, store):
    index = layout.find_layer(number, purpose)
    if index is None:
        return None
    region = db.Region(top.begin_shapes_rec(index), store)
    return None if region.is_empty() else region


# OUTLINE AND AREA
outline_index = layout.find_layer(*OUTLINE)
outline_shapes = [] if outline_index is None else list(top.shapes(outline_index).each())
if not outline_shapes:
    fail(f"{args.top} has no outline ({OUTLINE[0]}/{OUTLINE[1]})")
if len(outline_shapes) > 1 or not outline_shapes[0].is_box():
    fail(f"{args.top} has {len(outline_shapes)} outline shapes, expected one box")
outline = outline_shapes[0].box

boundary_store = db.DeepShapeStore()
chip, source = db.Region(top.bbox()), "the extent"
for (number, purpose), name in AREA_SOURCES:
    drawn = recursive(number, purpose, boundary_store)
    if drawn is not None:
        chip, source = drawn, name
        break
chip_box, chip_area = chip.bbox(), chip.area()

# The deck's area must be the outline, or the deck would divide by another
# area and place its windows on another box than the block's.
if chip_box != outline or chip_area != outline.area():
    fail(f"the deck's density area, from {source}, is {chip_box.to_dtype(dbu)} with {chip_area * dbu * dbu:.3f} um2, "
         f"but the outline of {args.top} is {outline.to_dtype(dbu)}")
chip_dbox = chip_box.to_dtype(dbu)


# WINDOW PLACEMENT
# The deck's grid of windows at half their size, plus a top row, a right
# column and a corner pair that end on the outline's edges, in the deck's own
# arithmetic. Only windows inside the outline are judged, once each.
def windows_of(size):
    step = 0.5 * size
    width, height = chip_dbox.width(), chip_dbox.height()
    base_x = chip_dbox.left + ((size - step) / 2 if width >= size else 0)
    base_y = chip_dbox.bottom + ((size - step) / 2 if height >= size else 0)
    count_x = max(1 + math.floor((width - size) / step), 1)
    count_y = max(1 + math.floor((height - size) / step), 1)
    groups = [(base_x, base_y, count_x, count_y)]

    top_row = height > size + (count_y - 1) * step
    right_column = width > size + (count_x - 1) * step
    top_y = base_y + max(height - size, 0)
    right_x = base_x + max(width - size, 0)
    if top_row:
        groups.append((base_x, top_y, max(2, count_x), 1))
    if right_column:
        groups.append((right_x, base_y, 1, max(2, count_y)))
    if (top_row and width > size) or (right_column and height > size):
        groups.append((right_x, top_y, 1, 2))

    border = round((size - step) / 2 / dbu)
    found = []
    for origin_x, origin_y, columns, rows in groups:
        for column in range(columns):
            for row in range(rows):
                tile = db.DBox(origin_x + column * step, origin_y + row * step,
                               origin_x + (column + 1) * step, origin_y + (row + 1) * step)
                window = tile.to_itype(dbu).enlarged(border, border)
                if window.inside(chip_box) and window not in found:
                    found.append(window)
    return found


def quarters(window):
    center = window.center()
    return [db.Box(window.left, window.bottom, center.x, center.y), db.Box(center.x, window.bottom, window.right, center.y),
            db.Box(window.left, center.y, center.x, window.top), db.Box(center.x, center.y, window.right, window.top)]


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.by_tile = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.by_tile[(tile.left, tile.bottom, tile.right, tile.top)] = value


# Each window is the sum of its four quarters. Quarters on one grid are
# measured in one tiled pass, where every tile cuts the merged layer with an
# exact boolean, as the deck's window report does.
def quarter_areas(merged, windows):
    grids = {}
    for window in windows:
        for quarter in quarters(window):
            key = (quarter.left % quarter.width(), quarter.bottom % quarter.height(), quarter.width(), quarter.height())
            grids.setdefault(key, set()).add((quarter.left, quarter.bottom, quarter.right, quarter.top))
    areas = {}
    for (_, _, width, height), boxes in grids.items():
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        tiles = db.TilingProcessor()
        tiles.dbu = dbu
        tiles.scale_to_dbu = False
        tiles.threads = args.threads
        tiles.tile_size(width * dbu, height * dbu)
        tiles.tile_origin(left * dbu, bottom * dbu)
        tiles.tiles((max(box[2] for box in boxes) - left) // width, (max(box[3] for box in boxes) - bottom) // height)
        tiles.input("layer", merged)
        receiver = Areas()
        tiles.output("areas", receiver)
        tiles.queue("_output(areas, (layer & _tile).area)")
        tiles.execute("density windows")
        for box in boxes:
            if box not in receiver.by_tile:
                fail(f"the tiled pass left the window quarter {db.Box(*box).to_dtype(dbu)} without a figure")
            areas[box] = receiver.by_tile[box]
    return areas


# LAYER FIGURES
def percent(value):
    return None if value is None else round(100 * value, 6)


def at(window):
    corner = window.to_dtype(dbu)
    return f"({corner.left:.2f},{corner.bottom:.2f})"


mode = "drawn shapes only, filler left out" if args.drawn_only else "drawn shapes and filler"
print(f"gds {args.gds} top {args.top} ({mode})")
print(f"area {chip_area * dbu * dbu:.3f} um2 from {source}, outline ({chip_dbox.left:.3f},{chip_dbox.bottom:.3f}) "
      f"({chip_dbox.right:.3f},{chip_dbox.top:.3f})")
report = {
    "gds": args.gds, "top": args.top, "drawn_only": args.drawn_only, "area_source": source,
    "area_um2": chip_area * dbu * dbu,
    "outline_um": [chip_dbox.left, chip_dbox.bottom, chip_dbox.right, chip_dbox.top], "layers": {},
}
placements = {}
for name in args.layers:
    number, drawn_types, slit_type, global_keys, window_keys, size_key = LAYERS[name]
    store = db.DeepShapeStore()
    store.threads = args.threads
    purposes = drawn_types + ([] if args.drawn_only else [FILLER])
    parts = [part for part in (recursive(number, purpose, store) for purpose in purposes) if part is not None]
    if not parts:
        listed = ", ".join(f"{number}/{purpose}" for purpose in purposes)
        fail(f"no shape on {name} ({listed}) in {args.top}")
    layer = parts[0]
    for part in parts[1:]:
        layer += part
    slit = None if slit_type is None else recursive(number, slit_type, store)
    if slit is not None:
        layer -= slit
    # The global figure is the hierarchical area, as the deck takes it. Where
    # shapes of different cells overlap it can exceed the flat area by a few
    # hundred um2 on a full top, while the windows are cut flat.
    merged = layer.merged()
    area = merged.area()
    if area <= 0:
        fail(f"{name} has no area left in {args.top} once its slits are taken out")

    size = rule(size_key)
    if size not in placements:
        placements[size] = windows_of(size)
        if not placements[size]:
            print(f"note no {size:g} um window lies inside the outline, so the deck judges no window")
    windows = placements[size]
    quarter_area = quarter_areas(merged, windows) if windows else {}
    figures = []
    for window in windows:
        covered = sum(quarter_area[(box.left, box.bottom, box.right, box.top)] for box in quarters(window))
        figures.append((covered / window.area(), window))

    line = f"density {name} global {100 * area / chip_area:.2f}%"
    if figures:
        low, high = min(figures, key=lambda item: item[0]), max(figures, key=lambda item: item[0])
        line += f" window min {100 * low[0]:.2f}% at {at(low[1])} max {100 * high[0]:.2f}% at {at(high[1])}"
    else:
        line += " window none"
    print(f"{line} windows {len(figures)}")

    lower, upper = (rule(key) for key in global_keys)
    window_lower, window_upper = (rule(key) for key in window_keys) if window_keys else (None, None)
    report["layers"][name] = {
        "area_um2": area * dbu * dbu, "global_percent": percent(area / chip_area),
        "global_limits_percent": [percent(lower), percent(upper)],
        "window_um": size, "window_limits_percent": [percent(window_lower), percent(window_upper)] if window_keys else None,
        "windows": [{"x": window.left * dbu, "y": window.bottom * dbu, "percent": percent(value)} for value, window in figures],
    }

elapsed = time.time() - started
report["seconds"] = round(elapsed, 1)
report["threads"] = args.threads
if args.json:
    with open(args.json, "w") as output:
        json.dump(report, output, indent=1)
print(f"time {elapsed:.1f} s, threads {args.threads}")
