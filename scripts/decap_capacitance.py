import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
NETLIST = KIT / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
SPICEINIT = KIT / "libs.tech/ngspice/.spiceinit"
CELL_LEF = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
CELLS = ["sg13g2_decap_4", "sg13g2_decap_8", "sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"]
CORNERS = {"slow": ("mos_ss", 1.08, 125), "typ": ("mos_tt", 1.20, 25), "fast": ("mos_ff", 1.32, -40)}

parser = argparse.ArgumentParser()
parser.add_argument("--work", default="build/decap", help="folder for the decks, the model set-up and the logs")
parser.add_argument("--cells", nargs="+", default=CELLS)
args = parser.parse_args()

# CELLS IN THE KIT
netlist = NETLIST.read_text()
lef = CELL_LEF.read_text()
site_width = float(re.search(r"SITE\s+CoreSite.*?SIZE\s+([\d.]+)\s+BY", lef, re.S).group(1))
size = {}
for cell in args.cells:
    if not re.search(rf"^\.subckt\s+{cell}\s", netlist, re.M | re.I):
        sys.exit(f"{cell}: no subcircuit in {NETLIST}")
    found = re.search(rf"^MACRO {cell}\n.*?SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.S | re.M)
    if not found:
        sys.exit(f"{cell}: no macro in {CELL_LEF}")
    size[cell] = (float(found.group(1)), float(found.group(2)))

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
shutil.copy(SPICEINIT, work / ".spiceinit")
environment = dict(os.environ, PDK="ihp-sg13g2")

# ONE DECK PER CORNER
# Each cell sits alone on its own supply, so the source current is the cell's.
# Fill cells are empty subcircuits in the kit and should read zero.
rows = []
for corner, (models, supply, temperature) in CORNERS.items():
    deck = [f"* decap and fill cells between VDD and VSS, {corner} corner",
            f".lib cornerMOSlv.lib {models}",
            f".include {NETLIST}",
            f".temp {temperature}"]
    for index, cell in enumerate(args.cells):
        deck += [f"Vsupply{index} vdd{index} 0 dc {supply} ac 1",
                 f"Xcell{index} vdd{index} 0 {cell}"]
    deck += [".control", "op"]
    for index, cell in enumerate(args.cells):
        deck += [f"let leakage{index} = -i(vsupply{index})", f"echo LEAKAGE {cell} $&leakage{index}"]
    deck += ["ac dec 1 1e6 1e8", "echo FREQUENCIES $&frequency"]
    for index, cell in enumerate(args.cells):
        deck += [f"let susceptance{index} = -imag(i(vsupply{index}))", f"echo SUSCEPTANCE {cell} $&susceptance{index}"]
    deck += [".endc", ".end"]
    (work / f"{corner}.sp").write_text("\n".join(deck) + "\n")

    run = subprocess.run(["ngspice", "-b", f"{corner}.sp"], cwd=work, env=environment,
                         capture_output=True, text=True, timeout=300)
    log = run.stdout + run.stderr
    (work / f"{corner}.log").write_text(log)
    errors = [line for line in log.splitlines() if re.match(r"\s*error", line, re.I)]
    if run.returncode != 0 or errors:
        sys.exit(f"{corner}: ngspice exit {run.returncode}, {len(errors)} errors, see {work / corner}.log")

    results = {}
    for line in log.splitlines():
        words = line.split()
        if words[:1] == ["FREQUENCIES"]:
            results["frequencies"] = [float(word) for word in words[1:]]
        elif words[:1] in (["LEAKAGE"], ["SUSCEPTANCE"]):
            results[words[0], words[1]] = [float(word) for word in words[2:]]
    frequencies = results.get("frequencies", [])
    if len(frequencies) != 3:
        sys.exit(f"{corner}: no AC frequencies in {work / corner}.log")
    for cell in args.cells:
        leakage = results.get(("LEAKAGE", cell))
        susceptance = results.get(("SUSCEPTANCE", cell), [])
        if not leakage or len(susceptance) != 3:
            sys.exit(f"{corner}: {cell} has no result in {work / corner}.log")
        capacitance = [value / (2 * math.pi * frequency) for value, frequency in zip(susceptance, frequencies)]
        rows.append((cell, corner, supply, temperature, capacitance, leakage[0] * supply))

# TABLE
print(f"{'cell':16} {'corner':6} {'VDD V':>6} {'T C':>5} {'C 1MHz fF':>10} {'C 100MHz fF':>12}"
      f" {'leak nW':>8} {'fF/um2':>7} {'fF/site':>8}")
for cell, corner, supply, temperature, capacitance, leakage in rows:
    width, height = size[cell]
    femtofarads = capacitance[0] * 1e15 + 0.0
    print(f"{cell:16} {corner:6} {supply:6.2f} {temperature:5d} {femtofarads:10.3f} {capacitance[2] * 1e15 + 0.0:12.3f}"
          f" {leakage * 1e9 + 0.0:8.3f} {femtofarads / (width * height):7.3f}"
          f" {femtofarads / round(width / site_width):8.3f}")
