import argparse
import sys

import klayout.db as db

# STACK
# Oxide of the kit's stack (relative permittivity 4.1), the thickness of each
# metal, the least space of fill to it, the dielectric up to the next metal,
# and the platform's signal wire capacitance in fF/um.
OXIDE = 8.854e-3 * 4.1
LAYERS = {
    "Metal1": (8, 0.42, 0.42, 0.54, 0.169),
    "Metal2": (10, 0.49, 0.42, 0.54, 0.169),
    "Metal3": (30, 0.49, 0.42, 0.54, 0.183),
    "Metal4": (50, 0.49, 0.42, 0.54, 0.166),
    "Metal5": (67, 0.49, 0.42, 0.85, 0.086),
    "TopMetal1": (126, 2.0, 3.0, 2.8, 0.086),
    "TopMetal2": (134, 3.0, 3.0, 2.8, 0.086),
}
ORDER = list(LAYERS)

# Signal wires are the level's own routing no wider than 0.6 um. An edge
# within 1 um of fill on its layer gets the plate coupling at the least fill
# space, doubled for fringe, and wire under or over fill on the next layer
# gets the plate coupling across the dielectric between. Fill is counted as
# grounded, which bounds the coupling of floating fill from above.
NEAR_UM = 1.0
WIDE_UM = 0.6

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
if not layout.has_cell(args.top):
    print(f"FAIL input: {args.gds} has no cell {args.top}")
    sys.exit(1)
top = layout.cell(args.top)
dbu = layout.dbu


def shapes(number, purpose):
    layer = layout.find_layer(number, purpose)
    return db.Region() if layer is None else db.Region(top.shapes(layer))


fill = {name: shapes(LAYERS[name][0], 22) for name in ORDER}
if all(region.is_empty() for region in fill.values()):
    print(f"FAIL input: {args.top} in {args.gds} has no fill")
    sys.exit(1)

# COUPLING BY LAYER
worst, worst_name, added_total, wire_total = 1.0, "", 0.0, 0.0
for index, name in enumerate(ORDER):
    number, thickness, space, dielectric, capacitance = LAYERS[name]
    wires = shapes(number, 0)
    half = round(WIDE_UM / 2 / dbu)
    signal = (wires - wires.sized(-half).sized(half)).merged()
    if signal.is_empty():
        continue
    length = signal.edges().length() * dbu / 2
    near = 0.0
    if not fill[name].is_empty():
        near = signal.edges().inside_part(fill[name].sized(round(NEAR_UM / dbu))).length() * dbu
    lateral = near * 2 * OXIDE * thickness / space
    vertical = 0.0
    for other in (index - 1, index + 1):
        if 0 <= other < len(ORDER) and not fill[ORDER[other]].is_empty():
            gap = dielectric if other > index else LAYERS[ORDER[other]][3]
            vertical += (signal & fill[ORDER[other]]).area() * dbu * dbu * OXIDE / gap
    wire = length * capacitance
    rise = (lateral + vertical) / wire
    added_total += lateral + vertical
    wire_total += wire
    print(f"{name:10s} signal {length:9.0f} um, {near:8.0f} um of edge by fill, "
          f"+{lateral:8.1f} fF beside +{vertical:7.1f} fF above and below on {wire:9.0f} fF: +{100 * rise:.1f}%")
    if 1 + rise > worst:
        worst, worst_name = 1 + rise, name

if wire_total == 0:
    print(f"FAIL input: {args.top} in {args.gds} has no signal wires")
    sys.exit(1)
print(f"all layers +{added_total:.0f} fF on {wire_total:.0f} fF: +{100 * added_total / wire_total:.1f}%")
print(f"worst layer {worst_name or 'none'} x{worst:.3f}")
