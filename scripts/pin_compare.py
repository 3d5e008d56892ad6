#!/usr/bin/env python3
import argparse
import decimal
import os
import re
import sys

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)$")
DIRECTIONS = {("INPUT",), ("OUTPUT",), ("OUTPUT", "TRISTATE"), ("INOUT",), ("FEEDTHRU",)}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}
ANTENNA_FIGURES = {
    "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA",
    "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR",
}


class Unreadable(Exception):
    pass


def number(word):
    if not NUMBER.match(word):
        raise ValueError(word)
    return decimal.Decimal(word)


def text(value):
    return format(value.normalize(), "f")


def point_text(values):
    return " ".join(text(value) for value in values)


# LEF READER
# Only the statements that an abstract of this flow holds are read. Any other
# line inside a MACRO, PIN or PORT stops the compare, since a shape that is
# not read could differ unseen. Antenna figures are checked for form only,
# because they follow the wiring inside the outline. OBS is skipped whole.
def location(macro, pin, port):
    if port is not None:
        return f"PORT of pin {pin['name']}"
    if pin:
        return f"pin {pin['name']}"
    return f"macro {macro['name']}" if macro else "library"


def read_lef(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    macros = []
    macro = pin = port = layer = None
    in_obs = False
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            where = location(macro, pin, port)

            def fail():
                raise Unreadable(f"{path}: line {count}: cannot parse '{' '.join(line.split())}' in {where}")

            statement = words[-1] == ";" and words.count(";") == 1
            keyword = words[0]

            # OBSTRUCTIONS
            if in_obs:
                if words == ["END"]:
                    in_obs = False
                continue

            # PORT
            if port is not None:
                if words == ["END"]:
                    if not port:
                        fail()
                    pin["ports"].append(frozenset(port))
                    port = None
                elif keyword == "LAYER" and statement and len(words) == 3:
                    layer = words[1]
                elif keyword == "RECT" and statement and len(words) == 6 and layer:
                    try:
                        x1, y1, x2, y2 = (number(word) for word in words[1:5])
                    except ValueError:
                        fail()
                    port.add((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                else:
                    fail()

            # PIN
            elif pin is not None:
                if keyword == "END" and len(words) == 2:
                    if words[1] != pin["name"]:
                        fail()
                    macro["pins"][pin["name"]] = pin
                    pin = None
                elif keyword == "PORT" and len(words) == 1:
                    port, layer = set(), None
                elif keyword == "DIRECTION" and statement and tuple(words[1:-1]) in DIRECTIONS and not pin["direction"]:
                    pin["direction"] = " ".join(words[1:-1])
                elif keyword == "USE" and statement and len(words) == 3 and words[1] in USES and not pin["use"]:
                    pin["use"] = words[1]
                elif keyword == "ANTENNAMODEL" and statement and len(words) == 3 and re.match(r"OXIDE[1-4]$", words[1]):
                    pass
                elif keyword in ANTENNA_FIGURES and statement and len(words) in (3, 5) and NUMBER.match(words[1]) \
                        and (len(words) == 3 or words[2] == "LAYER"):
                    pass
                else:
                    fail()

            # MACRO
            elif macro is not None:
                if keyword == "END" and len(words) == 2:
                    if words[1] != macro["name"]:
                        fail()
                    macros.append(macro)
                    macro = None
                elif keyword == "PIN" and len(words) == 2:
                    if words[1] in macro["pins"]:
                        fail()
                    pin = {"name": words[1], "direction": None, "use": None, "ports": []}
                elif keyword == "OBS" and len(words) == 1:
                    in_obs = True
                elif keyword in ("FOREIGN", "CLASS", "SYMMETRY") and statement and len(words) >= 3:
                    pass
                elif keyword == "SIZE" and statement and len(words) == 5 and words[2] == "BY" and not macro["size"]:
                    try:
                        macro["size"] = (number(words[1]), number(words[3]))
                    except ValueError:
                        fail()
                elif keyword == "ORIGIN" and statement and len(words) == 4 and not macro["origin"]:
                    try:
                        macro["origin"] = (number(words[1]), number(words[2]))
                    except ValueError:
                        fail()
                else:
                    fail()

            # LIBRARY
            elif keyword == "MACRO":
                if len(words) != 2:
                    fail()
                macro = {"name": words[1], "size": None, "origin": None, "pins": {}}

    if macro:
        raise Unreadable(f"{path}: ends inside {location(macro, pin, port)}")
    if not macros:
        raise Unreadable(f"{path}: no MACRO")
    if len(macros) > 1:
        raise Unreadable(f"{path}: {len(macros)} macros, one expected")
    macro = macros[0]
    if not macro["pins"]:
        raise Unreadable(f"{path}: macro {macro['name']} has no PIN")
    if not macro["size"]:
        raise Unreadable(f"{path}: macro {macro['name']} has no SIZE")
    macro["origin"] = macro["origin"] or (decimal.Decimal(0), decimal.Decimal(0))
    return macro


# COMPARE
def shape_text(shape):
    return f"{shape[0]} rectangle ({point_text(shape[1])})"


def size_of(shape):
    x1, y1, x2, y2 = shape[1]
    return (x2 - x1, y2 - y1)


def compare_shapes(old, new, new_path):
    """Pairs lost and new shapes as moves, on the same layer first."""
    lost = sorted(set().union(*old["ports"]) - set().union(*new["ports"]))
    found = sorted(set().union(*new["ports"]) - set().union(*old["ports"]))
    lines = []
    for same_layer in (True, False):
        for shape in list(lost):
            match = next((other for other in found if not same_layer or other[0] == shape[0]), None)
            if match is None:
                continue
            lost.remove(shape)
            found.remove(match)
            verb = "moved to" if size_of(shape) == size_of(match) else "changed to"
            target = f"({point_text(match[1])})" if match[0] == shape[0] else shape_text(match)
            lines.append(f"{shape_text(shape)} {verb} {target}")
    lines += [f"{shape_text(shape)} missing in {new_path}" for shape in lost]
    lines += [f"{shape_text(shape)} only in {new_path}" for shape in found]
    if not lines and sorted(map(sorted, old["ports"])) != sorted(map(sorted, new["ports"])):
        lines.append(f"the same shapes in {len(old['ports'])} PORT blocks, {len(new['ports'])} in {new_path}")
    return lines


def compare(old, new, old_path, new_path):
    name = old["name"]
    lines = []
    if new["name"] != name:
        lines.append(f"{name}: macro {name} in {old_path}, {new['name']} in {new_path}")
    if new["size"] != old["size"]:
        lines.append(f"{name}: outline {' x '.join(map(text, old['size']))} changed to {' x '.join(map(text, new['size']))}")
    if new["origin"] != old["origin"]:
        lines.append(f"{name}: origin ({point_text(old['origin'])}) changed to ({point_text(new['origin'])})")

    lines += [f"{name}: pin {pin} missing in {new_path}" for pin in sorted(set(old["pins"]) - set(new["pins"]))]
    lines += [f"{name}: pin {pin} only in {new_path}" for pin in sorted(set(new["pins"]) - set(old["pins"]))]

    for pin in sorted(set(old["pins"]) & set(new["pins"])):
        before, after = old["pins"][pin], new["pins"][pin]
        for item in ("direction", "use"):
            if before[item] != after[item]:
                lines.append(f"{name} pin {pin}: {item} {before[item] or 'none'} changed to {after[item] or 'none'}")
        lines += [f"{name} pin {pin}: {line}" for line in compare_shapes(before, after, new_path)]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="abstract of the release that holds the outline and pins")
    parser.add_argument("new", help="abstract that must keep them")
    args = parser.parse_args()

    try:
        old = read_lef(args.old)
        new = read_lef(args.new)
    except Unreadable as problem:
        print(f"FAIL pin-compare: {problem}")
        return 2

    differences = compare(old, new, args.old, args.new)
    for line in differences:
        print(f"FAIL pin-compare: {line}")
    if differences:
        print(f"FAIL pin-compare: {old['name']}: {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        return 1
    print(f"PASS pin-compare: {old['name']}: {len(old['pins'])} pins, outline {' x '.join(map(text, old['size']))}, equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
