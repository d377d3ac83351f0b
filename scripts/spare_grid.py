#!/usr/bin/env python3
# =============================================================================
# spare_grid.py : where the spare groups go, before they are placed
# =============================================================================

import argparse
import re
import sys

import numpy

PHYSICAL = ("FILLER", "TAPCELL")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    """Units, die, regions and the placed components of a DEF."""
    units = None
    die = None
    regions = {}
    components = []
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", text)]
                die = numbers[:4]
            elif text.startswith("REGIONS"):
                section = "regions"
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("END "):
                section = None
                pending = ""
            elif section == "regions" and text.startswith("-"):
                name = text.split()[1]
                numbers = [float(n) for n in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text) for n in n]
                regions.setdefault(name, []).append(numbers[:4])
            elif section == "components":
                pending += " " + text
                if not text.endswith(";"):
                    continue
                statement = pending.strip()
                pending = ""
                match = re.match(r"-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components.append((name, master, float(x), float(y), orient))
    if units is None or die is None or not components:
        raise SystemExit("spare_grid: %s lacks units, die area or components" % path)
    return units, die, regions, components


def cell_centres(components, sizes, units):
    """Centres in um of the standard cells that the bounds judge."""
    xs, ys = [], []
    for name, master, x, y, orient in components:
        if master.startswith(PHYSICAL) or master.startswith("fakeram"):
            continue
        if master not in sizes:
            raise SystemExit("spare_grid: no LEF size for master %s" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        xs.append(x / units + width / 2)
        ys.append(y / units + height / 2)
    return numpy.array(xs), numpy.array(ys)


def inside_mask(xs, ys, boxes):
    mask = numpy.zeros(len(xs), dtype=bool)
    for x1, y1, x2, y2 in boxes:
        mask |= (xs >= x1) & (xs <= x2) & (ys >= y1) & (ys <= y2)
    return mask


def staggered_points(x_low, y_low, x_high, y_high, pitch):
    points = []
    row = 0
    y = y_low + pitch / 2
    while y < y_high:
        x = x_low + pitch / 2 + (pitch if row % 2 else 0)
        while x < x_high:
            points.append((x, y))
            x += 2 * pitch
        y += pitch
        row += 1
    return points


def near_cells(points, xs, ys, reach):
    """Points that have a cell of the given set within reach (Manhattan)."""
    kept = []
    for x, y in points:
        if len(xs) and numpy.min(numpy.abs(xs - x) + numpy.abs(ys - y)) <= reach:
            kept.append((x, y))
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pitch-out", type=float, default=20.0)
    parser.add_argument("--pitch-in", type=float, default=34.0)
    parser.add_argument("--bound-out", type=float, default=25.0)
    parser.add_argument("--bound-in", type=float, default=40.0)
    parser.add_argument("--margin", type=float, default=4.0)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    units, die, regions, components = read_def(args.def_file)
    boxes = [[v / units for v in box] for name in sorted(regions) for box in regions[name]
             if name == "orf" or name.startswith("lane_")]
    if not boxes:
        raise SystemExit("spare_grid: the DEF has no lane or orf region")
    xs, ys = cell_centres(components, sizes, units)
    inside = inside_mask(xs, ys, boxes)
    print("cells judged: %d (%d inside the lane fences and register file)" % (len(xs), int(inside.sum())))

    # 1-2. Grids, inside over the regions' joint box, outside over the die
    in_box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    die_um = [v / units for v in die]
    groups = []
    for x, y in near_cells(staggered_points(*in_box, args.pitch_in), xs[inside], ys[inside], args.pitch_in / 2):
        groups.append((x, y, "in", "grid"))
    out_points = [p for p in staggered_points(*die_um, args.pitch_out)
                  if not inside_mask(numpy.array([p[0]]), numpy.array([p[1]]), boxes)[0]]
    for x, y in near_cells(out_points, xs[~inside], ys[~inside], args.pitch_out / 2):
        groups.append((x, y, "out", "grid"))
    print("grid points kept: %d inside, %d outside" % (sum(g[2] == "in" for g in groups), sum(g[2] == "out" for g in groups)))

    # 3. Gaps: among the cells still out of reach, a point goes on the one
    #    that brings the most of them within reach, until none is left
    bound = numpy.where(inside, args.bound_in, args.bound_out) - args.margin
    nearest = numpy.full(len(xs), numpy.inf)
    for x, y, _, _ in groups:
        nearest = numpy.minimum(nearest, numpy.abs(xs - x) + numpy.abs(ys - y))
    while True:
        uncovered = numpy.nonzero(nearest > bound)[0]
        if len(uncovered) == 0:
            break
        # Candidates: every uncovered cell, or an even sample of 2,000
        candidates = uncovered[:: max(1, len(uncovered) // 2000)]
        gains = [int(numpy.count_nonzero(numpy.abs(xs[uncovered] - xs[c]) + numpy.abs(ys[uncovered] - ys[c])
                                          <= bound[uncovered])) for c in candidates]
        best = int(candidates[int(numpy.argmax(gains))])
        x, y = float(xs[best]), float(ys[best])
        groups.append((x, y, "in" if inside[best] else "out", "gap"))
        nearest = numpy.minimum(nearest, numpy.abs(xs - x) + numpy.abs(ys - y))
    print("gap points added: %d" % sum(g[3] == "gap" for g in groups))

    # 4. Numbered from the bottom left, row by row (rows of 5 um)
    groups.sort(key=lambda g: (round(g[1] / 5.0), g[0]))
    with open(args.output, "w") as handle:
        handle.write("# generated by scripts/spare_grid.py from %s\n" % args.def_file)
        handle.write("# pitch outside %.1f um, inside %.1f um; bounds %.0f and %.0f um less a margin of %.1f um\n"
                     % (args.pitch_out, args.pitch_in, args.bound_out, args.bound_in, args.margin))
        handle.write("# group\tx_um\ty_um\tclass\torigin\n")
        for index, (x, y, region_class, origin) in enumerate(groups, start=1):
            handle.write("%d\t%.3f\t%.3f\t%s\t%s\n" % (index, x, y, region_class, origin))
    worst = float(numpy.max(nearest - numpy.where(inside, args.bound_in, args.bound_out)))
    print("groups: %d; worst cell to its nearest point, against its bound: %+.2f um" % (len(groups), worst))


if __name__ == "__main__":
    sys.exit(main())
