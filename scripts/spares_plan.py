import argparse
import re
import sys
from collections import defaultdict

import numpy as np

SITE = 480
ROW = 3780

# GROUP
# Role, master. The tie cell comes first; the rest are placed widest first.
GROUP = [
    ("tie", "sg13g2_tielo"),
    ("flop_a", "sg13g2_dfrbpq_1"),
    ("flop_b", "sg13g2_dfrbpq_1"),
    ("clock_buffer", "sg13g2_buf_8"),
    ("mux_a", "sg13g2_mux2_1"),
    ("mux_b", "sg13g2_mux2_1"),
    ("buffer", "sg13g2_buf_4"),
    ("xor", "sg13g2_xor2_1"),
    ("and_or", "sg13g2_a21oi_1"),
    ("or_and", "sg13g2_o21ai_1"),
    ("nand_a", "sg13g2_nand2_1"),
    ("nand_b", "sg13g2_nand2_1"),
    ("nor_a", "sg13g2_nor2_1"),
    ("nor_b", "sg13g2_nor2_1"),
    ("inv_a", "sg13g2_inv_1"),
    ("inv_b", "sg13g2_inv_1"),
]
DECAPS = [("sg13g2_decap_8", 7), ("sg13g2_decap_4", 4)]


def fail(message):
    print(f"FAIL spares-plan: {message}")
    sys.exit(1)


def read_lef(path, masters):
    """Size in sites and signal pin boxes on Metal1 of each master, in database units."""
    sizes, pins = {}, defaultdict(list)
    master = pin = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1] if words[1] in masters else None
        elif master and words[0] == "SIZE":
            sizes[master] = round(float(words[1]) * 1000 / SITE)
        elif master and words[0] == "PIN":
            pin = words[1]
        elif master and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
            pin = None
        elif master and words[0] == "LAYER":
            layer = words[1]
        elif master and pin and layer == "Metal1" and words[0] == "RECT":
            pins[master].append([round(float(value) * 1000) for value in words[1:5]])
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    missing = [name for name in masters if name not in sizes]
    if missing:
        fail(f"no LEF macro for {' '.join(missing)}")
    return sizes, pins


def subtract(start, end, cuts):
    pieces, cursor = [], start
    for low, high in sorted(cuts):
        if high <= cursor:
            continue
        if low >= end:
            break
        if low > cursor:
            pieces.append((cursor, low))
        cursor = max(cursor, high)
    if cursor < end:
        pieces.append((cursor, end))
    return pieces


def clean_intervals(folder, origin, extra):
    blocked = defaultdict(list)
    for path in [f"{folder}/blocked.tsv"] + extra:
        for line in open(path):
            y, low, high = line.split("\t")[:3]
            blocked[int(y)].append((int(low), int(high)))
    intervals = []
    for line in open(f"{folder}/runs.tsv"):
        y, orient, low, high = line.split()
        for start, end in subtract(int(low), int(high), blocked[int(y)]):
            first = -(-(start - origin) // SITE)
            last = (end - origin) // SITE
            if last > first:
                intervals.append([int(y), orient, first, last])
    return intervals


def metal2_by_row(folder):
    shapes = defaultdict(list)
    for line in open(f"{folder}/metal2.tsv"):
        y, xlo, ylo, xhi, yhi = map(int, line.split())
        shapes[y].append((xlo, ylo, xhi, yhi))
    return {y: np.array(boxes) for y, boxes in shapes.items()}


def pins_free(master, x, y, orient, pins, metal2):
    boxes = metal2.get(y)
    if boxes is None:
        return True
    for xlo, ylo, xhi, yhi in pins[master]:
        if orient == "MX":
            ylo, yhi = ROW - yhi, ROW - ylo
        hit = ((boxes[:, 0] < x + xhi) & (boxes[:, 2] > x + xlo) &
               (boxes[:, 1] < y + yhi) & (boxes[:, 3] > y + ylo))
        if hit.any():
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the places exported from the routed database")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--origin", type=int, required=True, help="x of the first site, in database units")
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--spread", type=float, default=30.0, help="largest distance of a spare from its group's target")
    parser.add_argument("--exempt", default="", help="regular expression of cells left out of the reach")
    parser.add_argument("--exempt-box", nargs=4, type=float, action="append", default=[],
                        metavar=("X0", "Y0", "X1", "Y1"),
                        help="area in um whose cells are left out of the reach and which takes no spare")
    parser.add_argument("--pitch", type=float, default=10.0)
    parser.add_argument("--blocked", action="append", default=[], help="places that an earlier insertion could not route")
    parser.add_argument("--previous", help="an earlier plan whose groups stay where they can")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = sorted({master for _, master in GROUP} | {master for master, _ in DECAPS})
    sizes, pins = read_lef(args.lef, masters)
    intervals = clean_intervals(args.folder, args.origin, args.blocked)
    for x0, y0, x1, y1 in args.exempt_box:
        low = -(-(round(x0 * 1000) - args.origin) // SITE)
        high = (round(x1 * 1000) - args.origin) // SITE
        kept = []
        for y, orient, first, last in intervals:
            if round(y0 * 1000) <= y < round(y1 * 1000):
                pieces = [(first, min(last, low)), (max(first, high), last)]
                kept += [[y, orient, start, end] for start, end in pieces if end > start]
            else:
                kept.append([y, orient, first, last])
        intervals = kept
    metal2 = metal2_by_row(args.folder)
    if not intervals:
        fail("no clean place")

    cells, exempt = [], []
    for line in open(f"{args.folder}/cells.tsv"):
        name, master, x, y = line.split("\t")
        if args.exempt and re.search(args.exempt, name.replace("\\", "")):
            exempt.append(name)
            continue
        if any(x0 <= int(x) / 1000 < x1 and y0 <= int(y) / 1000 < y1 for x0, y0, x1, y1 in args.exempt_box):
            exempt.append(name)
            continue
        cells.append((int(x), int(y)))
    cells = np.array(cells, dtype=float) / 1000
    if not len(cells):
        fail("no standard cell")

    # COVER
    # Greedy: the target that reaches most uncovered cells takes the next
    # group, placed at the clean places nearest to it. The reach counted for
    # a target is the full reach, and the group's own centre is measured
    # again once it is placed.
    targets = np.array([((args.origin + (first + last) / 2 * SITE) / 1000, (y + ROW / 2) / 1000)
                        for y, _, first, last in intervals])
    rows = defaultdict(list)
    for index, interval in enumerate(intervals):
        rows[interval[0]].append((index, interval))
    covered = np.zeros(len(cells), dtype=bool)
    taken = defaultdict(list)
    groups = []
    rejected = np.zeros(len(targets), dtype=bool)

    # An earlier plan keeps every group that can stay where it is. A group
    # with a cell in a blocked place is placed again around its centre.
    if args.previous:
        earlier = defaultdict(list)
        for line in open(args.previous):
            name, master, group, x, y, orient = line.split()
            earlier[group].append((name.split("_", 2)[2], master, int(x), int(y), orient))
        for group in earlier.values():
            claims = [(place_index(intervals, x, y, sizes[master], args.origin), x, master) for _, master, x, y, _ in group]
            if all(index is not None for index, _, _ in claims):
                for index, x, master in claims:
                    site = (x - args.origin) // SITE
                    taken[index].append((site, site + sizes[master]))
            else:
                centre = group_centre(group, sizes)
                for spread in (args.spread, 1.5 * args.spread, 2 * args.spread):
                    group = place_group(centre, rows, taken, sizes, pins, metal2, args, spread)
                    if group is not None:
                        break
                if group is None:
                    print(f"spares-plan: a group at ({centre[0]:.0f}, {centre[1]:.0f}) found no other place and is dropped")
                    continue
            groups.append(group)
            centre = group_centre(group, sizes)
            covered |= (np.abs(cells[:, 0] - centre[0]) + np.abs(cells[:, 1] - centre[1])) <= args.reach
    inner = args.reach
    while not covered.all():
        left = cells[~covered]
        counts = np.zeros(len(targets), dtype=int)
        for start in range(0, len(targets), 512):
            block = targets[start:start + 512]
            distance = np.abs(block[:, None, 0] - left[None, :, 0]) + np.abs(block[:, None, 1] - left[None, :, 1])
            counts[start:start + 512] = (distance <= inner).sum(axis=1)
        counts[rejected] = 0
        if counts.max() == 0:
            break
        best = int(counts.argmax())
        group = place_group(targets[best], rows, taken, sizes, pins, metal2, args)
        if group is None:
            rejected[best] = True
            continue
        groups.append(group)
        print(f"spares-plan: group {len(groups)} at ({targets[best][0]:.0f}, {targets[best][1]:.0f})", flush=True)
        centre = group_centre(group, sizes)
        distance = np.abs(cells[:, 0] - centre[0]) + np.abs(cells[:, 1] - centre[1])
        covered |= distance <= args.reach

    # PRUNING
    # A group whose cells all stay within reach of other groups is dropped,
    # the one that reaches fewest first. A plan that starts from an earlier
    # one keeps its groups.
    centres = np.array([group_centre(group, sizes) for group in groups])
    reach = (np.abs(centres[:, None, 0] - cells[None, :, 0]) + np.abs(centres[:, None, 1] - cells[None, :, 1])) <= args.reach
    keep = np.ones(len(groups), dtype=bool)
    for index in [] if args.previous else np.argsort(reach.sum(axis=1)):
        keep[index] = False
        if not (reach[keep].any(axis=0) >= covered).all():
            keep[index] = True
    for index in np.flatnonzero(~keep):
        for role, master, x, y, orient in groups[index]:
            row = next(i for i, interval in enumerate(intervals)
                       if interval[0] == y and interval[2] <= (x - args.origin) // SITE < interval[3])
            site = (x - args.origin) // SITE
            taken[row].remove((site, site + sizes[master]))
    print(f"spares-plan: {int((~keep).sum())} groups dropped as redundant")
    groups = [group for index, group in enumerate(groups) if keep[index]]

    # DECAPS
    # Decaps keep one site from every spare, clear of the Via1 pads with
    # which the tie nets reach the spares' pins.
    decaps = []
    for index, (y, orient, first, last) in enumerate(intervals):
        free = subtract(first, last, [(start - 1, end + 1) for start, end in taken[index]])
        for start, end in free:
            site = start
            for master, width in DECAPS:
                while end - site >= width:
                    decaps.append((master, args.origin + site * SITE, y, orient))
                    site += width

    with open(f"{args.out}/spares.tsv", "w") as out:
        for number, group in enumerate(groups, 1):
            for role, master, x, y, orient in group:
                out.write(f"spare_g{number:02d}_{role}\t{master}\tg{number:02d}\t{x}\t{y}\t{orient}\n")
    with open(f"{args.out}/decaps.tsv", "w") as out:
        for number, (master, x, y, orient) in enumerate(decaps, 1):
            out.write(f"decap_{number}\t{master}\t{x}\t{y}\t{orient}\n")

    spares = sum(len(group) for group in groups)
    print(f"spares-plan: {len(intervals)} clean places, {len(groups)} groups, {spares} spare cells, "
          f"{len(decaps)} decaps ({sum(1 for d in decaps if d[0] == 'sg13g2_decap_8')} of 8 sites)")
    print(f"spares-plan: {len(cells)} standard cells, {int((~covered).sum())} beyond {args.reach:.0f} um, "
          f"{len(exempt)} exempt, share {spares / (len(cells) + len(exempt)):.2%}")
    if not covered.all():
        fail(f"{int((~covered).sum())} standard cells beyond the reach of every group")


def place_index(intervals, x, y, width, origin):
    site = (x - origin) // SITE
    for index, (row, _, first, last) in enumerate(intervals):
        if row == y and first <= site and site + width <= last:
            return index
    return None


def group_centre(group, sizes):
    xs = [x / 1000 for _, _, x, _, _ in group] + [(x + sizes[master] * SITE) / 1000 for _, master, x, _, _ in group]
    ys = [y / 1000 for _, _, _, y, _ in group] + [(y + ROW) / 1000 for _, _, _, y, _ in group]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def place_group(target, rows, taken, sizes, pins, metal2, args, spread=None):
    spread = spread or args.spread
    chosen, claims = [], []
    for role, master in GROUP:
        width = sizes[master]
        best = None
        for row_y in range(int((target[1] - spread) * 1000) // ROW * ROW, int((target[1] + spread) * 1000) + 1, ROW):
            members = rows.get(row_y, [])
            dy = abs((row_y + ROW / 2) / 1000 - target[1])
            if dy > spread:
                continue
            for index, (y, orient, first, last) in members:
                used = taken[index] + [claim[1:] for claim in claims if claim[0] == index]
                for start, end in subtract(first, last, used):
                    if end - start < width:
                        continue
                    ideal = round((target[0] * 1000 - width * SITE / 2 - args.origin) / SITE)
                    ideal = min(max(ideal, start), end - width)
                    for offset in range(0, end - start):
                        sites = {ideal - offset, ideal + offset} & set(range(start, end - width + 1))
                        if not sites:
                            if ideal - offset < start and ideal + offset > end - width:
                                break
                            continue
                        found = None
                        for site in sorted(sites):
                            x = args.origin + site * SITE
                            distance = abs((x + width * SITE / 2) / 1000 - target[0]) + dy
                            if distance > spread or (best and distance >= best[0]):
                                continue
                            if pins_free(master, x, y, orient, pins, metal2):
                                found = (distance, index, site, x, y, orient)
                                break
                        if found:
                            best = found
                            break
        if best is None:
            return None
        _, index, site, x, y, orient = best
        claims.append((index, site, site + width))
        chosen.append((role, master, x, y, orient))
    for index, start, end in claims:
        taken[index].append((start, end))
    return chosen


if __name__ == "__main__":
    main()
