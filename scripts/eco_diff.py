#!/usr/bin/env python3
"""Cells and net wiring that differ between two DEF files of one block."""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL eco-diff: {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if match is None:
        fail(f"no {name} section")
    return match.group(1)


def components(text):
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        cells[match.group(1)] = (match.group(2), place.groups()[1:] if place else None)
    return cells


def nets(text):
    wiring = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS"), re.S | re.M):
        body = match.group(2)
        pins = sorted(re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0]))
        routes = sorted(line.strip() for line in re.split(r"\+ ROUTED|NEW", body)[1:])
        wiring[match.group(1)] = (pins, routes)
    return wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--fill", default=r"^sg13g2_fill_", help="masters left out of the cell counts")
    args = parser.parse_args()
    start_text = open(args.start).read()
    final_text = open(args.final).read()

    fill = re.compile(args.fill)
    before = {name: cell for name, cell in components(start_text).items() if not fill.search(cell[0])}
    after = {name: cell for name, cell in components(final_text).items() if not fill.search(cell[0])}
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])

    old_nets = nets(start_text)
    new_nets = nets(final_text)
    connected = sorted(name for name in new_nets if name not in old_nets or new_nets[name][0] != old_nets[name][0])
    rewired = sorted(name for name in new_nets if name in old_nets and new_nets[name][0] == old_nets[name][0]
                     and new_nets[name][1] != old_nets[name][1])
    dropped = sorted(set(old_nets) - set(new_nets))

    for name in added:
        print(f"added {name} {after[name][0]}")
    for name in removed:
        print(f"removed {name} {before[name][0]}")
    for name in moved:
        print(f"moved {name}")
    for name in resized:
        print(f"resized {name} {before[name][0]} -> {after[name][0]}")
    for name in connected:
        print(f"connected {name}")
    for name in rewired:
        print(f"rerouted {name}")
    for name in dropped:
        print(f"dropped {name}")
    print(f"cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}; "
          f"nets with new connections {len(connected)}, rerouted without {len(rewired)}, dropped {len(dropped)}")


if __name__ == "__main__":
    main()
