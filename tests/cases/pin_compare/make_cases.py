#!/usr/bin/env python3
import argparse
import decimal
import os
import re

# Generates bad copies of one LEF abstract into the folder given, each with
# one fault that the pin compare must find, and a table of the cases: name,
# LEF, and the start of the line that the compare must print. The pins and
# shapes are found here by a reader apart from the compare's own.
parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("folder")
parser.add_argument("--shift", default="0.48", help="um that the moved rectangle goes along its edge")
args = parser.parse_args()
os.makedirs(args.folder, exist_ok=True)
lines = open(args.lef).read().splitlines(keepends=True)


def text(value):
    return format(value.normalize(), "f")


# SOURCE
macro = re.search(r"^MACRO (\S+)", "".join(lines), re.M).group(1)
width = decimal.Decimal(re.search(r"^\s*SIZE (\S+) BY \S+ ;", "".join(lines), re.M).group(1))
signal_pins = []
pin = use = layer = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin, use = words[1], None
    elif words[:1] == ["USE"]:
        use = words[1]
    elif words[:1] == ["LAYER"] and pin:
        layer = words[1]
    elif words[:1] == ["RECT"] and pin and use == "SIGNAL":
        signal_pins.append((pin, layer, index))
        pin = None
    elif words[:1] == ["OBS"]:
        break
if len(signal_pins) < 2:
    raise SystemExit(f"{args.lef}: fewer than two signal pins with a rectangle")
cases = []


def write(name, content):
    path = os.path.join(args.folder, f"{name}.lef")
    with open(path, "w") as out:
        out.write(content)
    return path


# ONE RECTANGLE MOVED
# The first signal pin's first rectangle goes along the edge that it sits on.
pin, layer, index = signal_pins[0]
corners = [decimal.Decimal(word) for word in lines[index].split()[1:5]]
shift = decimal.Decimal(args.shift)
along_y = corners[0] == 0 or corners[2] == width
moved = [value + (shift if (position % 2 == 1) == along_y else 0) for position, value in enumerate(corners)]
indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
copy = list(lines)
copy[index] = f"{indent}RECT  {' '.join(map(text, moved))} ;\n"
path = write("moved", "".join(copy))
cases.append(("moved", path, f"FAIL pin-compare: {macro} pin {pin}: {layer} rectangle "
              f"({' '.join(map(text, corners))}) moved to ({' '.join(map(text, moved))})"))

# ONE PIN RENAMED
pin = signal_pins[-1][0]
renamed = re.sub(r"^([^\[]*)", r"\1_renamed", pin)
copy = [re.sub(rf"^(\s*(PIN|END) ){re.escape(pin)}$", rf"\g<1>{renamed}", line.rstrip("\n")) + "\n" for line in lines]
path = write("renamed", "".join(copy))
cases.append(("renamed", path, f"FAIL pin-compare: {macro}: pin {pin} missing in {path}"))

# PORT CUT SHORT
# The file ends after two coordinates of the first signal pin's rectangle.
pin, layer, index = signal_pins[0]
words = lines[index].split()
path = write("truncated", "".join(lines[:index]) + f"{indent}{' '.join(words[:3])}\n")
cases.append(("truncated", path, f"FAIL pin-compare: {path}: line {index + 1}: cannot parse"))

# NO PIN, NO MACRO, NO FILE
kept, inside = [], None
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        inside = words[1]
    elif inside is None:
        kept.append(line)
    elif words == ["END", inside]:
        inside = None

path = write("no_pin", "".join(kept))
cases.append(("no_pin", path, f"FAIL pin-compare: {path}: macro {macro} has no PIN"))

path = write("no_macro", "".join(lines[:next(i for i, line in enumerate(lines) if line.startswith("MACRO"))]))
cases.append(("no_macro", path, f"FAIL pin-compare: {path}: no MACRO"))

path = os.path.join(args.folder, "absent.lef")
if os.path.exists(path):
    os.remove(path)
cases.append(("absent", path, f"FAIL pin-compare: {path}: no such file"))

with open(os.path.join(args.folder, "cases.tsv"), "w") as table:
    for case in cases:
        table.write("\t".join(case) + "\n")
        print(f"{case[0]}: {case[2]}")
