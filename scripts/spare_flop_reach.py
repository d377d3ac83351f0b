#!/usr/bin/env python3
# =============================================================================
# spare_flop_reach.py : how near a spare flip-flop can come to each cell
# =============================================================================

import argparse
import sys

import numpy

import spare_grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bound-out", type=float, default=25.0)
    parser.add_argument("--bound-in", type=float, default=40.0)
    parser.add_argument("spots")
    args = parser.parse_args()

    sizes = spare_grid.read_lef_sizes(args.lef)
    units, _, regions, components = spare_grid.read_def(args.def_file)
    boxes = [[v / units for v in box] for name in sorted(regions) for box in regions[name]
             if name == "orf" or name.startswith("lane_")]
    flops = []
    cells = []
    for name, master, x, y, orient in components:
        if master.startswith(spare_grid.PHYSICAL) or master.startswith("fakeram"):
            continue
        width, height = sizes[master]
        centre = (x / units + width / 2, y / units + height / 2)
        if name.startswith("spare_g"):
            if "_sdfh_" in name:
                flops.append(centre)
        else:
            cells.append(centre)
    if not flops:
        raise SystemExit("spare_flop_reach: %s has no spare flip-flop" % args.def_file)
    spots = numpy.loadtxt(args.spots, ndmin=2)
    if spots.size == 0:
        raise SystemExit("spare_flop_reach: %s lists no spot" % args.spots)

    xs = numpy.array([c[0] for c in cells])
    ys = numpy.array([c[1] for c in cells])
    bound = numpy.where(spare_grid.inside_mask(xs, ys, boxes), args.bound_in, args.bound_out)

    def nearest(points):
        best = numpy.full(len(xs), numpy.inf)
        for px, py in points:
            best = numpy.minimum(best, numpy.abs(xs - px) + numpy.abs(ys - py))
        return best

    now = nearest(flops)
    every = numpy.minimum(now, nearest(spots))
    print("cells judged: %d; spare flops: %d; free flop spots listed: %d" % (len(xs), len(flops), len(spots)))
    print("over their bound now: %d (worst %.2f um over)" % ((now > bound).sum(), (now - bound).max()))
    print("over their bound with a flop on every free spot: %d (worst %.2f um over)"
          % ((every > bound).sum(), (every - bound).max()))

    # Greedy: extra flops, each on the spot that brings the most cells in
    current = now.copy()
    extra = 0
    while True:
        over = numpy.nonzero(current > bound)[0]
        if len(over) == 0:
            break
        gains = [numpy.count_nonzero(numpy.abs(xs[over] - px) + numpy.abs(ys[over] - py) <= bound[over])
                 for px, py in spots]
        best = int(numpy.argmax(gains))
        if gains[best] == 0:
            break
        px, py = spots[best]
        current = numpy.minimum(current, numpy.abs(xs - px) + numpy.abs(ys - py))
        extra += 1
        print("  extra flop %d at (%.1f, %.1f) um brings %d cells within bound" % (extra, px, py, gains[best]))
    print("extra flops that reach that floor: %d; cells still over: %d" % (extra, (current > bound).sum()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
