import argparse
import ast
import collections
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# LAYER SETS
# The base set is the base-layer compare's own table, read from its source
# so that the two never drift apart. The held set is every layer above
# Metal3 that a metal ECO on Metal1 to Metal3 keeps. Both are compared in
# every datatype that either file draws on their layer numbers, which the
# kit's layer properties give.
BASE_SOURCE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "base_layers.py")
HELD_NAMES = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
SHOWN = 5

parser = argparse.ArgumentParser()
parser.add_argument("old", help="GDS of the earlier release")
parser.add_argument("new", help="GDS of the later release")
parser.add_argument("--top", required=True, help="top cell, the same in both files")
parser.add_argument("--layers", default="base,held", help="comma-separated sets: base, held")
parser.add_argument("--lyp", help="the kit's KLayout layer properties (sg13g2.lyp)")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
if not args.lyp:
    args.lyp = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
started = time.time()


def fail(text):
    print(f"FAIL gds-compare: {args.top}: {text}, {time.time() - started:.0f} s")
    sys.exit(1)


def microns(box, dbu):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"


# LAYER MAP
def read_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {path}: {error}")
    names, numbers = {}, collections.defaultdict(set)
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = (int(value) for value in source.split("@")[0].split("/"))
        names[(layer, datatype)] = name
        numbers[name.split(".")[0]].add(layer)
    return names, numbers


def base_table(path):
    try:
        tree = ast.parse(open(path).read())
    except (OSError, SyntaxError) as error:
        fail(f"cannot read the base-layer table from {path}: {error}")
    for statement in tree.body:
        if isinstance(statement, ast.Assign) and any(getattr(target, "id", None) == "BASE_LAYERS"
                                                     for target in statement.targets):
            return ast.literal_eval(statement.value)
    fail(f"{path} has no BASE_LAYERS table")


names, numbers = read_map(args.lyp)
sets = {}
for set_name in args.layers.split(","):
    if set_name == "base":
        layers = set()
        for name, layer, datatype in base_table(BASE_SOURCE):
            if names.get((layer, datatype)) not in (name, f"{name}.drawing"):
                fail(f"the base-layer table gives {name} as {layer}/{datatype}, the layer map "
                     f"{names.get((layer, datatype), 'nothing')}")
            layers.add(layer)
        sets["base"] = layers
    elif set_name == "held":
        layers = set()
        for name in HELD_NAMES:
            if len(numbers.get(name, ())) != 1:
                fail(f"the layer map gives {name} the numbers {sorted(numbers.get(name, ())) or 'none'}")
            layers |= numbers[name]
        sets["held"] = layers
    else:
        parser.error(f"unknown layer set {set_name}")
layer_set = {layer: set_name for set_name, layers in sets.items() for layer in layers}


def layer_name(layer, datatype):
    if (layer, datatype) in names:
        return names[(layer, datatype)]
    base = [name.split(".")[0] for (number, _), name in names.items() if number == layer]
    return f"{base[0] if base else 'unnamed'}.{datatype}"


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


def drawn(layout):
    top = layout.cell(args.top)
    found = {}
    for index in layout.layer_indexes():
        if not top.bbox(index).empty():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = index
    return found


layouts = [read_layout(args.old), read_layout(args.new)]
if layouts[0].dbu != layouts[1].dbu:
    fail(f"{args.old} and {args.new} have different database units")
dbu = layouts[0].dbu
present = [drawn(layout) for layout in layouts]
pairs = sorted(pair for pair in set(present[0]) | set(present[1]) if pair[0] in layer_set)
others = sorted(pair for pair in set(present[0]) | set(present[1]) if pair[0] not in layer_set)
for set_name, layers in sets.items():
    if not any(pair[0] in layers for pair in present[0]):
        fail(f"{args.old} draws nothing on the {set_name} layers")
read_time = time.time() - started


# DIGEST
# A hash tree a layer, as in the base-layer compare: each cell that draws the
# layer, itself or below, hashes its own shapes, merged and sorted, with its
# texts and the hashes and placements of such cells under it. Equal digests
# mean equal shapes, and a layer without texts gets the same digest as
# there. The same shapes in another cell arrangement give another digest.
def digests(layout, wanted):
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

    values = {}
    for pair in wanted:
        number = layout.find_layer(*pair)
        hashes = {}
        for index in order if number is not None else []:
            shapes = layout.cell(index).shapes(number)
            lines = []
            if not shapes.is_empty():
                lines = sorted(str(polygon).replace(" props={}", "") for polygon in db.Region(shapes).merged().each())
                lines += sorted(f"text {shape.text}" for shape in shapes.each(db.Shapes.STexts))
            lines += sorted(f"{hashes[child]} {text}" for child, text in placements[index] if child in hashes)
            if lines:
                hashes[index] = hashlib.sha256("\n".join(lines).encode()).hexdigest()
        values[pair] = hashes.get(top.cell_index(), hashlib.sha256(b"").hexdigest())
    return values


def set_digest(values, wanted):
    lines = "".join(f"{layer_name(*pair)} {pair[0]}/{pair[1]} {values[pair]}\n" for pair in wanted)
    return hashlib.sha256(lines.encode()).hexdigest()


old_digests, new_digests = digests(layouts[0], pairs), digests(layouts[1], pairs)
digest_time = time.time() - started - read_time

# DIFFERENCES
# Every layer is compared, whatever its digests, by an exclusive or of the
# two hierarchies. The deep mode gives the flat result but works cell by
# cell, so the lanes are not flattened. Texts are compared flat, by string
# and position.
store = db.DeepShapeStore()
store.threads = args.threads


def deep(layout, pair):
    number = layout.find_layer(*pair)
    if number is None:
        return db.Region()
    return db.Region(layout.cell(args.top).begin_shapes_rec(number), store)


def flat_texts(layout, pair):
    number = layout.find_layer(*pair)
    found = collections.Counter()
    if number is None or not any(next(layout.cell(index).shapes(number).each(db.Shapes.STexts), None)
                                 for index in layout.each_cell_bottom_up()):
        return found
    iterator = layout.cell(args.top).begin_shapes_rec(number)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def first_boxes(region):
    found = sorted((polygon.bbox() for polygon in region.each()), key=lambda box: (box.bottom, box.left))
    return " ".join(microns(box, dbu) for box in found[:SHOWN])


print(f"{args.old} against {args.new}, top {args.top}, sets {', '.join(sets)}, {args.threads} threads")
print(f"{'layer':20} {'number':>7} {'set':>5} {'old shapes':>11} {'new shapes':>11} {'texts':>7} "
      f"{'digest':>7} {'differences':>11}")
# Every layer goes into the store before the first operation. The store
# maps the two hierarchies onto each other once they are both in it, and a
# layer that brings in new cells (the via cells, say) would make it map them
# again, at some 15 s each time on the top.
regions = {pair: (deep(layouts[0], pair), deep(layouts[1], pair)) for pair in pairs}
failures = []
for pair in pairs:
    old, new = regions[pair]
    difference = old ^ new
    old_texts, new_texts = flat_texts(layouts[0], pair), flat_texts(layouts[1], pair)
    moved_texts = (old_texts - new_texts) + (new_texts - old_texts)
    count = difference.count() + sum(moved_texts.values())
    digest = "equal" if old_digests[pair] == new_digests[pair] else "differ"
    name = layer_name(*pair)
    print(f"{name:20} {pair[0]:>3}/{pair[1]:<3} {layer_set[pair[0]]:>5} {old.count():11d} {new.count():11d} "
          f"{sum(new_texts.values()):7d} {digest:>7} {count:11d}")
    if count == 0:
        continue
    where = []
    if not difference.is_empty():
        flat = db.Region()
        flat.insert(difference)
        flat.merge()
        where.append(f"{flat.count()} polygons, {flat.area() * dbu ** 2:.3f} um2, first {first_boxes(flat)}")
    for (string, x, y), _ in sorted(moved_texts.items(), key=lambda item: (item[0][2], item[0][1]))[:SHOWN]:
        side = "only in the old" if old_texts[(string, x, y)] > new_texts[(string, x, y)] else "only in the new"
        where.append(f"text '{string}' at ({x * dbu:.3f} {y * dbu:.3f}) {side}")
    print(f"  {'; '.join(where)}")
    failures.append(f"{name} {pair[0]}/{pair[1]}: {where[0]}")

for pair in pairs:
    change = "" if old_digests[pair] == new_digests[pair] else f" (old {old_digests[pair]})"
    print(f"layer {layer_name(*pair)} {pair[0]}/{pair[1]} {new_digests[pair]}{change}")
print("not compared: " + (", ".join(f"{layer_name(*pair)} {pair[0]}/{pair[1]}" for pair in others) or "none"))

# RESULT
elapsed = time.time() - started
for set_name, layers in sets.items():
    wanted = [pair for pair in pairs if pair[0] in layers]
    print(f"{set_name}-layer digest {args.top} {set_digest(old_digests, wanted)} {args.old}")
    print(f"{set_name}-layer digest {args.top} {set_digest(new_digests, wanted)} {args.new}")
print(f"time: read {read_time:.0f} s, digests {digest_time:.0f} s, compare {elapsed - read_time - digest_time:.0f} s")
if failures:
    fail(f"{len(failures)} of {len(pairs)} layers differ: {'; '.join(failures)}")
print(f"PASS gds-compare: {args.top}: no difference on {len(pairs)} layers ({', '.join(sets)}), {elapsed:.0f} s")
