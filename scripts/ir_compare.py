#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

NETS = ("VDD", "VSS")
CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
RAIL_LAYER = "Metal1"


def fail(message):
    print(f"FAIL ir-compare: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: cannot be read ({error})")


def read_table(path, header, numeric):
    text = read_text(path)
    if not text:
        fail(f"{path}: empty")
    if not text.endswith("\n"):
        fail(f"{path}: ends inside a line, so the file is cut short")
    lines = text.splitlines()
    if not lines or lines[0] != header:
        fail(f"{path}: the header is not the solver's")
    width = header.count(",") + 1
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != width:
            fail(f"{path}:{number}: {len(fields)} fields where {width} are expected")
        try:
            rows.append(tuple(float(field) if index in numeric else field for index, field in enumerate(fields)))
        except ValueError:
            fail(f"{path}:{number}: a field is not a number")
    if not rows:
        fail(f"{path}: no rows")
    return rows


def log_figure(path, text, label):
    match = re.search(rf"{label}\s*:\s*(\S+)", text)
    if match is None:
        fail(f"{path}: no '{label}' line")
    try:
        return float(match.group(1))
    except ValueError:
        fail(f"{path}: '{label}' is not a number")


def tcl_list(path, text, name):
    match = re.search(rf"^set ::so::{name} \[list (.*)\]$", text, re.M)
    if match is None:
        fail(f"{path}: no {name} list")
    return match.group(1)


def plain(name):
    return name.replace("\\", "")


# ONE NET OF ONE RUN
def read_net(folder, net):
    log_path = folder / f"{net}.log"
    log = read_text(log_path)
    if "SCRIPT FINISHED" not in log:
        fail(f"{log_path}: the analysis did not finish")
    supply = log_figure(log_path, log, "Supply voltage")
    worst = log_figure(log_path, log, "Worstcase IR drop")
    resistors = int(log_figure(log_path, log, "Number of resistors"))

    script_path = folder / f"{net}.tcl"
    script = read_text(script_path)
    sources = [(layer, tuple(int(value) for value in box)) for layer, *box in
               re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                          tcl_list(script_path, script, "sources"))]
    if not sources:
        fail(f"{script_path}: no source shapes")
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', tcl_list(script_path, script, "watts"))
    watts = {plain(name): float(value) for name, value in zip(words[0::2], words[1::2])}
    words = re.findall(r'"([^"]*)"', tcl_list(script_path, script, "ohms"))
    ohms = {layer: float(value) for layer, value in zip(words[0::2], words[1::2])}
    if RAIL_LAYER not in ohms:
        fail(f"{script_path}: no resistance for {RAIL_LAYER}")

    segments = read_table(folder / f"{net}.current.csv", CURRENT_HEADER, {1, 2, 4, 5, 6})
    if len(segments) != resistors:
        fail(f"{folder / net}.current.csv: {len(segments)} segments, the log counts {resistors} resistors")

    nodes = read_table(folder / f"{net}.voltage.csv", VOLTAGE_HEADER, {3, 4, 5})
    drops = [(abs(row[5] - supply), row) for row in nodes]
    found = max(drops)[0]

    # The log rounds to three digits.
    if abs(found - worst) > 0.005 * worst:
        fail(f"{folder / net}.voltage.csv: worst drop {found * 1e3:.3f} mV, the log gives {worst * 1e3:.3f} mV")
    return {"supply": supply, "worst": worst, "sources": sources, "watts": watts, "ohms": ohms,
            "segments": segments, "drops": drops}


def read_run(folder):
    folder = Path(folder)
    if not folder.is_dir():
        fail(f"{folder}: no such folder")
    run = {net: read_net(folder, net) for net in NETS}
    report = next((path for path in (folder / "report.json", folder.parent / "report.json") if path.is_file()), None)
    if report is None:
        fail(f"{folder}: no report.json beside or above it")
    try:
        checks = json.loads(read_text(report))["checks"]
        run["items"] = [(item["name"], item["text"]) for key in ("ir", "power") for item in checks[key]["items"]]
    except (ValueError, KeyError, TypeError):
        fail(f"{report}: no ir and power items")
    return run


# LAYOUT
def read_layout(def_path, lef_paths):
    text = read_text(def_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and special and components):
        fail(f"{def_path}: UNITS, SPECIALNETS or COMPONENTS missing")
    scale = float(units.group(1))

    sizes = {}
    for lef in lef_paths:
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", read_text(lef), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if "CLASS BLOCK" in body and size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    masters = Counter()
    partitions = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components.group(1), re.M):
        masters[master] += 1
        if master in sizes:
            width, height = sizes[master][::-1] if orient in ("E", "W", "FE", "FW") else sizes[master]
            left, bottom = int(x) / scale, int(y) / scale
            partitions.append((plain(name), left, bottom, left + width, bottom + height))
    if not partitions:
        fail(f"{def_path}: no instance of a block in the LEF given ({', '.join(lef_paths) or 'none'})")
    partitions.sort(key=lambda box: box[2])

    soft = [int(top) / scale for top in re.findall(r"PLACEMENT \+ SOFT RECT \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text)]
    rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)})
    if len(rows) < 2:
        fail(f"{def_path}: fewer than two rows")
    pitch = min(high - low for low, high in zip(rows, rows[1:])) / scale

    rails = {}
    wiring = Counter()
    for net, body in re.findall(r"^\s*- (\S+) .*?\+ USE \w+\n(.*?);\s*$", special.group(1), re.S | re.M):
        for layer, width, shape, x, y, rest in re.findall(
                r"(?:NEW|\+ ROUTED) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \)(.*)", body):
            via = re.match(r" (\w+)", rest)
            wiring[net, layer, shape.lower(), "via " + via.group(1) if via else "wire"] += 1
            if layer == RAIL_LAYER and shape == "FOLLOWPIN":
                rails[net, round(int(y) / scale, 3)] = int(width) / scale
    return {"scale": scale, "special": special.group(1), "masters": masters, "partitions": partitions,
            "strip": max(soft + [box[4] for box in partitions]), "pitch": pitch, "rails": rails, "wiring": wiring}


def region_of(layout, x, y):
    partitions = layout["partitions"]
    for name, left, bottom, right, top in partitions:
        if left <= x <= right and bottom <= y <= top:
            return name
    if y >= layout["strip"]:
        return "north strip"
    if x < min(box[1] for box in partitions):
        return "west margin"
    if x > max(box[3] for box in partitions):
        return "east edge"
    below = [box[0] for box in partitions if box[4] <= y]
    above = [box[0] for box in partitions if box[2] >= y]
    return f"channel {above[0] if above else 'strip'}/{below[-1] if below else 'edge'}"


# BARE RAIL
# One rail of the given width and sheet resistance, loaded by the cells on it,
# between two feed points held at their solved drops. No other metal takes part.
def rail_estimate(loads, ends, width, sheet):
    merged = defaultdict(float)
    for x, current in loads:
        if ends[0][0] < x < ends[1][0]:
            merged[round(x, 3)] += current
    points = [(ends[0][0], 0.0)] + sorted(merged.items()) + [(ends[1][0], 0.0)]
    count = len(points)
    conductance = [width / (sheet * max(points[k + 1][0] - points[k][0], 1e-3)) for k in range(count - 1)]
    diagonal = [1.0] + [conductance[k - 1] + conductance[k] for k in range(1, count - 1)] + [1.0]
    lower = [0.0] + [-conductance[k - 1] for k in range(1, count - 1)] + [0.0]
    upper = [0.0] + [-conductance[k] for k in range(1, count - 1)] + [0.0]
    known = [ends[0][1]] + [points[k][1] for k in range(1, count - 1)] + [ends[1][1]]
    for k in range(1, count):
        factor = lower[k] / diagonal[k - 1]
        diagonal[k] -= factor * upper[k - 1]
        known[k] -= factor * known[k - 1]
    drop = [0.0] * count
    drop[-1] = known[-1] / diagonal[-1]
    for k in range(count - 2, -1, -1):
        drop[k] = (known[k] - upper[k] * drop[k + 1]) / diagonal[k]
    return max(zip(drop, (point[0] for point in points)))


def channel_rails(run, net, layout, volts):
    # A channel's rails run the whole width, so their feeds in the margins count too.
    half = layout["pitch"] / 2
    middle = (min(box[1] for box in layout["partitions"]) + max(box[3] for box in layout["partitions"])) / 2
    channel = {y: region_of(layout, middle, y) for rail_net, y in layout["rails"] if rail_net == net}
    feeds = defaultdict(list)
    for segment in run[net]["segments"]:
        y = round(segment[5], 3)
        if segment[0] == RAIL_LAYER and segment[3] != RAIL_LAYER and channel.get(y, "").startswith("channel"):
            feeds[channel[y], y].append((segment[4], segment[6]))
    rail_of = {}
    for _, y in feeds:
        for step in range(-int(half * 1000), int(half * 1000) + 1):
            rail_of.setdefault(round(y + step / 1000, 3), y)

    nodes = defaultdict(list)
    for drop, row in run[net]["drops"]:
        y = rail_of.get(round(row[4], 3))
        if y is not None:
            nodes[channel[y], y].append((row[3], drop, run[net]["watts"].get(plain(row[0]), 0.0) / volts))
    pieces = Counter()
    for segment in run[net]["segments"]:
        if segment[0] == segment[3] == RAIL_LAYER:
            y = rail_of.get(round(segment[2], 3))
            if y is not None and rail_of.get(round(segment[5], 3)) == y:
                pieces[channel[y], y] += 1

    rails = []
    for (region, y), vias in sorted(feeds.items()):
        if not nodes[region, y]:
            continue
        fed = sum(current for _, current in vias)
        peak = max(nodes[region, y], key=lambda node: node[1])
        if region_of(layout, peak[0], y) != region:
            continue
        west = max((x for x, _ in vias if x < peak[0]), default=None)
        east = min((x for x, _ in vias if x > peak[0]), default=None)
        estimate = None
        if west is not None and east is not None:
            ends = [(end, min(nodes[region, y], key=lambda node: abs(node[0] - end))[1]) for end in (west, east)]
            loads = [(x, current) for x, _, current in nodes[region, y]]
            estimate = rail_estimate(loads, ends, layout["rails"][net, y], run[net]["ohms"][RAIL_LAYER])
        rails.append((region, y, fed, peak, pieces[region, y], estimate))
    return rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="sign-off's ir folder of the earlier release")
    parser.add_argument("after", help="sign-off's ir folder of the later release")
    parser.add_argument("--def", dest="defs", nargs=2, metavar=("BEFORE", "AFTER"), help="the two final DEF files")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the hardened partitions placed in the DEF")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    runs = {"before": read_run(args.before), "after": read_run(args.after)}
    layouts = {}
    if args.defs:
        layouts = {release: read_layout(path, args.lef) for release, path in zip(runs, args.defs)}
    scale = layouts["before"]["scale"] if layouts else 1000.0
    volts = runs["before"]["VDD"]["supply"]

    # SIGN-OFF ITEMS
    for release, run in runs.items():
        for name, text in run["items"]:
            if name.startswith(("drop/", "total")):
                print(f"{release:6s} {name:9s} {text}")

    # SEGMENTS AND CURRENT
    print("\nsegments by layer pair: count before, after; summed current before, after (mA)")
    for net in NETS:
        pairs = {release: defaultdict(lambda: [0, 0.0]) for release in runs}
        for release, run in runs.items():
            for segment in run[net]["segments"]:
                pair = pairs[release][f"{segment[0]}-{segment[3]}"]
                pair[0] += 1
                pair[1] += segment[6]
        for pair in sorted(set(pairs["before"]) | set(pairs["after"])):
            before, after = pairs["before"][pair], pairs["after"][pair]
            print(f"{net} {pair:20s} {before[0]:7d} {after[0]:7d}  {before[1] * 1e3:9.4f} {after[1] * 1e3:9.4f}")
        for release, run in runs.items():
            power = sum(run[net]["watts"].values())
            print(f"{net} {release}: {len(run[net]['drops'])} nodes, {len(run[net]['watts'])} instances with power, "
                  f"{power * 1e3:.3f} mW, {power / volts * 1e3:.3f} mA")

    # SOURCES
    print("\nsource shapes and the current that leaves them (mA)")
    for net in NETS:
        drawn = {}
        for release, run in runs.items():
            boxes = [(layer, [value / scale for value in box]) for layer, box in run[net]["sources"]]
            drawn[release] = [0.0] * len(boxes)
            for segment in run[net]["segments"]:
                if segment[0] == segment[3]:
                    continue
                for layer, x, y in ((segment[0], segment[1], segment[2]), (segment[3], segment[4], segment[5])):
                    for index, (source_layer, box) in enumerate(boxes):
                        if layer == source_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                            drawn[release][index] += segment[6]
            print(f"{net} {release}: {len(boxes)} shapes on {', '.join(sorted({layer for layer, _ in boxes}))}, "
                  f"total {sum(drawn[release]) * 1e3:.3f}, least {min(drawn[release]) * 1e3:.3f}, "
                  f"most {max(drawn[release]) * 1e3:.3f}")
        if runs["before"][net]["sources"] != runs["after"][net]["sources"]:
            print(f"{net}: the source shapes differ")
            continue
        changes = sorted(range(len(drawn["before"])), key=lambda k: -abs(drawn["after"][k] - drawn["before"][k]))
        for index in changes[:3]:
            box = runs["before"][net]["sources"][index][1]
            print(f"{net} shape at y {(box[1] + box[3]) / 2 / scale:.3f}: {drawn['before'][index] * 1e3:.4f} -> "
                  f"{drawn['after'][index] * 1e3:.4f}")

    # WORST NODES
    print("\nworst nodes: drop (mV), instance, location (um)")
    for net in NETS:
        for release, run in runs.items():
            for drop, row in sorted(run[net]["drops"], reverse=True)[:args.worst]:
                place = f" {region_of(layouts[release], row[3], row[4])}" if layouts else ""
                print(f"{net} {release:6s} {drop * 1e3:6.3f} {row[0]} ({row[3]:.2f}, {row[4]:.2f}){place}")

    if not layouts:
        return

    # SUPPLY WIRING
    same = layouts["before"]["special"] == layouts["after"]["special"]
    print(f"\nsupply wiring in SPECIALNETS: {'identical' if same else 'different'}")
    for kind in sorted(set(layouts["before"]["wiring"]) | set(layouts["after"]["wiring"])):
        print(f"  {' '.join(kind):44s} {layouts['before']['wiring'][kind]:6d} {layouts['after']['wiring'][kind]:6d}")
    print("masters whose count changed")
    for master in sorted(set(layouts["before"]["masters"]) | set(layouts["after"]["masters"])):
        before, after = layouts["before"]["masters"][master], layouts["after"]["masters"][master]
        if before != after:
            print(f"  {master:28s} {before:6d} {after:6d} {after - before:+6d}")

    # REGIONS
    print("\nregions: nodes, current (mA), worst drop (mV) and where; change at the nodes that kept their place (mV)")
    for net in NETS:
        table = defaultdict(dict)
        place = {}
        for release, run in runs.items():
            for drop, row in run[net]["drops"]:
                region = region_of(layouts[release], row[3], row[4])
                entry = table[region].setdefault(release, [0, 0.0, (0.0, None)])
                entry[0] += 1
                entry[1] += run[net]["watts"].get(plain(row[0]), 0.0) / volts
                entry[2] = max(entry[2], (drop, row), key=lambda item: item[0])
                place[release, row[0]] = (row[3], row[4], drop, region)
        kept = defaultdict(list)
        for (release, name), (x, y, drop, region) in place.items():
            later = place.get(("after", name))
            if release == "before" and later and later[:2] == (x, y):
                kept[region].append((later[2] - drop, x, y))
        for region in sorted(table):
            for release in runs:
                count, current, (drop, row) = table[region].get(release, [0, 0.0, (0.0, None)])
                where = f"{row[0]} ({row[3]:.1f}, {row[4]:.1f})" if row else "-"
                print(f"{net} {region:26s} {release:6s} {count:6d} {current * 1e3:8.3f} {drop * 1e3:6.3f} {where}")
            if kept[region]:
                changes = sorted(kept[region])
                mean = sum(change[0] for change in changes) / len(changes)
                print(f"{net} {region:26s} change {len(changes)} nodes, mean {mean * 1e3:+.3f}, "
                      f"largest fall {changes[0][0] * 1e3:+.3f} at ({changes[0][1]:.1f}, {changes[0][2]:.1f}), "
                      f"largest rise {changes[-1][0] * 1e3:+.3f} at ({changes[-1][1]:.1f}, {changes[-1][2]:.1f})")

    # CHANNEL RAILS
    print(f"\nchannel rails: feed current (uA), peak drop (mV) at x (um), drop per current (mV/uA), "
          f"{RAIL_LAYER} segments, bare-rail peak (mV) at x (um)")
    for net in NETS:
        for release, run in runs.items():
            for region, y, fed, peak, pieces, estimate in channel_rails(run, net, layouts[release], volts):
                bare = f"{estimate[0] * 1e3:6.2f} {estimate[1]:7.1f}" if estimate else "     -"
                ratio = f"{peak[1] * 1e3 / (fed * 1e6):7.4f}" if fed > 0 else "unfed"
                print(f"{net} {region:22s} y {y:8.2f} {release:6s} {fed * 1e6:7.1f} {peak[1] * 1e3:6.2f} "
                      f"{peak[0]:7.1f} {ratio} {pieces:6d} {bare}")


if __name__ == "__main__":
    main()
