import argparse
import math
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LOGIC = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_mux2_1",
         "sg13g2_xor2_1", "sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1"]
DRIVERS = ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16", "sg13g2_inv_8", "sg13g2_inv_16"]
FILLERS = ["sg13g2_decap_4", "sg13g2_decap_8", "sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"]

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", default="constraints/reacq_lane.func.sdc", help="read for the data transition limit")
parser.add_argument("--length", type=float, default=200.0, help="net length in um on Metal2 or Metal3")
parser.add_argument("--gates", type=int, default=4, help="gate inputs on the net")
parser.add_argument("--buffers", nargs="+", default=["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8"])
args = parser.parse_args()


def groups(text, kind):
    found, depth, header = {}, 0, None
    for brace in re.finditer(r"[{}]", text):
        if brace.group() == "{":
            if depth == 0:
                opening = brace.end()
                header = re.search(rf"\b{kind} \(\"?(\w+)\"?\) $", text[max(0, brace.start() - 100):brace.start()])
            depth += 1
        else:
            depth -= 1
            if depth == 0 and header:
                found[header.group(1)] = text[opening:brace.start()]
    return found


def attribute(text, name):
    found = re.search(rf"^\s*{name} : \"?([^\";]+)\"?;", text, re.M)
    return found.group(1) if found else None


def table(text, kind):
    found = re.search(rf"{kind} \(\w+\) \{{\s*index_1 \(\"([^\"]*)\"\);\s*index_2 \(\"([^\"]*)\"\);\s*values \((.*?)\);",
                      text, re.S)
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", found.group(3))]
    return [float(value) for value in found.group(1).split(",")], [float(value) for value in found.group(2).split(",")], rows


def lookup(data, first, second):
    index_1, index_2, rows = data

    def bracket(index, value):
        position = min(max(sum(value > point for point in index) - 1, 0), len(index) - 2)
        return position, (value - index[position]) / (index[position + 1] - index[position])

    i, u = bracket(index_1, first)
    j, v = bracket(index_2, second)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


# LIBERTY AND LEF
cells = {}
units = {}
for corner, suffix in CORNERS.items():
    path = PLATFORM / f"lib/sg13g2_stdcell_{suffix}.lib"
    text = path.read_text()
    units[corner] = attribute(text, "leakage_power_unit")
    cells[corner] = groups(next(iter(groups(text, "library").values())), "cell")
    missing = [cell for cell in LOGIC + DRIVERS + FILLERS + ["sg13g2_tielo"] + args.buffers if cell not in cells[corner]]
    if missing or units[corner] != "1pW":
        sys.exit(f"{path}: missing {' '.join(missing)}, leakage unit {units[corner]}")

lef = (PLATFORM / "lef/sg13g2_stdcell.lef").read_text()
site_width = float(re.search(r"SITE\s+CoreSite.*?SIZE\s+([\d.]+)\s+BY", lef, re.S).group(1))


def size(cell):
    found = re.search(rf"^MACRO {cell}\n.*?SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.S | re.M)
    if not found:
        sys.exit(f"{cell}: no macro in the cell LEF")
    return float(found.group(1)), float(found.group(2))


def inputs(body):
    return {name: float(attribute(pin, "capacitance")) for name, pin in groups(body, "pin").items()
            if attribute(pin, "direction") == "input"}


# Spare inputs are all tied low, so the state with every input low is the one that leaks in silicon.
def tied_leakage(body):
    pins = inputs(body)
    values = []
    for group in re.findall(r"leakage_power \(\) \{(.*?)\}", body, re.S):
        literals = set(re.split(r"[&*\s]+", attribute(group, "when") or ""))
        if pins and all(f"!{pin}" in literals for pin in pins):
            values.append(float(attribute(group, "value")))
    return max(values) if values else float(attribute(body, "cell_leakage_power"))


# CELL TABLE
print(f"leakage in nW (Liberty unit {units['typ']}); 'tied' is the state with every input low; input pins in fF at typ")
print(f"{'cell':17} {'width':>6} {'sites':>5} {'area':>7} {'slow':>7} {'tied':>7} {'typ':>7} {'tied':>7}"
      f" {'fast':>7} {'tied':>7}  inputs")
for cell in ["sg13g2_tielo"] + LOGIC + DRIVERS + FILLERS:
    width, height = size(cell)
    line = f"{cell:17} {width:6.2f} {round(width / site_width):5d} {float(attribute(cells['typ'][cell], 'area')):7.2f}"
    for corner in CORNERS:
        body = cells[corner][cell]
        line += f" {float(attribute(body, 'cell_leakage_power')) / 1e3:7.3f} {tied_leakage(body) / 1e3:7.3f}"
    pins = inputs(cells["typ"][cell])
    print(line + "  " + " ".join(f"{pin}={value * 1e3:.2f}" for pin, value in pins.items()))

# NET AT THE SLOW CORNER
sdc = Path(args.sdc).read_text()
found = re.search(r"^set_max_transition ([\d.]+) \[current_design\]", sdc, re.M)
if not found:
    sys.exit(f"{args.sdc}: no set_max_transition on the design")
limit = float(found.group(1))

rc = {}
for layer, resistance, capacitance in re.findall(
        r"set_layer_rc -layer (Metal[23]) -resistance (\S+) -capacitance (\S+)", (PLATFORM / "setRC.tcl").read_text()):
    rc[layer] = (float(resistance), float(capacitance))
if len(rc) != 2:
    sys.exit("setRC.tcl: no Metal2 or Metal3 values")
ohms_per_um = max(value[0] for value in rc.values()) * 1e3
pf_per_um = max(value[1] for value in rc.values())
gate = max(max(inputs(cells["slow"][cell]).values()) for cell in LOGIC)


def far_slew(body, length, input_slew):
    wire = pf_per_um * length
    load = wire + args.gates * gate
    pin = next(pin for pin in groups(body, "pin").values() if attribute(pin, "direction") == "output")
    near = max(lookup(table(pin, kind), input_slew, load) for kind in ("rise_transition", "fall_transition"))
    elmore = ohms_per_um * length * (wire / 2 + args.gates * gate) * 1e-3
    return load, near, math.hypot(near, math.log(9) * elmore), float(attribute(pin, "max_capacitance"))


print()
print(f"slow corner, {args.length:g} um at {pf_per_um * 1e3:.4f} fF/um and {ohms_per_um:.3f} ohm/um (the larger of "
      f"Metal2 and Metal3 in setRC.tcl), {args.gates} gate inputs of {gate * 1e3:.2f} fF, limit {limit} ns from {args.sdc}")
print("output slew in ns at the pin for an input slew of 0.33 ns and of the limit, and at the far end for the limit;"
      " reach is the length at which the far end meets the limit or the load max_capacitance")
print(f"{'buffer':14} {'max cap pF':>10} {'load fF':>8} {'pin 0.33':>9} {'pin limit':>10} {'far limit':>10}"
      f" {'reach um':>9}")
for cell in args.buffers:
    body = cells["slow"][cell]
    load, near, far, max_capacitance = far_slew(body, args.length, 0.3294)
    _, near_worst, far_worst, _ = far_slew(body, args.length, limit)
    low, high = 0.0, 20000.0
    for _ in range(60):
        middle = (low + high) / 2
        load_middle, _, slew_middle, _ = far_slew(body, middle, limit)
        low, high = (middle, high) if slew_middle < limit and load_middle < max_capacitance else (low, middle)
    print(f"{cell:14} {max_capacitance:10.3f} {load * 1e3:8.1f} {near:9.3f} {near_worst:10.3f} {far_worst:10.3f} {low:9.0f}")
