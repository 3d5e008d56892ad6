#!/usr/bin/env python3
"""Writes a copy of a DEF with one wire of the first routed net outside a change list moved 0.48 um."""

import re
import sys

source, output, changes = sys.argv[1:4]
changed = set()
for line in open(changes):
    fields = line.rstrip("\n").split("\t")
    if len(fields) >= 5 and not line.startswith("#"):
        changed.update({fields[3], fields[4]})

lines = open(source).read().split("\n")
in_nets = False
net = None
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets and line.startswith("    - "):
        net = line.split()[1].replace("\\", "")
    elif in_nets and net not in changed and net is not None:
        match = re.match(r"^(\s+NEW Metal3 \( )(\d+)( \d+ \) \( )(\d+)( \* \).*)$", line)
        if match:
            shift = 480
            lines[number] = f"{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}{int(match.group(4)) + shift}{match.group(5)}"
            print(f"moved a Metal3 wire of {net} by 0.48 um: {line.strip()}")
            break
else:
    sys.exit("no wire to move")
open(output, "w").write("\n".join(lines))
