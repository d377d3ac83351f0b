#!/usr/bin/env python3
# =============================================================================
# orf_overflow.py : global-route overflow over the register file and lanes
# =============================================================================

import argparse
import collections
import re
import sys

import layout_db

HEAD = "# global route congestion"
REGION_NAMES = re.compile(r"^(orf|lane_\d+)$")

# One congested gcell edge. overflow is the router's congestion figure,
# the tracks over the capacity left after the layer adjustments.
Gcell = collections.namedtuple("Gcell", "box capacity usage overflow")


def read_congestion(path):
    """The congested gcell edges of a congestion report, boxes in um."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith(HEAD):
        raise ValueError("%s does not start with '%s'" % (path, HEAD))
    gcells = []
    comment = None
    for number, line in enumerate(lines[1:], 2):
        text = line.strip()
        if not text or text.startswith("violation type:") or text.startswith("srcs:"):
            continue
        match = re.match(r"^comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$", text)
        if match:
            comment = tuple(int(value) for value in match.groups())
            continue
        match = re.match(r"^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$", text)
        if match and comment is not None:
            box = tuple(float(value) for value in match.groups()[:4])
            gcells.append(Gcell(box, *comment))
            comment = None
            continue
        raise ValueError("%s:%d: unparsed line: %s" % (path, number, text[:80]))
    return gcells


def unit_regions(design):
    """(name, box in um) of each region of u_orf and the lanes."""
    dbu = float(design["dbu"])
    regions = []
    for name, boxes in sorted(design["regions"].items()):
        if REGION_NAMES.match(name):
            regions.extend((name, tuple(value / dbu for value in box)) for box in boxes)
    names = {name for name, _ in regions}
    if "orf" not in names or len(names) < 2:
        raise layout_db.LayoutError("%s has no regions orf and lane_*" % design["path"])
    return regions


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def gcells_over(gcells, regions):
    """The gcell edges that touch any of the regions."""
    return [gcell for gcell in gcells if any(overlaps(gcell.box, box) for _, box in regions)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed DEF with the unit regions")
    parser.add_argument("congestion", help="congestion report of the place stage")
    args = parser.parse_args()

    try:
        design = layout_db.read_def(args.def_file)
        regions = unit_regions(design)
        gcells = read_congestion(args.congestion)
    except (OSError, ValueError, layout_db.LayoutError) as error:
        print("register-file overflow: FAIL: %s" % error)
        return 1

    inside = gcells_over(gcells, regions)
    total = sum(gcell.overflow for gcell in gcells)
    local = sum(gcell.overflow for gcell in inside)
    print("Congested gcells: %d in the die (%d tracks over), %d over u_orf and the lanes (%d tracks over)"
          % (len(gcells), total, len(inside), local))
    for gcell in sorted(inside, key=lambda item: -item.overflow)[:10]:
        print("  (%.2f, %.2f) - (%.2f, %.2f): %d" % (gcell.box + (gcell.overflow,)))
    if local:
        print("register-file overflow: FAIL: %d tracks over capacity" % local)
        return 1
    print("register-file overflow: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
