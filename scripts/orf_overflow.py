#!/usr/bin/env python3
# =============================================================================
# orf_overflow.py : global-route overflow over the register file and lanes
# =============================================================================

import argparse
import re
import sys

import layout_db

HEAD = "# global route congestion"
REGION_NAMES = re.compile(r"^(orf|lane_\d+)$")


def read_congestion(path):
    """(box in um, overflow in tracks) for each congested gcell."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith(HEAD):
        raise ValueError("%s does not start with '%s'" % (path, HEAD))
    gcells = []
    overflow = None
    for number, line in enumerate(lines[1:], 2):
        text = line.strip()
        if not text or text.startswith("violation type:") or text.startswith("srcs:"):
            continue
        match = re.match(r"^comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$", text)
        if match:
            overflow = int(match.group(3))
            continue
        match = re.match(r"^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$", text)
        if match and overflow is not None:
            gcells.append((tuple(float(value) for value in match.groups()[:4]), overflow))
            overflow = None
            continue
        raise ValueError("%s:%d: unparsed line: %s" % (path, number, text[:80]))
    return gcells


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed DEF with the unit regions")
    parser.add_argument("congestion", help="congestion report of the place stage")
    args = parser.parse_args()

    try:
        design = layout_db.read_def(args.def_file)
        gcells = read_congestion(args.congestion)
    except (OSError, ValueError, layout_db.LayoutError) as error:
        print("register-file overflow: FAIL: %s" % error)
        return 1

    dbu = float(design["dbu"])
    regions = []
    for name, boxes in design["regions"].items():
        if REGION_NAMES.match(name):
            regions.extend(tuple(value / dbu for value in box) for box in boxes)
    if not any(name == "orf" for name in design["regions"]) or len(regions) < 2:
        print("register-file overflow: FAIL: %s has no regions orf and lane_*" % args.def_file)
        return 1

    inside = [(box, overflow) for box, overflow in gcells if any(overlaps(box, region) for region in regions)]
    total = sum(overflow for _, overflow in gcells)
    local = sum(overflow for _, overflow in inside)
    print("Congested gcells: %d in the die (%d tracks over), %d over u_orf and the lanes (%d tracks over)"
          % (len(gcells), total, len(inside), local))
    for box, overflow in sorted(inside, key=lambda item: -item[1])[:10]:
        print("  (%.2f, %.2f) - (%.2f, %.2f): %d" % (box + (overflow,)))
    if local:
        print("register-file overflow: FAIL: %d tracks over capacity" % local)
        return 1
    print("register-file overflow: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
