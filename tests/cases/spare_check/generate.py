#!/usr/bin/env python3
import argparse
import collections
import os
import re

# Writes bad copies of one level's final DEF and netlist, each with one fault
# that the spare check must find, and a table of the cases: name, DEF,
# netlist, clock rule, the failure expected and the list of used spares (-
# for none). A file that a case leaves alone is taken from the source. The
# clock nets are traced here on their own, apart from the check's reader.
parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("netlist")
parser.add_argument("cell_lef")
parser.add_argument("folder")
args = parser.parse_args()
os.makedirs(args.folder, exist_ok=True)
layout = open(args.layout).read()
netlist = open(args.netlist).read()

# SOURCE
outputs = collections.defaultdict(set)
macro = None
for line in open(args.cell_lef):
    words = line.split()
    if words[:1] == ["MACRO"]:
        macro = words[1]
    elif words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:2] == ["DIRECTION", "OUTPUT"]:
        outputs[macro].add(pin)

components_text = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", layout, re.S | re.M).group(1)
nets_text = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", layout, re.S | re.M).group(1)
places, masters = {}, {}
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ PLACED \( (-?\d+) (-?\d+) \)", components_text, re.M):
    masters[name] = master
    places[name] = (int(x), int(y))
nets = {}
for name, header, use in re.findall(r"^\s*- (\S+) (.*?)\+ USE (\w+)", nets_text, re.S | re.M):
    nets[name] = (re.findall(r"\( (\S+) (\S+) \)", header), use)
pin_net = {pin: name for name, (pins, _) in nets.items() for pin in pins}

spares = sorted(name for name in masters if name.startswith("spare_"))
group = re.match(r"spare_g(\d+)_", spares[0]).group(1)
members = [name for name in spares if name.startswith(f"spare_g{group}_")]


def member(master, index=0):
    return [name for name in members if masters[name] == master][index]


tie_cell = member("sg13g2_tielo")
tie_net = pin_net[(tie_cell, "L_LO")]
groups = collections.defaultdict(list)
for name in spares:
    groups[name.split("_")[1]].append(places[name])
centres = [[sum(point[axis] for point in points) / len(points) for axis in (0, 1)] for points in groups.values()]


# CLOCK NETS
def driver(net):
    for instance, pin in nets[net][0]:
        if pin in outputs.get(masters.get(instance), ()):
            return instance
    return None


def gated(net):
    for _ in range(50):
        instance = driver(net)
        if instance is None:
            return False
        if "lgcp" in masters[instance]:
            return True
        if not re.match(r"sg13g2_(buf|inv)_", masters[instance]) or (instance, "A") not in pin_net:
            return False
        net = pin_net[(instance, "A")]
    return False


def leaf(sinks, want_gate):
    for name, (pins, use) in sorted(nets.items()):
        source = driver(name)
        if (use == "CLOCK" and len(pins) - 1 == sinks and re.match(r"^\w+$", name) and source
                and re.match(r"sg13g2_(buf|inv)_", masters[source]) and gated(name) == want_gate):
            return name
    raise SystemExit(f"no clock net with {sinks} sinks (gated: {want_gate})")


signal = next(name for name, (pins, use) in sorted(nets.items())
              if use == "SIGNAL" and re.match(r"^_\d+_$", name) and len(pins) > 1)


# EDITS
def edit(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"{old!r} found {text.count(old)} times")
    return text.replace(old, new)


def move_pin(text, instance, pin, old_net, new_net):
    if old_net:
        text = edit(text, f" ( {instance} {pin} )", "")
    if new_net:
        text = edit(text, f"\n    - {new_net} (", f"\n    - {new_net} ( {instance} {pin} ) (")
    return text


def connect(text, instance, pin, net):
    """The netlist with one pin of an instance on another net, or open."""
    match = re.search(rf"(\n\s*\S+ {re.escape(instance)} \()(.*?)(\);)", text, re.S)
    pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", match.group(2)))
    pins[pin] = net
    body = ",\n    ".join(f".{name}({value})" for name, value in pins.items() if value)
    return text[:match.start(2)] + body + text[match.end(2):]


def place(text, instance, x, y):
    pattern = rf"(\n\s*- {re.escape(instance)} \S+ [^;]*?\+ PLACED \( )-?\d+ -?\d+( \))"
    return re.sub(pattern, rf"\g<1>{x} {y}\g<2>", text, count=1)


cases = []


def case(name, clock, expect, layout_text=None, netlist_text=None, used_text=None):
    files = []
    for text, source, suffix in ((layout_text, args.layout, "def"), (netlist_text, args.netlist, "v"),
                                 (used_text, "-", "used.tsv")):
        path = source
        if text is not None:
            path = os.path.join(args.folder, f"{name}.{suffix}")
            open(path, "w").write(text)
        files.append(path if path == "-" else os.path.abspath(path))
    cases.append("\t".join([name, *files[:2], clock, expect, files[2]]))


# CASES
nand = member("sg13g2_nand2_1")
case("input_off_tie", "tied", f"input off tie: {nand}/B on no net",
     move_pin(layout, nand, "B", tie_net, None), connect(netlist, nand, "B", ""))

inverter = member("sg13g2_inv_1")
case("output_drives_net", "tied", f"output drives a net: {inverter}/Y on {signal}",
     move_pin(layout, inverter, "Y", None, signal), connect(netlist, inverter, "Y", signal))

nor = member("sg13g2_nor2_1")
case("signal_net_on_input", "tied", f"signal net {signal} touches spare pin {nor}/A",
     move_pin(layout, nor, "A", tie_net, signal), connect(netlist, nor, "A", signal))

flop, other_flop = member("sg13g2_dfrbpq_1"), member("sg13g2_dfrbpq_1", 1)
gated_leaf, free = leaf(7, True), leaf(6, False)

# A layout whose ungated leaves keep a sink free has no full leaf, so one
# more spare flip-flop fills a leaf of seven first.
fillers = []
try:
    full = leaf(8, False)
except SystemExit:
    full = leaf(7, False)
    fillers = [next(name for name in spares if masters[name] == "sg13g2_dfrbpq_1" and name not in members)]
case("clock_off_tie", "tied", f"clock rule (tied): {flop}/CLK on {free}",
     move_pin(layout, flop, "CLK", tie_net, free), connect(netlist, flop, "CLK", free))

# The other flip-flop goes on a free ungated leaf and must not fail.
tree_layout = move_pin(layout, other_flop, "CLK", tie_net, free)
tree_netlist = connect(netlist, other_flop, "CLK", free)
full_layout, full_netlist = tree_layout, tree_netlist
for filler in fillers:
    full_layout = move_pin(full_layout, filler, "CLK", pin_net[(filler, "CLK")], full)
    full_netlist = connect(full_netlist, filler, "CLK", full)
case("clock_full_leaf", "tree", f"clock rule (tree): {flop}/CLK: {full} has 9 sinks",
     move_pin(full_layout, flop, "CLK", tie_net, full), connect(full_netlist, flop, "CLK", full))
case("clock_gated_leaf", "tree", f"clock rule (tree): {flop}/CLK: {gated_leaf} is gated by",
     move_pin(tree_layout, flop, "CLK", tie_net, gated_leaf), connect(tree_netlist, flop, "CLK", gated_leaf))

# A signal wire on Metal1 at least 10 um long, which the cell's box covers
horizontal = re.compile(r"^\s*- (_\d+_) [^;]*?(?:ROUTED|NEW) Metal1 \( (\d+) (\d+) \) \( (\d+) \* \)", re.M)
wire = horizontal.search(nets_text)
while abs(int(wire.group(4)) - int(wire.group(2))) < 10000 or nets[wire.group(1)][1] != "SIGNAL":
    wire = horizontal.search(nets_text, wire.end())
xor = member("sg13g2_xor2_1")
case("spare_on_metal1", "tied", f"Metal1 spacing: {xor} within 0.18 um of Metal1 of net {wire.group(1)}",
     place(layout, xor, min(int(wire.group(2)), int(wire.group(4))), int(wire.group(3)) - 1890))

# A decap added over the same wire
count = int(re.search(r"^COMPONENTS (\d+) ;", layout, re.M).group(1))
decap = f"    - decap_{count} sg13g2_decap_8 + PLACED ( {min(int(wire.group(2)), int(wire.group(4)))} " \
        f"{int(wire.group(3)) - 1890} ) N ;\n"
case("decap_on_metal1", "tied", f"Metal1 spacing: decap_{count} within 0.18 um of Metal1 of net {wire.group(1)}",
     edit(layout, f"COMPONENTS {count} ;\n", f"COMPONENTS {count + 1} ;\n{decap}"))

# A standard cell moved to the die corner farthest from every group. Where
# the groups reach the corners, it goes 300 um past the die instead.
def reach(point):
    return min(abs(point[0] - centre[0]) + abs(point[1] - centre[1]) for centre in centres)


die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", layout, re.M).groups()]
corner = max(((x, y) for x in (die[0] + 20000, die[2] - 30000) for y in (die[1] + 20000, die[3] - 30000)), key=reach)
if reach(corner) < 200000:
    corner = (die[2] + 300000, die[3] + 300000)
moved = next(name for name in masters if masters[name] == "sg13g2_nand2_1" and not name.startswith("spare_"))
case("cell_beyond_reach", "tied", f"reach: {moved} is", place(layout, moved, *corner))

case("def_unparsed", "tied", "unreadable input:",
     layout.replace(nets_text, nets_text.replace(" RECT ( ", " RECTANGLE ( ", 1)))
case("no_spare", "tied", "has no spare cell", layout.replace("spare_", "kept_"), netlist.replace("spare_", "kept_"))
case("netlist_differs", "tied", f"netlist and DEF differ on {other_flop}",
     netlist_text=connect(netlist, other_flop, "D", signal))

# USED SPARES
# A metal ECO's use of one spare: the NAND's inputs go onto two signal nets
# and its output onto a new net that takes one load of the second. With the
# list that names it, the check must pass.
signals = [name for name, (pins, use) in sorted(nets.items())
           if use == "SIGNAL" and re.match(r"^_\d+_$", name) and len(pins) > 1]
second = next(name for name in signals if name != signal)
load = next((instance, pin) for instance, pin in nets[second][0]
            if re.match(r"^_\d+_$", instance) and pin not in outputs.get(masters.get(instance), ()))
new_net = "eco_case_net"


def add_net(text, name, pins):
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    statement = f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL ;\n"
    return edit(text, f"\nNETS {count} ;\n", f"\nNETS {count + 1} ;\n{statement}")


used_layout = move_pin(layout, nand, "A", tie_net, signal)
used_layout = edit(move_pin(used_layout, nand, "B", tie_net, second), f" ( {load[0]} {load[1]} )", "")
used_layout = add_net(used_layout, new_net, [(nand, "Y"), load])
used_netlist = connect(connect(connect(netlist, nand, "A", signal), nand, "B", second), nand, "Y", new_net)
used_netlist = connect(used_netlist, load[0], load[1], new_net)
header = "instance\tmaster\tgroup\tfault\tpins\n"
listed = header + f"{nand}\tsg13g2_nand2_1\tg{group}\tresult\tA={signal},B={second},Y={new_net}\n"
case("used_listed", "tied", "PASS", used_layout, used_netlist, listed)
case("used_spare_not_listed", "tied", f"used spare not listed: {nand} (sg13g2_nand2_1) drives {new_net} from Y",
     used_layout, used_netlist, header)
case("listed_spare_still_tied", "tied", f"listed spare still tied: {nand}", used_text=listed)
case("unlisted_spare_off_tie", "tied", f"unlisted spare off its tie net: {nor}/A on {signal}",
     move_pin(used_layout, nor, "A", tie_net, signal), connect(used_netlist, nor, "A", signal), listed)

with open(os.path.join(args.folder, "cases.tsv"), "w") as table:
    table.write("\n".join(cases) + "\n")
print(f"{len(cases)} cases from {args.layout} in {args.folder}")
