#!/usr/bin/env python3
"""Write a level's design description for a speed grade's sources, constraints and clocks."""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--source", dest="folder", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--bench-timescale")
parser.add_argument("periods", nargs="+", help="port=period_ns")
options = parser.parse_args()

design = json.load(open(options.source))


def moved(path):
    if path.startswith("constraints/"):
        moved_path = os.path.join(options.sdc, os.path.basename(path))
        if not os.path.exists(moved_path):
            raise SystemExit(f"FAIL grade-design: no {moved_path}")
        return moved_path
    if path.startswith(("rtl/", "doc/")):
        return f"{options.folder}/{path}"
    return path


periods = {}
for item in options.periods:
    port, _, value = item.partition("=")
    periods[port] = float(value)

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["spec"] = moved(design["spec"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

if options.bench_timescale:
    design["bench"]["timescale"] = options.bench_timescale

found = set()
for clock in design["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]
        found.add(clock["port"])
missing = [port for port in periods if port not in found and not (port == "ctl_clk" and design["top"] != "reacq_top")]
if missing:
    raise SystemExit(f"FAIL grade-design: no clock {' '.join(missing)} in {options.source}")

with open(options.output, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
