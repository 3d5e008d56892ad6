import argparse
import os
import re
import sys

import klayout.db as db

# The outline of a GDS is the DIEAREA of its DEF where one is given, else the
# boundary (189/4) drawn in its top cell. With both, they must agree.
BOUNDARY = (189, 4)
LAYER_NAMES = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (8, 0): "Metal1", (10, 0): "Metal2", (14, 0): "pSD",
    (19, 0): "Via1", (29, 0): "Via2", (30, 0): "Metal3", (31, 0): "NWell", (49, 0): "Via3", (50, 0): "Metal4",
    (66, 0): "Via4", (67, 0): "Metal5", (125, 0): "TopVia1", (126, 0): "TopMetal1", (133, 0): "TopVia2",
    (134, 0): "TopMetal2", (189, 4): "prBoundary",
}

parser = argparse.ArgumentParser()
parser.add_argument("--gds", action="append", default=[], help="layout to check, GDS[:DEF] to take the outline from DEF")
parser.add_argument("--lef", action="append", default=[], help="abstract whose shapes must lie inside each macro's SIZE")
args = parser.parse_args()
if not args.gds and not args.lef:
    parser.error("nothing to check")

failures = 0


def judge(ok, item, text):
    global failures
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")


def name_of(info):
    key = (info.layer, info.datatype)
    return f"{info.layer}/{info.datatype}" + (f" ({LAYER_NAMES[key]})" if key in LAYER_NAMES else "")


def overreach(box, outline):
    """How far a box reaches past each edge of the outline, in um, worst first."""
    sides = {
        "west": outline.left - box.left, "east": box.right - outline.right,
        "south": outline.bottom - box.bottom, "north": box.top - outline.top,
    }
    return sorted(((value, side) for side, value in sides.items() if value > 0), reverse=True)


# DEF DIEAREA
def def_outline(path):
    if not os.path.isfile(path):
        return None, f"missing DEF {path}"
    units = None
    with open(path) as lines:
        for line in lines:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if found:
                units = int(found.group(1))
            if re.match(r"\s*DIEAREA\b", line):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None:
                    return None, f"{path}: DIEAREA before UNITS"
                if len(points) == 4:
                    xs, ys = sorted({x for x, _ in points}), sorted({y for _, y in points})
                    if len(xs) == 2 and len(ys) == 2:
                        points = [(xs[0], ys[0]), (xs[1], ys[1])]
                if len(points) != 2:
                    return None, f"{path}: DIEAREA of {len(points)} points is not a rectangle, which this check does not handle"
                (x1, y1), (x2, y2) = points
                return db.DBox(x1 / units, y1 / units, x2 / units, y2 / units), None
    return None, f"{path} has no DIEAREA"


# GDS
def check_gds(spec):
    path, _, def_path = spec.partition(":")
    if not os.path.isfile(path):
        judge(False, "input", f"missing GDS {path}")
        return
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        judge(False, "input", f"{path} cannot be read: {error}")
        return
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        judge(False, "input", f"{path} has {len(tops)} top cells")
        return
    top = layout.cell(tops[0])

    drawn = None
    boundary_layer = layout.find_layer(*BOUNDARY)
    if boundary_layer is not None:
        shapes = [shape for shape in top.shapes(boundary_layer).each() if shape.is_box() or shape.is_polygon()]
        if len(shapes) == 1 and shapes[0].is_box():
            drawn = shapes[0].dbox
        elif shapes:
            judge(False, "outline", f"{path}: {len(shapes)} boundary shapes in {top.name}, expected one box")
            return
    if def_path:
        outline, error = def_outline(def_path)
        if outline is None:
            judge(False, "outline", error)
            return
        source = f"DIEAREA of {def_path}"
        if drawn is not None:
            judge(drawn == outline, "outline", f"{top.name}: boundary {drawn} in the GDS, DIEAREA {outline}")
    elif drawn is not None:
        outline, source = drawn, f"boundary {BOUNDARY[0]}/{BOUNDARY[1]} of {top.name}"
    else:
        judge(False, "outline", f"{path}: no DEF given and no boundary drawn in {top.name}")
        return
    print(f"{path} {top.name}: outline {outline.left:.3f} {outline.bottom:.3f} {outline.right:.3f} {outline.top:.3f} um, "
          f"from the {source}")

    # Only shapes that reach into a band around the outline are fetched, which
    # keeps a full top quick. A shape is past the outline if any part of it
    # lies outside, so each candidate is cut by the outline.
    extent = top.dbbox()
    margin = max(extent.width(), extent.height(), outline.width(), outline.height()) + 1.0
    far = outline.enlarged(margin, margin)
    bands = [
        db.DBox(far.left, far.bottom, outline.left, far.top), db.DBox(outline.right, far.bottom, far.right, far.top),
        db.DBox(far.left, far.bottom, far.right, outline.bottom), db.DBox(far.left, outline.top, far.right, far.top),
    ]
    inside = db.Region(outline.to_itype(layout.dbu))
    layers_past = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        candidates = db.Region()
        for band in bands:
            candidates.insert(top.begin_shapes_rec_overlapping(index, band))
        past = candidates - inside
        if past.is_empty():
            continue
        layers_past += 1
        box = past.bbox().to_dtype(layout.dbu)
        worst = overreach(box, outline)
        where = ", ".join(f"{value:.3f} um past the {side} edge" for value, side in worst)
        print(f"past {name_of(info)}: {past.count()} shapes, up to {where}, "
              f"within ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
    judge(layers_past == 0, "gds", f"{top.name}: {layers_past} layers with shapes past the outline")


# LEF
# Statements end with a semicolon, except the block lines PIN, PORT, OBS and
# END, which the walk below follows.
def lef_macros(path):
    with open(path) as text:
        tokens = re.sub(r"#[^\n]*", "", text.read()).replace(";", " ; ").split()
    macros, unparsed = [], []
    macro, pin, block = None, None, None
    layer = None
    position = 0

    def statement():
        nonlocal position
        words = []
        while position < len(tokens) and tokens[position] != ";":
            words.append(tokens[position])
            position += 1
        position += 1
        return words

    while position < len(tokens):
        token = tokens[position]
        if macro is None:
            if token == "PROPERTYDEFINITIONS":
                while position < len(tokens) and tokens[position:position + 2] != ["END", "PROPERTYDEFINITIONS"]:
                    position += 1
                position += 2
            elif token == "MACRO":
                macro = {"name": tokens[position + 1], "size": None, "origin": (0.0, 0.0), "shapes": []}
                macros.append(macro)
                position += 2
            else:
                position += 1
            continue
        if token == "END":
            if block:
                block = None
                position += 1
            elif pin:
                pin = None
                position += 2
            else:
                macro = None
                position += 2
        elif token == "PIN" and not block:
            pin = tokens[position + 1]
            position += 2
        elif token in ("PORT", "OBS"):
            block = token
            layer = None
            position += 1
        else:
            words = statement()
            if block:
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    values = [float(word) for word in words[1:] if word != "MASK"]
                    if words[1] == "MASK":
                        values = values[1:]
                    xs, ys = values[0::2], values[1::2]
                    owner = "OBS" if block == "OBS" else f"PIN {pin}"
                    macro["shapes"].append((owner, layer, db.DBox(min(xs), min(ys), max(xs), max(ys))))
                elif words[0] not in ("WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING", "EXCEPTPGNET"):
                    unparsed.append(" ".join(words[:4]))
            elif not pin and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif not pin and words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
    return macros, unparsed


def check_lef(path):
    if not os.path.isfile(path):
        judge(False, "input", f"missing LEF {path}")
        return
    macros, unparsed = lef_macros(path)
    if unparsed:
        judge(False, "lef", f"{path}: {len(unparsed)} shape statements not understood, first: {unparsed[0]}")
        return
    if not macros:
        judge(False, "lef", f"{path} has no MACRO")
        return
    for macro in macros:
        if macro["size"] is None:
            judge(False, "lef", f"{macro['name']} in {path} has no SIZE")
            continue
        width, height = macro["size"]
        left, bottom = -macro["origin"][0], -macro["origin"][1]
        outline = db.DBox(left, bottom, left + width, bottom + height)
        past = []
        for owner, layer, box in macro["shapes"]:
            worst = overreach(box, outline)
            if worst and worst[0][0] > 1e-6:
                past.append((worst[0], owner, layer, box))
        for (value, side), owner, layer, box in sorted(past, key=lambda item: item[0], reverse=True)[:10]:
            print(f"past {macro['name']} {owner} {layer}: ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), "
                  f"{value:.3f} um past the {side} edge")
        judge(not past, "lef", f"{macro['name']}: {len(past)} of {len(macro['shapes'])} pin and obstruction shapes past "
              f"SIZE {width:g} x {height:g} um")


for spec in args.gds:
    check_gds(spec)
for path in args.lef:
    check_lef(path)
print(f"OUTLINE CHECK {'FAILED: ' + str(failures) if failures else 'PASSED'}")
sys.exit(1 if failures else 0)
