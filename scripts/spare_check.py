#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

import numpy as np

SPACING = 0.18  # Metal1 spacing, M1.b
REACH = 150.0
SINKS = 8
NEAR_LAYERS = ("Metal1", "Via1")
PIECE = 20.0
GROUP = re.compile(r"^spare_g(\d+)_")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"lgcp")
CLOCK_PIN = "CLK"
STANDARD_CLASSES = ("CORE", "CORE ANTENNACELL", "CORE TIEHIGH", "CORE TIELOW")
USED_COLUMNS = ["instance", "master", "group", "fault", "pins"]
USED_FAULTS = ("scheduler", "result")

failures = []


class ParseError(Exception):
    pass


def fail(message):
    failures.append(message)
    print(f"FAIL spare-check: {message}")


# LEF
def read_cell_lef(path):
    cells = {}
    cell = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell = cells[words[1]] = {"class": "", "size": None, "inputs": [], "outputs": []}
        elif cell is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            cell["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            cell["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, direction = words[1], None
        elif words[0] == "DIRECTION" and pin:
            direction = words[1]
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            direction = None
        elif words[0] == "END" and pin and words[1:] == [pin]:
            if direction == "INPUT":
                cell["inputs"].append(pin)
            elif direction in ("OUTPUT", "INOUT"):
                cell["outputs"].append(pin)
            pin = None
    return cells


def read_tech_lef(path):
    widths, routing_layers, vias = {}, set(), {}
    layer = via = via_layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "LAYER" and via is None:
            layer = words[1]
        elif keyword == "TYPE" and layer and words[1] == "ROUTING":
            routing_layers.add(layer)
        elif keyword == "WIDTH" and layer and layer not in widths and len(words) == 2:
            widths[layer] = float(words[1])
        elif keyword == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = ([], [])
        elif via and keyword == "LAYER":
            via_layer = words[1]
            vias[via][0].append(via_layer)
        elif via and keyword == "RECT":
            vias[via][1].append((via_layer, *(float(value) for value in words[1:5])))
        elif keyword == "END" and words[1:] == [via]:
            via = None
        elif keyword == "END":
            layer = None
    return {layer: width for layer, width in widths.items() if layer in routing_layers}, vias


# DEF
class Cursor:
    def __init__(self, tokens, where):
        self.tokens, self.where, self.index = tokens, where, 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected and token != expected):
            raise ParseError(f"{self.where}: expected {expected or 'a token'}, found {token}")
        self.index += 1
        return token

    def number(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            raise ParseError(f"{self.where}: expected a number, found {token}") from None

    def numbers(self, count):
        return [self.number() for _ in range(count)]

    def point(self):
        self.take("(")
        x, y = self.numbers(2)
        self.take(")")
        return x, y

    def skip(self, keyword, arguments):
        """Passes over an option that the check does not need."""
        if keyword not in arguments:
            raise ParseError(f"{self.where}: unparsed keyword {keyword}")
        self.index += arguments[keyword]

    def end(self):
        if self.peek() is not None:
            raise ParseError(f"{self.where}: unparsed text {self.peek()}")


def def_statements(path):
    """Yields (line, section, tokens) for every statement of the DEF."""
    section, pending, start, ended = None, [], 0, False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not pending:
            start = number
            if words[0] == "END":
                if words == ["END", "DESIGN"]:
                    ended = True
                elif section is None or words[1:] != [section]:
                    raise ParseError(f"{path}:{number}: unexpected {line.strip()}")
                section = None
                continue
        pending.extend(words)
        if pending[-1] != ";":
            continue
        statement, pending = pending[:-1], []
        if section is None and len(statement) == 2 and statement[1].isdigit() and statement[0].isupper():
            section = statement[0]
        yield f"{path}:{start}", section, statement
    if pending or not ended:
        raise ParseError(f"{path}: ends inside a statement or before END DESIGN")


def unescape(name):
    return name.replace("\\", "")


def via_shapes(cursor, units):
    """One VIAS statement: its layers in order and rectangles in microns."""
    name = cursor.take()
    rule, shapes = {}, []
    while cursor.peek() == "+":
        cursor.take()
        keyword = cursor.take()
        if keyword == "RECT":
            layer = cursor.take()
            (left, bottom), (right, top) = cursor.point(), cursor.point()
            shapes.append((layer, left / units, bottom / units, right / units, top / units))
        elif keyword == "LAYERS":
            rule[keyword] = [cursor.take() for _ in range(3)]
        elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            rule[keyword] = cursor.numbers(2)
        elif keyword in ("ENCLOSURE", "OFFSET"):
            rule[keyword] = cursor.numbers(4)
        else:
            cursor.skip(keyword, {"VIARULE": 1, "PATTERN": 1})
    cursor.end()
    if "LAYERS" in rule:
        bottom, cut, top = rule["LAYERS"]
        rows, columns = rule.get("ROWCOL", (1, 1))
        cut_x, cut_y = rule["CUTSIZE"]
        space_x, space_y = rule["CUTSPACING"]
        origin_x, origin_y = rule.get("ORIGIN", (0, 0))
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        enclosure = rule["ENCLOSURE"]
        offset = rule.get("OFFSET", (0, 0, 0, 0))
        for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, *enclosure[:2], *offset[:2]), (cut, 0, 0, 0, 0),
                                                        (top, *enclosure[2:], *offset[2:])):
            x, y = origin_x + shift_x, origin_y + shift_y
            shapes.append((layer, (x - half_x - grow_x) / units, (y - half_y - grow_y) / units,
                           (x + half_x + grow_x) / units, (y + half_y + grow_y) / units))
        return name, ([bottom, cut, top], shapes)
    return name, ([layer for layer, *_ in shapes], shapes)


def segment(start, end, half, where):
    (x0, y0, extension0), (x1, y1, extension1) = sorted([start, end])
    if x0 == x1:
        return (x0 - half, y0 - extension0, x0 + half, y1 + extension1)
    if y0 == y1:
        return (x0 - extension0, y0 - half, x1 + extension1, y0 + half)
    raise ParseError(f"{where}: diagonal wire")


def routing(cursor, widths, vias, units, add):
    """Wiring after ROUTED: every rectangle on a layer in NEAR_LAYERS goes to add."""
    while True:
        layer = cursor.take()
        if layer not in widths:
            raise ParseError(f"{cursor.where}: unknown routing layer {layer}")
        last = None
        while True:
            token = cursor.peek()
            half = widths[layer] * units / 2
            if token in ("(", "VIRTUAL"):
                if cursor.take() == "VIRTUAL":
                    cursor.take("(")
                point = []
                for axis in (0, 1):
                    if cursor.peek() != "*":
                        point.append(cursor.number())
                    elif last is None:
                        raise ParseError(f"{cursor.where}: * with no point before it")
                    else:
                        cursor.take()
                        point.append(last[axis])
                point.append(cursor.number() if cursor.peek() != ")" else half)
                cursor.take(")")
                if last is not None and token == "(" and layer in NEAR_LAYERS:
                    add(layer, segment(last, point, half, cursor.where))
                last = point
            elif token == "RECT" and last is not None:
                cursor.take()
                cursor.take("(")
                left, bottom, right, top = cursor.numbers(4)
                cursor.take(")")
                if layer in NEAR_LAYERS:
                    add(layer, (last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                cursor.take()
                cursor.take()
            elif token == "TAPER":
                cursor.take()
            elif token in vias and last is not None:
                cursor.take()
                via_layers, shapes = vias[token]
                for shape_layer, *box in shapes:
                    if shape_layer in NEAR_LAYERS:
                        add(shape_layer, (last[0] + box[0] * units, last[1] + box[1] * units,
                                          last[0] + box[2] * units, last[1] + box[3] * units))
                metals = [name for name in via_layers if name in widths and name != layer]
                layer = metals[0] if metals else layer
                last = [last[0], last[1], widths[layer] * units / 2]
            elif token is None or token in ("NEW", "+"):
                break
            else:
                raise ParseError(f"{cursor.where}: unparsed wiring {token}")
        if cursor.peek() != "NEW":
            return
        cursor.take()


def read_def(path, widths, tech_vias):
    design = {"cells": {}, "nets": {}, "units": 1000, "name": None}
    vias, rules, shapes, counts = dict(tech_vias), {}, [], {}
    for where, section, tokens in def_statements(path):
        cursor = Cursor(tokens, where)
        if section is None or tokens[0] == section:
            if tokens[0] == "UNITS":
                design["units"] = int(tokens[3])
            elif tokens[0] == "DESIGN":
                design["name"] = tokens[1]
            elif tokens[0] in ("COMPONENTS", "NETS", "VIAS", "NONDEFAULTRULES"):
                counts[tokens[0]] = [int(tokens[1]), 0]
            continue
        if section not in counts:
            continue
        counts[section][1] += 1
        units = design["units"]
        cursor.take("-")
        if section == "VIAS":
            name, via = via_shapes(cursor, units)
            vias[name] = via
        elif section == "NONDEFAULTRULES":
            name = cursor.take()
            rule = rules[name] = dict(widths)
            while cursor.peek() == "+":
                cursor.take()
                keyword = cursor.take()
                if keyword == "LAYER":
                    layer = cursor.take()
                    while cursor.peek() in ("WIDTH", "SPACING", "DIAGWIDTH", "WIREEXT"):
                        if cursor.take() == "WIDTH":
                            rule[layer] = cursor.number() / units
                        else:
                            cursor.number()
                else:
                    cursor.skip(keyword, {"VIA": 1, "VIARULE": 1, "MINCUTS": 2, "HARDSPACING": 0})
            cursor.end()
        elif section == "COMPONENTS":
            name, master = unescape(cursor.take()), cursor.take()
            place = None
            while cursor.peek() == "+":
                cursor.take()
                keyword = cursor.take()
                if keyword in ("PLACED", "FIXED", "COVER"):
                    x, y = cursor.point()
                    place = (x / units, y / units, cursor.take())
                elif keyword == "HALO":
                    if cursor.peek() == "SOFT":
                        cursor.take()
                    cursor.numbers(4)
                else:
                    cursor.skip(keyword, {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "UNPLACED": 0})
            cursor.end()
            design["cells"][name] = (master, place)
        elif section == "NETS":
            name = unescape(cursor.take())
            net = design["nets"][name] = {"USE": "SIGNAL", "pins": [], "NONDEFAULTRULE": None}
            while cursor.peek() == "(":
                cursor.take()
                instance, pin = unescape(cursor.take()), cursor.take()
                if cursor.peek() == "+":
                    cursor.take()
                    cursor.take("SYNTHESIZED")
                cursor.take(")")
                net["pins"].append((instance, pin))
            wiring = []
            while cursor.peek() == "+":
                cursor.take()
                keyword = cursor.take()
                if keyword in ("USE", "NONDEFAULTRULE"):
                    net[keyword] = cursor.take()
                elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    wiring.append(cursor.index)
                    routing(cursor, widths, vias, units, lambda *shape: None)
                else:
                    cursor.skip(keyword, {"SOURCE": 1, "WEIGHT": 1, "PATTERN": 1})
            cursor.end()
            if net["NONDEFAULTRULE"] not in (None, *rules):
                raise ParseError(f"{where}: unknown rule {net['NONDEFAULTRULE']}")

            # Wiring is read again once the net's own widths are known.
            for start in wiring:
                cursor.index = start
                routing(cursor, rules.get(net["NONDEFAULTRULE"], widths), vias, units,
                        lambda layer, box: add_shape(shapes, [value / units for value in box], name, layer))
    for section in ("COMPONENTS", "NETS"):
        if section not in counts or counts[section][0] != counts[section][1]:
            raise ParseError(f"{path}: {section} count {counts.get(section)}")
    design["shapes"] = shapes
    return design


def add_shape(shapes, box, net, layer):
    # Long wires go in pieces, so that a search by left edge stays narrow.
    left, bottom, right, top = box
    while right - left > PIECE:
        shapes.append((left, bottom, left + PIECE, top, net, layer))
        left += PIECE
    shapes.append((left, bottom, right, top, net, layer))


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]|\S")


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    cursor = Cursor(tokens, path)
    modules, module = {}, None
    while cursor.peek() is not None:
        keyword = cursor.take()
        if keyword == "module":
            module = modules[cursor.take()] = {}
            while cursor.take() != ";":
                pass
        elif module is None:
            raise ParseError(f"{path}: {keyword} outside a module")
        elif keyword == "endmodule":
            module = None
        elif keyword in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            while cursor.take() != ";":
                pass
        else:
            name = cursor.take()
            cursor.take("(")
            pins = module[name] = [keyword, {}]
            while cursor.peek() == ".":
                cursor.take()
                pin = cursor.take()
                cursor.take("(")
                depth, expression = 1, []
                while depth:
                    token = cursor.take()
                    depth += {"(": 1, ")": -1}.get(token, 0)
                    expression.append(token)
                if expression[:-1]:
                    pins[1][pin] = "".join(expression[:-1])
                if cursor.peek() == ",":
                    cursor.take()
            cursor.take(")")
            cursor.take(";")
    if top not in modules:
        raise ParseError(f"{path}: no module {top}")
    return modules[top]


# GEOMETRY
def cell_box(cells, master, place):
    width, height = cells[master]["size"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def near_wires(design, boxes):
    """Wire shapes within the spacing of each box, as (instance, net, layer)."""
    shapes = design["shapes"]
    if not shapes:
        return []
    table = np.array([shape[:4] for shape in shapes])
    order = np.argsort(table[:, 0])
    lefts = table[order, 0]
    hits = []
    for name, box in boxes:
        low = np.searchsorted(lefts, box[0] - SPACING - PIECE)
        high = np.searchsorted(lefts, box[2] + SPACING, side="right")
        window = order[low:high]
        near = table[window]
        # A wire exactly at the spacing is legal; the margin absorbs rounding.
        reach = SPACING - 1e-6
        inside = ((near[:, 0] < box[2] + reach) & (near[:, 2] > box[0] - reach)
                  & (near[:, 1] < box[3] + reach) & (near[:, 3] > box[1] - reach))
        hits.extend((name, shapes[index][4], shapes[index][5]) for index in window[inside])
    return hits


# CLOCK RULE
def driver(design, cells, net_name):
    for instance, pin in design["nets"][net_name]["pins"]:
        if instance == "PIN":
            continue
        master = design["cells"][instance][0]
        if pin in cells.get(master, {}).get("outputs", ()):
            return instance, master
    return None, None


def tree_rule(design, cells, net_name):
    """The reason a net cannot clock a spare flip-flop, or None."""
    net = design["nets"][net_name]
    if net["USE"] != "CLOCK":
        return f"{net_name} is not a clock net (USE {net['USE']})"
    if len(net["pins"]) - 1 > SINKS:
        return f"{net_name} has {len(net['pins']) - 1} sinks with the spare (limit {SINKS})"
    instance, master = driver(design, cells, net_name)
    if instance is None or not BUFFER.match(master):
        if master and CLOCK_GATE.search(master):
            return f"{net_name} is gated by {instance} ({master})"
        return f"{net_name} is not driven by a clock tree buffer or inverter ({instance}, {master})"
    for _ in range(100):
        inputs = [pin for pin in cells[master]["inputs"] if (instance, pin) in design["pin_net"]]
        if len(inputs) != 1:
            return None
        upstream = design["pin_net"][(instance, inputs[0])]
        instance, master = driver(design, cells, upstream)
        if instance is None:
            return None
        if CLOCK_GATE.search(master):
            return f"{net_name} is gated by {instance} ({master}) upstream"
        if not BUFFER.match(master):
            return None
    return f"{net_name} traces back through a loop"


def check_netlist(netlist, spares, instance_pins):
    in_netlist = {name for name in netlist if name.startswith("spare_")}
    for name in sorted(in_netlist ^ set(spares)):
        fail(f"netlist and DEF differ: {name} is only in the {'netlist' if name in in_netlist else 'DEF'}")
    for name in sorted(in_netlist & set(spares)):
        master, connections = netlist[name]
        in_layout = instance_pins.get(name, {})
        if master != spares[name][0]:
            fail(f"netlist and DEF differ on {name}: master {master} against {spares[name][0]}")
        for pin in sorted(set(connections) | set(in_layout)):
            if connections.get(pin) != in_layout.get(pin):
                fail(f"netlist and DEF differ on {name}/{pin}: {connections.get(pin)} against {in_layout.get(pin)}")


def check_ties(design, cells, spares, groups):
    """The tie net of each group, after the checks of its tie cell and its pins."""
    tie_nets = {}
    for group, members in sorted(groups.items()):
        ties = [name for name in members if spares[name][0].startswith("sg13g2_tielo")]
        if len(ties) != 1:
            fail(f"group g{group} has {len(ties)} tie cells")
            continue
        tie_net = design["pin_net"].get((ties[0], cells[spares[ties[0]][0]]["outputs"][0]))
        if tie_net is None:
            fail(f"tie cell {ties[0]} drives no net")
            continue
        tie_nets[group] = (tie_net, ties[0])
        for instance, pin in design["nets"][tie_net]["pins"]:
            other = GROUP.match(instance)
            if instance not in spares:
                fail(f"tie net {tie_net} touches a cell that is not a spare: {instance}/{pin}")
            elif other is None or other.group(1) != group:
                fail(f"tie net {tie_net} touches another group: {instance}/{pin}")
            elif pin in cells.get(spares[instance][0], {}).get("outputs", ()) and instance != ties[0]:
                fail(f"tie net {tie_net} is driven by {instance}/{pin}, not by its tie cell")
    return tie_nets


def check_pins(design, cells, spares, groups, tie_nets, clock, used):
    """Every spare pin's net, and the clock net of each spare flip-flop in tree mode."""
    clock_nets = {}
    all_ties = {net for net, _ in tie_nets.values()}
    for group, members in sorted(groups.items()):
        tie_net, tie_cell = tie_nets.get(group, (None, None))
        for name in members:
            lef = cells[spares[name][0]]
            if used and name in used["spares"]:
                check_used(design, lef, name, tie_net, used)
                continue
            driven = [(pin, design["pin_net"][(name, pin)]) for pin in lef["outputs"]
                      if (name, pin) in design["pin_net"] and name != tie_cell]
            if used and driven:
                fail(f"used spare not listed: {name} ({spares[name][0]}) drives "
                     f"{', '.join(f'{net} from {pin}' for pin, net in driven)}, not in {used['path']}")
                continue
            for pin, net in driven:
                fail(f"output drives a net: {name}/{pin} on {net}")
            for pin in lef["inputs"]:
                net = design["pin_net"].get((name, pin))
                if pin == CLOCK_PIN and clock == "tree":
                    clock_nets[name] = net
                    reason = "its pin is open" if net is None else tree_rule(design, cells, net)
                    if reason:
                        fail(f"clock rule (tree): {name}/{pin}: {reason}")
                    continue
                if used and net != tie_net:
                    fail(f"unlisted spare off its tie net: {name}/{pin} on {net or 'no net'}, "
                         f"not on {tie_net} and not in {used['path']}")
                elif pin == CLOCK_PIN and net != tie_net:
                    fail(f"clock rule (tied): {name}/{pin} on {net or 'no net'}, not on the tie net {tie_net}")
                elif net != tie_net:
                    fail(f"input off tie: {name}/{pin} on {net or 'no net'}")
                if not used and net is not None and net not in all_ties:
                    fail(f"signal net {net} touches spare pin {name}/{pin}")
    return clock_nets


# USED SPARES
# A spare that the metal ECO connects is left out of the tie and open-output
# rules, and its pins must be where the ECO's list puts them. A pin that the
# list does not name stays as a spare's: an input on the group's tie net, an
# output open.
def read_used(path, spares, cells):
    used = {"path": path, "spares": {}}
    with open(path) as text:
        rows = list(csv.reader(text, delimiter="\t"))
    if not rows or [column.strip() for column in rows[0]] != USED_COLUMNS:
        raise ParseError(f"{path}: the header must be {' '.join(USED_COLUMNS)}")
    for number, row in enumerate(rows[1:], 2):
        if not any(column.strip() for column in row):
            continue
        where = f"used list {path}:{number}"
        if len(row) != len(USED_COLUMNS):
            fail(f"{where}: {len(row)} columns, not {len(USED_COLUMNS)}")
            continue
        name, master, group, fault, pins = (column.strip() for column in row)
        match = GROUP.match(name)
        if name not in spares:
            fail(f"{where}: {name} is not a spare of the layout")
            continue
        if name in used["spares"]:
            fail(f"{where}: {name} is listed twice")
        if master != spares[name][0]:
            fail(f"{where}: {name} is a {spares[name][0]}, not a {master}")
        if match is None or group != f"g{match.group(1)}":
            fail(f"{where}: {name} is not in group {group}")
        if fault not in USED_FAULTS:
            fail(f"{where}: fault {fault} is none of {', '.join(USED_FAULTS)}")
        connections = {}
        lef = cells.get(spares[name][0], {"inputs": [], "outputs": []})
        for item in filter(None, (item.strip() for item in pins.split(","))):
            pin, _, net = item.partition("=")
            if not net or pin not in lef["inputs"] + lef["outputs"] or pin in connections:
                fail(f"{where}: {item} is not one PIN=NET of a pin of {spares[name][0]}")
            connections[pin] = unescape(net)
        if not connections:
            fail(f"{where}: {name} has no pins")
        used["spares"][name] = (fault, connections)
    return used


def check_used(design, lef, name, tie_net, used):
    fault, listed = used["spares"][name]
    actual = {pin: design["pin_net"].get((name, pin)) for pin in lef["inputs"] + lef["outputs"]}
    if all(net in (None, tie_net) for net in actual.values()):
        fail(f"listed spare still tied: {name}, listed in {used['path']} for the {fault} fix, has no pin "
             f"off its tie net {tie_net}")
        return
    for pin, net in actual.items():
        expected = listed.get(pin, tie_net if pin in lef["inputs"] else None)
        if net != expected:
            fail(f"listed spare pin differs: {name}/{pin} on {net or 'no net'}, expected {expected or 'no net'}")
    if not any(actual[pin] for pin in lef["outputs"]):
        fail(f"listed spare drives nothing: {name}")


def check_latency(path, band, clock_nets):
    # Room for the tree's latency band, from a table of net and latency in ns
    latency = dict(line.split()[:2] for line in open(path) if line.strip() and not line.startswith("#"))
    for name, net in sorted(clock_nets.items()):
        value = float(latency.get(net, "nan"))
        if not band[0] <= value <= band[1]:
            fail(f"clock rule (latency): {name} on {net} at {value} ns, band {band[0]} to {band[1]} ns")


def distances(judged, places):
    """Manhattan distance from each judged cell's centre to the nearest place."""
    centres = np.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for _, box in judged]).reshape(-1, 2)
    places = np.array(places).reshape(-1, 2)
    return np.abs(centres[:, None, :] - places[None, :, :]).sum(axis=2).min(axis=1, initial=np.inf)


def check_reach(cells, standard, spares, groups, exempt, exempt_boxes=()):
    judged = [(name, box) for name, box in standard if not (exempt and exempt.fullmatch(name))
              and not any(x0 <= box[0] < x1 and y0 <= box[1] < y1 for x0, y0, x1, y1 in exempt_boxes)]
    positions = {}
    for group, members in sorted(groups.items()):
        boxes = np.array([cell_box(cells, *spares[name]) for name in members])
        positions[group] = ((boxes[:, 0].min() + boxes[:, 2].max()) / 2, (boxes[:, 1].min() + boxes[:, 3].max()) / 2)
    distance = distances(judged, list(positions.values()))
    far = np.argsort(-distance)
    beyond = int((distance > REACH).sum())
    for index in far[:min(beyond, 20)]:
        fail(f"reach: {judged[index][0]} is {distance[index]:.1f} um from the nearest group (limit {REACH:.0f} um)")
    if beyond > 20:
        fail(f"reach: {beyond - 20} more standard cells beyond {REACH:.0f} um")
    worst = (float(distance[far[0]]), judged[far[0]][0]) if judged else (float("nan"), "-")
    return positions, judged, worst, beyond, len(standard) - len(judged)


def report_remaining(spares, groups, positions, judged, used):
    """The spares that the ECO leaves, by master, and the reach of the groups that still hold one."""
    masters = collections.Counter(master for master, _ in spares.values())
    taken = collections.Counter(spares[name][0] for name in used["spares"])
    print(f"used spares {len(used['spares'])} ({used['path']})")
    for name, (fault, connections) in sorted(used["spares"].items()):
        pins = ",".join(f"{pin}={net}" for pin, net in sorted(connections.items()))
        print(f"  {name:24} {spares[name][0]:18} {fault:10} {pins}")
    print(f"{'master':24} {'placed':>6} {'used':>5} {'unused':>6}")
    for master, count in sorted(masters.items()):
        print(f"  {master:22} {count:6} {taken[master]:5} {count - taken[master]:6}")
    left = [group for group, members in groups.items()
            if any(name not in used["spares"] and not spares[name][0].startswith("sg13g2_tie") for name in members)]
    if not judged:
        return float("nan")
    distance = distances(judged, [positions[group] for group in left])
    worst = int(np.argmax(distance))
    beyond = int((distance > REACH).sum())
    print(f"reach of the unused spares {distance[worst]:.1f} um ({judged[worst][0]}), {len(left)} of {len(groups)} "
          f"groups with a spare left, {beyond} cells beyond {REACH:.0f} um")
    return float(distance[worst])


def main():
    parser = argparse.ArgumentParser(description="Spare cell and decap check of one level's final layout.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--clock", choices=("tied", "tree"), required=True)
    parser.add_argument("--exempt", help="cells left out of the reach, matched against the whole instance name")
    parser.add_argument("--exempt-box", nargs=4, type=float, action="append", default=[], metavar=("X0", "Y0", "X1", "Y1"),
                        help="area in um whose cells (by their origin) are left out of the reach")
    parser.add_argument("--latency", help="table of clock net and latency in ns (tree mode)")
    parser.add_argument("--band", nargs=2, type=float, metavar=("LOW", "HIGH"))
    parser.add_argument("--list", dest="spare_list", help="spare list to write (TSV)")
    parser.add_argument("--used", help="the metal ECO's list of used spares (instance, master, group, fault, pins)")
    args = parser.parse_args()
    if (args.latency is None) != (args.band is None):
        parser.error("--latency and --band go together")

    try:
        cells = read_cell_lef(args.cell_lef)
        widths, tech_vias = read_tech_lef(args.tech_lef)
        design = read_def(args.layout, widths, tech_vias)
        netlist = read_netlist(args.netlist, design["name"])
    except (OSError, ParseError, ValueError, IndexError, KeyError, TypeError) as error:
        fail(f"unreadable input: {error}")
        return 1
    level = design["name"]
    print(f"spare check of {level}: {args.layout}, {args.netlist}, clock rule {args.clock}")

    # CONNECTIONS
    design["pin_net"], instance_pins = {}, collections.defaultdict(dict)
    for net_name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            if instance != "PIN" and instance not in design["cells"]:
                fail(f"net {net_name} names an unknown cell {instance}")
                return 1
            design["pin_net"][(instance, pin)] = instance_pins[instance][pin] = net_name
    spares = {name: cell for name, cell in design["cells"].items() if name.startswith("spare_")}
    decaps = {name: cell for name, cell in design["cells"].items() if name.startswith("decap_")}
    if not spares:
        fail(f"{level} has no spare cell")
        return 1
    check_netlist(netlist, spares, instance_pins)
    used = None
    if args.used:
        try:
            used = read_used(args.used, spares, cells)
        except (OSError, ParseError, csv.Error, UnicodeDecodeError) as error:
            fail(f"unreadable used list: {error}")
            return 1

    groups = collections.defaultdict(list)
    for name, (master, place) in sorted(spares.items()):
        match = GROUP.match(name)
        if match is None or master not in cells or place is None:
            fail(f"spare {name} ({master}) has no group number, no cell in the LEF or no place")
        else:
            groups[match.group(1)].append(name)
    tie_nets = check_ties(design, cells, spares, groups)
    clock_nets = check_pins(design, cells, spares, groups, tie_nets, args.clock, used)
    if args.latency:
        check_latency(args.latency, args.band, clock_nets)

    # METAL1 CLEARANCE
    # A cell's own nets are left out, since their wires must reach its pins.
    # A decap's place was chosen clear of the wiring that it was put into;
    # the tie nets routed after it keep their spacing to its drawn metal,
    # which the router's check and the sign-off's routing check judge.
    for name, (master, place) in sorted(decaps.items()):
        if master not in cells or place is None:
            fail(f"decap {name} ({master}) has no cell in the LEF or no place")
    boxes = [(name, cell_box(cells, master, place)) for name, (master, place) in {**spares, **decaps}.items()
             if master in cells and place is not None]
    # A spare that a metal ECO connects leaves its group's tie net, which
    # still runs beside it to the other spares, so that net counts as its own
    # too. Whether the tie wiring keeps its distance from the new nets is the
    # router's check and the layout trace's to judge.
    reported = set()
    for name, net, layer in near_wires(design, boxes):
        if name in decaps and net in {tie for tie, _ in tie_nets.values()}:
            continue
        group = GROUP.match(name)
        if name in spares and group and net == tie_nets.get(group.group(1), (None,))[0]:
            continue
        if net not in instance_pins[name].values() and (name, net) not in reported:
            reported.add((name, net))
            fail(f"Metal1 spacing: {name} within {SPACING} um of {layer} of net {net}")

    # REACH
    standard = [(name, cell_box(cells, master, place)) for name, (master, place) in design["cells"].items()
                if cells.get(master, {}).get("class") in STANDARD_CLASSES and place is not None
                and name not in spares and name not in decaps]
    exempt = re.compile(args.exempt) if args.exempt else None
    positions, judged, worst, beyond, exempted = check_reach(cells, standard, spares, groups, exempt, args.exempt_box)

    # REPORT
    masters = collections.Counter(master for master, _ in spares.values())
    decap_masters = collections.Counter(master for master, _ in decaps.values())
    others = sorted({master for master, _ in design["cells"].values() if master not in cells})
    share = 100 * len(spares) / len(standard) if standard else float("nan")
    print(f"groups {len(groups)}, spare cells {len(spares)}")
    for master, count in sorted(masters.items()):
        print(f"  {master:24} {count}")
    print(f"decaps {len(decaps)}" + "".join(f", {master} {count}" for master, count in sorted(decap_masters.items())))
    print(f"macros and blocks (not counted): {' '.join(others) or 'none'}")
    print(f"own standard cells {len(standard)}, share {share:.2f} %")
    print(f"reach {worst[0]:.1f} um ({worst[1]}), {beyond} cells beyond {REACH:.0f} um")
    print(f"exempt {exempted}" + (f" (pattern {args.exempt})" if exempt else ""))
    remaining = report_remaining(spares, groups, positions, judged, used) if used else None
    print("group  x um      y um      cells")
    for group, (x, y) in positions.items():
        print(f"g{group:4} {x:9.2f} {y:9.2f} {len(groups[group]):5}")
    for name, net in sorted(clock_nets.items()):
        sinks = len(design["nets"][net]["pins"]) - 1 if net else 0
        print(f"clock {name} {net or '-'} {sinks} sinks")

    if args.spare_list:
        with open(args.spare_list, "w") as output:
            output.write("instance\tmaster\tx_um\ty_um\tgroup\tclock_net\n")
            for name, (master, place) in sorted(spares.items()):
                match = GROUP.match(name)
                where = f"{place[0]:.3f}\t{place[1]:.3f}" if place else "-\t-"
                output.write(f"{name}\t{master}\t{where}\tg{match.group(1) if match else '-'}"
                             f"\t{clock_nets.get(name) or '-'}\n")

    if failures:
        print(f"FAIL spare-check: {level}: {len(failures)} failures")
        return 1
    print(f"PASS spare-check: {level} groups {len(groups)}, spares {len(spares)}, decaps {len(decaps)}, "
          f"share {share:.2f} %, reach {worst[0]:.1f} um, exempt {exempted}"
          + (f", used {len(used['spares'])}, reach of the unused {remaining:.1f} um" if used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
