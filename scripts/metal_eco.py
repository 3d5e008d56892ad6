#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

HELD = ("Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
TAP_LAYERS = ("Metal2", "Metal3")
MIN_AREA = {}


def fail(message):
    print(f"FAIL metal-eco: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# TECHNOLOGY AND CELLS
def read_tech(path):
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and len(words) == 3 and layer not in widths:
            widths[layer] = round(float(words[1].rstrip(";")) * 1000)
        elif words[0] == "AREA" and layer and len(words) == 3:
            MIN_AREA[layer] = float(words[1].rstrip(";")) * 1e6
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0].lower() == "via" and len(words) >= 2 and words[1] != "DEFAULT":
            via = words[1]
            vias[via] = []
            layer = None
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1]
        elif via is not None and words[0] == "RECT":
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
            vias[via].append((via_layer, x1, y1, x2, y2))
        elif via is not None and words[0] == "END" and words[1] == via:
            via = None
    return widths, vias


def read_cells(path, masters):
    pins = defaultdict(dict)
    sizes = {}
    macro = pin = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1] if words[1] in masters else None
            pin = None
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            pin = words[1]
            pins[macro][pin] = []
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
            pins[macro][pin].append((layer, x1, y1, x2, y2))
        elif words[0] == "POLYGON" and pin:
            fail(f"{macro}/{pin} has a polygon, which the pin test does not read")
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
    return pins, sizes


def place_rect(rect, location, orient, size):
    layer, x1, y1, x2, y2 = rect
    x, y = location
    width, height = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        fail(f"orientation {orient} is not read")
    return (layer, box[0] + x, box[1] + y, box[2] + x, box[3] + y)


# DEF
class Def:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.section = {}
        for number, line in enumerate(self.lines):
            match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS) (\d+) ;", line)
            if match:
                self.section[match.group(1)] = number
            match = re.match(r"^END (COMPONENTS|NETS|SPECIALNETS|PINS)", line)
            if match:
                self.section["END " + match.group(1)] = number
        for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
            if name not in self.section or "END " + name not in self.section:
                fail(f"{path} has no {name} section")
        self.nets = {}
        self.order = []
        entry = []
        for line in self.lines[self.section["NETS"] + 1:self.section["END NETS"]]:
            entry.append(line)
            if line.rstrip().endswith(";"):
                name = entry[0].split()[1]
                self.nets[plain(name)] = entry
                self.order.append(plain(name))
                entry = []
        if entry:
            fail(f"{path}: a net entry in NETS is not closed")
        self.components = {}
        for line in self.lines[self.section["COMPONENTS"] + 1:self.section["END COMPONENTS"]]:
            match = re.match(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                self.components[plain(match.group(1))] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5), match.group(1))


def net_parts(entry):
    """Splits a net entry into its name, connections, header options and routing statements."""
    text = " ".join(line.strip() for line in entry).rstrip(";").strip()
    if " + ROUTED " in text:
        head, routing = text.split(" + ROUTED ", 1)
    else:
        head, routing = text, ""
    statements = [statement.strip() for statement in routing.split(" NEW ")] if routing else []
    name = head.split()[1]
    connections = re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0])
    options = " + ".join(head.split(" + ")[1:])
    return name, connections, options, statements


def statement_rects(statement, widths, vias):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    words = words[1:]
    if words and words[0] == "TAPER":
        words = words[1:]
    if words and words[0] in ("MASK", "TAPERRULE", "STYLE"):
        fail(f"statement option {words[0]} is not read: {statement}")
    points = []
    rects = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            points.append((x, y, extension))
            index = end + 1
        elif word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            x, y = points[-1][:2]
            rects.append((layer, x + values[0], y + values[1], x + values[2], y + values[3]))
            index += 7
        elif word in vias:
            x, y = points[-1][:2]
            for via_layer, x1, y1, x2, y2 in vias[word]:
                rects.append((via_layer, x + x1, y + y1, x + x2, y + y2))
            index += 1
        else:
            fail(f"statement word {word} is not read: {statement}")
    half = widths[layer] // 2
    for start, end in zip(points, points[1:]):
        x1, y1 = min(start[0], end[0]), min(start[1], end[1])
        x2, y2 = max(start[0], end[0]), max(start[1], end[1])
        first = half if start[2] is None else start[2]
        last = half if end[2] is None else end[2]
        if start[1] == end[1]:
            low, high = (first, last) if start[0] <= end[0] else (last, first)
            rects.append((layer, x1 - low, y1 - half, x2 + high, y2 + half))
        elif start[0] == end[0]:
            low, high = (first, last) if start[1] <= end[1] else (last, first)
            rects.append((layer, x1 - half, y1 - low, x2 + half, y2 + high))
        else:
            fail(f"diagonal segment: {statement}")
    return rects


def touch(a, b):
    if a[0] != b[0]:
        return False
    overlap_x = min(a[3], b[3]) - max(a[1], b[1])
    overlap_y = min(a[4], b[4]) - max(a[2], b[2])
    return overlap_x >= 0 and overlap_y >= 0 and (overlap_x > 0 or overlap_y > 0)


def connected(indices, rects_of):
    indices = list(indices)
    if not indices:
        return []
    groups = []
    remaining = set(indices)
    while remaining:
        seed = remaining.pop()
        group = {seed}
        stack = [seed]
        while stack:
            current = stack.pop()
            for other in list(remaining):
                if any(touch(a, b) for a in rects_of[current] for b in rects_of[other]):
                    remaining.discard(other)
                    group.add(other)
                    stack.append(other)
        groups.append(group)
    return groups


# CHANGE LIST
def read_changes(path):
    changes = []
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) not in (5, 6):
            fail(f"{path}: line not read: {line.strip()}")
        change = dict(zip(("fault", "instance", "pin", "before", "after", "tap"), fields))
        if "tap" in change:
            try:
                change["tap"] = tuple(round(float(value) * 1000) for value in change["tap"].split())
            except ValueError:
                fail(f"{path}: tap point not read: {line.strip()}")
            if len(change["tap"]) != 2:
                fail(f"{path}: tap point not read: {line.strip()}")
        changes.append(change)
    if not changes:
        fail(f"{path} lists no change")
    return changes


def pin_rects(design, cells, instance, pin):
    if instance not in design.components:
        fail(f"no instance {instance} in the DEF")
    master, location, orient, _ = design.components[instance]
    if pin not in cells[0].get(master, {}):
        fail(f"{master} has no pin {pin}")
    return [place_rect(rect, location, orient, cells[1][master]) for rect in cells[0][master][pin]]


def plan(arguments):
    design = Def(arguments.def_file)
    widths, vias = read_tech(arguments.tech_lef)
    changes = read_changes(arguments.changes)
    masters = {design.components[change["instance"]][0] for change in changes if change["instance"] in design.components}
    for change in changes:
        if change["before"] in design.nets:
            for instance, _ in net_parts(design.nets[change["before"]])[1]:
                if plain(instance) in design.components:
                    masters.add(design.components[plain(instance)][0])
    cells = read_cells(arguments.cell_lef, masters)
    output = open(arguments.out, "w")
    record = open(arguments.record, "w")

    lost = defaultdict(list)
    gained = defaultdict(list)
    for change in changes:
        pins = pin_rects(design, cells, change["instance"], change["pin"])
        if change["before"] != "-":
            if change["before"] not in design.nets:
                fail(f"no net {change['before']} in the DEF")
            _, connections, _, _ = net_parts(design.nets[change["before"]])
            if (change["instance"], change["pin"]) not in [(plain(i), p) for i, p in connections]:
                fail(f"{change['instance']}/{change['pin']} is not on {change['before']}")
            lost[change["before"]].append((change, pins))
        gained[change["after"]].append((change, pins))

    for net in sorted(set(lost) | set(gained)):
        exists = net in design.nets
        statements = []
        if exists:
            name, connections, _, statements = net_parts(design.nets[net])
        rects_of = [statement_rects(statement, widths, vias) for statement in statements]
        removed = set()
        small = []
        if net in lost:
            lost_pins = [rect for _, pins in lost[net] for rect in pins]
            moved = {(change["instance"], change["pin"]) for change, _ in lost[net]}
            kept_pins = []
            for instance, pin in connections:
                if instance == "PIN" or (plain(instance), pin) in moved:
                    continue
                if plain(instance) not in design.components or design.components[plain(instance)][0] not in cells[0]:
                    fail(f"{net}: pin {instance}/{pin} has no cell view")
                kept_pins.extend(pin_rects(design, cells, plain(instance), pin))
            terminals = {index for index, rects in enumerate(rects_of)
                         if any(rect[0] in HELD for rect in rects) or any(touch(a, b) for a in rects for b in kept_pins)}
            candidates = [index for index, rects in enumerate(rects_of) if any(touch(a, b) for a in rects for b in lost_pins)]
            # A statement of the stub goes once the rest of the net stays in
            # one piece without it.
            changed = True
            while changed:
                changed = False
                for index in list(candidates):
                    if index in removed or index in terminals:
                        continue
                    kept = [other for other in range(len(statements)) if other not in removed and other != index]
                    neighbours = [other for other in kept if any(touch(a, b) for a in rects_of[index] for b in rects_of[other])]
                    # A patch fills a notch or an area beside the wires it
                    # touches, so it goes only with all of them.
                    if " RECT " in statements[index] and neighbours:
                        continue
                    # Patches are left out of the test, since a patch joins
                    # nothing that its wires do not.
                    wires = [other for other in kept if " RECT " not in statements[other]]
                    groups = connected(wires, rects_of)
                    if len([group for group in groups if any(n in group for n in neighbours)]) <= 1:
                        removed.add(index)
                        candidates.extend(neighbours)
                        changed = True
            for index in range(len(statements)):
                if index not in removed and any(touch(a, b) for a in rects_of[index] for b in lost_pins):
                    fail(f"{net}: kept statement still touches a moved pin: {statements[index]}")
            kept = [index for index in range(len(statements)) if index not in removed]
            # A moved pin under the net's kept Metal2 can only be reached on
            # Metal1 beside it, which the router may not manage.
            for change, pins in lost[net]:
                covering = []
                for pin in pins:
                    x, y = (pin[1] + pin[3]) // 2, (pin[2] + pin[4]) // 2
                    covering.append([statements[index] for index in kept for rect in rects_of[index]
                                     if rect[0] == "Metal2" and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4]])
                if all(covering):
                    fail(f"{change['instance']}/{change['pin']} lies under kept Metal2 of {net}: {covering[0][0]}")
            # A removed wire can leave a via's pads alone on a layer, below
            # the layer's minimum area.
            small = []
            near = {index for index in kept for gone in removed
                    if any(touch(a, b) for a in rects_of[index] for b in rects_of[gone])}
            for layer in ("Metal2", "Metal3"):
                pieces = {(index, rect) for index in kept for rect in rects_of[index] if rect[0] == layer}
                seeds = {(index, rect) for index, rect in pieces if index in near}
                while seeds:
                    island = {seeds.pop()}
                    stack = list(island)
                    while stack:
                        current = stack.pop()
                        for other in pieces:
                            if other not in island and touch(current[1], other[1]):
                                island.add(other)
                                stack.append(other)
                    seeds -= island
                    boxes = {rect for _, rect in island}
                    xs = sorted({x for rect in boxes for x in (rect[1], rect[3])})
                    ys = sorted({y for rect in boxes for y in (rect[2], rect[4])})
                    area = sum((x2 - x1) * (y2 - y1) for x1, x2 in zip(xs, xs[1:]) for y1, y2 in zip(ys, ys[1:])
                               if any(r[1] <= x1 and x2 <= r[3] and r[2] <= y1 and y2 <= r[4] for r in boxes))
                    if area < MIN_AREA.get(layer, 0):
                        small.append((layer, area, boxes))
            groups = connected(kept, rects_of)
            if len(groups) > 1:
                fail(f"{net}: the kept wiring falls into {len(groups)} pieces")
        for index in sorted(removed):
            print(f"remove\t{net}\t{statements[index]}", file=record)
            for rect in rects_of[index]:
                output.write("remove {%s} %s %d %d %d %d\n" % ((design.nets[net][0].split()[1],) + rect))
        for index, rects in enumerate(rects_of):
            for rect in rects:
                output.write("shape {%s} %s %d %d %d %d\n" % ((design.nets[net][0].split()[1],) + rect))
        if net in gained:
            kind = "branch" if exists and statements else "new"
            for change, _ in gained[net]:
                escaped = design.components[change["instance"]][3]
                output.write(f"connect {{{escaped}}} {change['pin']} {kind} {{{net}}}\n")
                print(f"{kind}\t{net}\t{change['instance']}/{change['pin']}", file=record)
            if kind == "branch":
                # The branch is joined to the one kept shape on the tap layers
                # that lies nearest its new pins.
                pins = [rect for _, rects in gained[net] for rect in rects]
                points = [change["tap"] for change, _ in gained[net] if "tap" in change]
                if points:
                    pins = [(None, x, y, x, y) for x, y in points]
                best = None
                for index, rects in enumerate(rects_of):
                    # A patch has no centre line for the branch to start
                    # on, and the extraction would leave the branch apart.
                    if index in removed or " RECT " in statements[index]:
                        continue
                    for rect in rects:
                        if rect[0] not in TAP_LAYERS:
                            continue
                        distance = min(max(0, rect[1] - pin[3], pin[1] - rect[3]) + max(0, rect[2] - pin[4], pin[2] - rect[4]) for pin in pins)
                        # A via's landing pad can be shut in by its
                        # neighbours, so a wire 2 um or longer is taken
                        # unless a pad lies 20 um nearer.
                        length = max(rect[3] - rect[1], rect[4] - rect[2])
                        score = distance + (0 if length >= 2000 else 20000)
                        if best is None or (score, -length) < best[0]:
                            best = ((score, -length), rect, distance)
                if best is None:
                    fail(f"{net} gains a load but keeps no wiring on {' or '.join(TAP_LAYERS)}")
                output.write("tap {%s} %s %d %d %d %d\n" % ((design.nets[net][0].split()[1],) + best[1]))
                # Kept shapes that overlap the tap on its layer join it, so
                # that no shape of the held net covers the branch's target.
                joined = {rect for index, rects in enumerate(rects_of) if index not in removed
                          for rect in rects if rect != best[1] and touch(rect, best[1])}
                for rect in sorted(joined):
                    output.write("tap {%s} %s %d %d %d %d\n" % ((design.nets[net][0].split()[1],) + rect))
                place = "the given tap point" if points else "the new pin"
                print(f"tap\t{net}\t{best[1][0]} ({best[1][1]} {best[1][2]}) ({best[1][3]} {best[1][4]})\t{best[2] / 1000:.2f} um from {place}", file=record)
        # An island that takes the new branch grows with it.
        for layer, area, boxes in small:
            if not (net in gained and statements and best[1] in boxes):
                first = min(boxes)
                fail(f"{net}: the kept {layer} at ({first[1]} {first[2]}) is {area / 1e6:.3f} um2 alone, under the minimum area")
        print(f"net\t{net}\t{len(statements)} statements\t{len(removed)} removed", file=record)
    # USED SPARES
    # Every spare cell that the change connects, with its pins after it.
    used = {}
    for change in changes:
        match = re.match(r"^spare_(g\d+)_", change["instance"])
        if match:
            entry = used.setdefault(change["instance"], [design.components[change["instance"]][0], match.group(1), change["fault"], []])
            entry[3].append(f"{change['pin']}={change['after']}")
    with open(arguments.used, "w") as handle:
        handle.write("instance\tmaster\tgroup\tfault\tpins\n")
        for name, (master, group, fault, pins) in sorted(used.items()):
            handle.write(f"{name}\t{master}\t{group}\t{fault}\t{','.join(pins)}\n")
    print(f"metal-eco plan: {len(changes)} pin changes on {len(set(lost) | set(gained))} nets, {len(used)} spare cells used")


# SPLICE
def entry_text(name, connections, options, statements):
    lines = [f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections) + (f" + {options}" if options else "")]
    for number, statement in enumerate(statements):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + statement)
    lines[-1] += " ;"
    return lines


def statement_points(statement):
    """The centre-line points of a wire statement and the place of a via, with their layer."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    points = []
    last = None
    for index, word in enumerate(words):
        if word == "(" and index + 2 < len(words):
            x = last[0] if words[index + 1] == "*" else int(words[index + 1])
            y = last[1] if words[index + 2] == "*" else int(words[index + 2])
            last = (x, y)
            if " RECT " not in statement:
                points.append((layer, x, y))
    return points


def covered(box, rects):
    """Whether the union of rects covers the box."""
    layer, x1, y1, x2, y2 = box
    near = [rect for rect in rects if rect[0] == layer and rect[1] < x2 and x1 < rect[3] and rect[2] < y2 and y1 < rect[4]]
    xs = sorted({x1, x2} | {min(max(rect[1], x1), x2) for rect in near} | {min(max(rect[3], x1), x2) for rect in near})
    ys = sorted({y1, y2} | {min(max(rect[2], y1), y2) for rect in near} | {min(max(rect[4], y1), y2) for rect in near})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if left < right and bottom < top and not any(
                    rect[1] <= left and right <= rect[3] and rect[2] <= bottom and top <= rect[4] for rect in near):
                return False
    return True


def joint(net, kept, routed, widths, vias):
    """A wire from a point of the kept wiring to a point of the branch, inside metal that both already draw.

    The extraction joins a path to the wiring only where the path starts at
    a point already drawn, and a branch that the router ended inside a
    via's pad or beside a wire's points would otherwise stay apart. The
    joint is none where the two share a point; the branch is rooted there.
    """
    rects = [rect for statement in kept + routed for rect in statement_rects(statement, widths, vias)]
    old = {point for statement in kept for point in statement_points(statement)}
    new = {point for statement in routed for point in statement_points(statement)}
    # Points are taken in order, so that a tie between two joints of one
    # length goes the same way in every run.
    best = None
    for layer, x, y in sorted(old):
        for other_layer, u, v in sorted(new):
            if layer != other_layer or (x != u and y != v):
                continue
            if (x, y) == (u, v):
                return None, (u, v)
            half = widths[layer] // 2
            box = (layer, min(x, u) - half, min(y, v) - half, max(x, u) + half, max(y, v) + half)
            length = abs(x - u) + abs(y - v)
            if covered(box, rects) and (best is None or length < best[0]):
                best = (length, f"{layer} ( {x} {y} ) ( {u if u != x else '*'} {v if v != y else '*'} )", (u, v))
    if best is None:
        fail(f"{net}: no straight joint inside the drawn metal joins the branch to the kept wiring")
    return best[1], best[2]


def rooted(net, routed, start):
    """The branch's statements in an order in which each path starts at a point already drawn, from start."""
    items = []
    for statement in routed:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        values = []
        index = 1
        while index < len(words) and words[index] == "(":
            values.append(words[index + 1:index + 3])
            index += 4
        tail = " ".join(words[index:])
        first = (int(values[0][0]), int(values[0][1]))
        if len(values) == 1:
            items.append((statement, [first], None))
        elif len(values) == 2 and not tail:
            second = (first[0] if values[1][0] == "*" else int(values[1][0]), first[1] if values[1][1] == "*" else int(values[1][1]))
            items.append((layer, [first, second], None))
        else:
            fail(f"{net}: branch statement not read: {statement}")
    reached = {start}
    order = []
    while items:
        progress = False
        for item in list(items):
            text, points, _ = item
            if len(points) == 1 and points[0] in reached:
                order.append(text)
            elif len(points) == 2 and (points[0] in reached or points[1] in reached):
                a, b = points if points[0] in reached else points[::-1]
                order.append(f"{text} ( {a[0]} {a[1]} ) ( {b[0] if b[0] != a[0] else '*'} {b[1] if b[1] != a[1] else '*'} )")
            else:
                continue
            reached.update(points)
            items.remove(item)
            progress = True
        if not progress:
            fail(f"{net}: {len(items)} statements of the branch do not join the rest, first {items[0][0]}")
    return order


def splice(arguments):
    design = Def(arguments.def_file)
    widths, vias = read_tech(arguments.tech_lef)
    scratch = Def(arguments.scratch)
    changes = read_changes(arguments.changes)
    removed = defaultdict(set)
    for line in open(arguments.record):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "remove":
            removed[fields[1]].add(fields[2])
    lost = defaultdict(list)
    gained = defaultdict(list)
    for change in changes:
        escaped = design.components[change["instance"]][3]
        if change["before"] != "-":
            lost[change["before"]].append((escaped, change["pin"]))
        gained[change["after"]].append((escaped, change["pin"]))

    entries = {}
    for net in sorted(set(lost) | set(gained)):
        if net in design.nets:
            name, connections, options, statements = net_parts(design.nets[net])
            kept = [statement for statement in statements if statement not in removed[net]]
            if len(statements) - len(kept) != len(removed[net]):
                fail(f"{net}: the removed statements do not match the DEF")
            connections = [connection for connection in connections if connection not in lost.get(net, [])] + gained.get(net, [])
            branch = plain(name) + "__branch"
            if net in gained and statements:
                if branch not in scratch.nets:
                    fail(f"the scratch session wrote no branch for {net}")
                _, _, _, routed = net_parts(scratch.nets[branch])
                if not routed:
                    fail(f"the branch of {net} is not routed")
                link, start = joint(net, kept, routed, widths, vias)
                kept += ([link] if link else []) + rooted(net, routed, start)
        else:
            if net not in scratch.nets:
                fail(f"the scratch session wrote no net {net}")
            name, _, options, kept = net_parts(scratch.nets[net])
            connections = gained[net]
            if not kept:
                fail(f"the new net {net} is not routed")
        entries[net] = entry_text(name, connections, options, kept)

    lines = design.lines
    output = lines[:design.section["NETS"]]
    names = list(design.order) + sorted(net for net in entries if net not in design.nets)
    output.append(f"NETS {len(names)} ;")
    for net in names:
        output.extend(entries.get(net, design.nets.get(net)))
    output.extend(lines[design.section["END NETS"]:])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"metal-eco splice: {len(entries)} nets written, {sum(1 for net in entries if net not in design.nets)} new")


# COMPARE
def compare(arguments):
    before = Def(arguments.before)
    after = Def(arguments.after)
    changes = read_changes(arguments.changes)
    allowed = {change["before"] for change in changes if change["before"] != "-"} | {change["after"] for change in changes}
    failures = []
    for section in ("COMPONENTS", "SPECIALNETS"):
        old = before.lines[before.section[section]:before.section["END " + section]]
        new = after.lines[after.section[section]:after.section["END " + section]]
        if old != new:
            failures.append(f"{section} differ ({sum(1 for a, b in zip(old, new) if a != b) + abs(len(old) - len(new))} lines)")
    rerouted = []
    for net in sorted(set(before.nets) | set(after.nets)):
        old = before.nets.get(net)
        new = after.nets.get(net)
        if old == new:
            continue
        if net in allowed:
            rerouted.append(net)
            continue
        failures.append(f"net {net} changed outside the change list")
    for net in sorted(allowed):
        if net not in rerouted:
            failures.append(f"net {net} of the change list is unchanged")
        print(f"rerouted\t{net}")
    for failure in failures[:20]:
        print(f"FAIL metal-eco compare: {failure}")
    if failures:
        print(f"FAIL metal-eco compare: {len(failures)} differences")
        sys.exit(1)
    print(f"PASS metal-eco compare: {len(rerouted)} nets changed, all in the change list; cells and supply wiring unchanged")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("plan", "splice"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--changes", required=True)
        command.add_argument("--record", required=True)
        command.add_argument("--out", required=True)
        if name == "plan":
            command.add_argument("--used", required=True)
            command.add_argument("--tech-lef", required=True)
            command.add_argument("--cell-lef", required=True)
        else:
            command.add_argument("--scratch", required=True)
            command.add_argument("--tech-lef", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--changes", required=True)
    arguments = parser.parse_args()
    {"plan": plan, "splice": splice, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
