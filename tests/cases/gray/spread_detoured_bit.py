#!/usr/bin/env python3
import re
import sys

USAGE = "spread_detoured_bit.py LANE.spef TECH.lef OUT.spef [REGISTER [LENGTH_UM]]"

# The detour is a Metal3 wire between the bit's source register and the rest
# of its net, in ten RC sections.
SECTIONS = 10


def metal3_per_um(lef_path):
    """Resistance in ohm and capacitance in pF of one micron of Metal3 at its
    minimum width."""
    text = open(lef_path).read()
    layer = re.search(r"LAYER Metal3\b(.*?)END Metal3", text, re.S)
    if not layer:
        sys.exit(f"no Metal3 in {lef_path}")
    body = layer.group(1)
    width = float(re.search(r"\bWIDTH\s+([\d.]+)\s*;", body).group(1))
    sheet = float(re.search(r"RESISTANCE RPERSQ\s+([\d.eE+-]+)", body).group(1))
    area = float(re.search(r"CAPACITANCE\s+CPERSQDIST\s+([\d.eE+-]+)", body).group(1))
    edge = float(re.search(r"EDGECAPACITANCE\s+([\d.eE+-]+)", body).group(1))
    return sheet / width, area * width + 2 * edge


def unescape(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    spef_path, lef_path, out_path = sys.argv[1:4]
    register = sys.argv[4] if len(sys.argv) > 4 else "u_capture/write_gray[5]"
    length = float(sys.argv[5]) if len(sys.argv) > 5 else 3000.0
    ohm_per_um, pf_per_um = metal3_per_um(lef_path)

    text = open(spef_path).read()
    c_unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+PF", text, re.M)
    r_unit = re.search(r"^\*R_UNIT\s+([\d.]+)\s+OHM", text, re.M)
    if not c_unit or not r_unit:
        sys.exit(f"{spef_path}: no *C_UNIT in PF or *R_UNIT in OHM")
    capacitance = length * pf_per_um / float(c_unit.group(1))
    resistance = length * ohm_per_um / float(r_unit.group(1))

    # Source register: the instance whose name is the bit followed by the
    # synthesis suffix.
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
    sources = [index for index, name in names.items() if unescape(name).startswith(register + "$")]
    if len(sources) != 1:
        sys.exit(f"{spef_path}: {len(sources)} instances named {register}$...")
    driver = f"*{sources[0]}:Q"

    nets = list(re.finditer(r"^\*D_NET (\*\d+) ([\d.eE+-]+)\n(.*?)^\*END\n", text, re.M | re.S))
    found = [net for net in nets if re.search(rf"^\*I {re.escape(driver)} O ", net.group(3), re.M)]
    if len(found) != 1:
        sys.exit(f"{spef_path}: {len(found)} nets driven by {driver}")
    net = found[0]
    reference, total, body = net.group(1), float(net.group(2)), net.group(3)

    cap_part, res_part = body.split("*RES\n")
    cap_lines = cap_part.rstrip("\n").split("\n")
    res_lines = [line for line in res_part.split("\n") if line.strip()]
    nodes = [int(number) for number in re.findall(rf"{re.escape(reference)}:(\d+)", body)]
    first = max(nodes, default=0) + 1
    detour = [f"{reference}:{first + step}" for step in range(SECTIONS)]

    # The old wires now start at the far end of the detour.
    count = int(cap_lines[-1].split()[0])
    for node in detour:
        count += 1
        cap_lines.append(f"{count} {node} {capacitance / SECTIONS:.6g}")
    moved = []
    for line in res_lines:
        fields = line.split()
        fields = [detour[-1] if field == driver else field for field in fields]
        moved.append(" ".join(fields))
    count = int(moved[-1].split()[0])
    for start, end in zip([driver] + detour[:-1], detour):
        count += 1
        moved.append(f"{count} {start} {end} {resistance / SECTIONS:.6g}")

    new_body = "\n".join(cap_lines) + "\n*RES\n" + "\n".join(moved) + "\n"
    new_net = f"*D_NET {reference} {total + capacitance:.6g}\n{new_body}*END\n"
    with open(out_path, "w") as out:
        out.write(text[:net.start()] + new_net + text[net.end():])
    print(f"{register}: net {unescape(names[reference[1:]])} detoured by {length:.0f} um of Metal3, "
          f"{length * ohm_per_um:.0f} ohm and {length * pf_per_um:.3f} pF in {SECTIONS} sections")


if __name__ == "__main__":
    main()
