#!/usr/bin/env python3
# =============================================================================
# utilization.py : utilization against the fixed outline
# =============================================================================

import argparse
import sys

import layout_db

# The outline was sized at RTL freeze for 62% starting utilization at
# 1.6 : 1 (release 1.0: 62.25%), and is fixed since: a die of 304.56 x
# 190.35 um, the specification's locked die area. A later netlist is
# reported against that outline. It may start below 62% (fewer cells,
# such as hold multiplexers replaced by clock gates), never above it.
START_UTILIZATION_PCT = 62.0
START_TOLERANCE_PCT = 0.5
ASPECT = 1.6
ASPECT_TOLERANCE = 0.005
DIE_UM = (304.56, 190.35)
DIE_TOLERANCE_UM = 0.001


def areas(design, masters):
    """Core, logic cells, taps, fill and macros in um2."""
    dbu = float(design["dbu"])
    if not design["rows"]:
        raise layout_db.LayoutError("%s has no rows" % design["path"])
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + masters_row_height(masters) * dbu
    core = (x1 - x0) * (y1 - y0) / dbu / dbu
    totals = {"cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
    for part in design["components"]:
        master = masters.get(part["master"])
        if master is None or master["width"] is None:
            raise layout_db.LayoutError("no LEF size for %s" % part["master"])
        area = master["width"] * master["height"]
        if part["master"].startswith("fakeram"):
            totals["macros"] += area
        elif part["master"].startswith("TAPCELL"):
            totals["taps"] += area
        elif layout_db.is_physical(part["master"]):
            totals["fill"] += area
        else:
            totals["cells"] += area
    return core, totals


def masters_row_height(masters):
    return masters["TAPCELL_ASAP7_75t_L"]["height"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan_def", help="the floorplan, with the synthesized cells")
    parser.add_argument("placed_def", nargs="?", help="a later stage, for the growth")
    args = parser.parse_args()

    try:
        masters = layout_db.kit_masters()
        start = layout_db.read_def(args.floorplan_def)
        core, totals = areas(start, masters)
    except (OSError, KeyError, layout_db.LayoutError) as error:
        print("utilization: FAIL: %s" % error)
        return 1

    x0, y0, x1, y1 = start["die"]
    aspect = float(x1 - x0) / float(y1 - y0)
    start_pct = 100.0 * (totals["cells"] + totals["macros"]) / core
    print("Die %.2f x %.2f um, width : height %.3f : 1" % ((x1 - x0) / start["dbu"], (y1 - y0) / start["dbu"], aspect))
    print("Core %.1f um2: cells %.1f, macros %.1f, taps %.1f um2" % (core, totals["cells"], totals["macros"], totals["taps"]))
    print("Start utilization (cells and macros) %.2f%%" % start_pct)

    fails = []
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        fails.append("aspect %.3f is not %.1f" % (aspect, ASPECT))
    die_um = ((x1 - x0) / float(start["dbu"]), (y1 - y0) / float(start["dbu"]))
    if any(abs(size - fixed) > DIE_TOLERANCE_UM for size, fixed in zip(die_um, DIE_UM)):
        fails.append("die %.2f x %.2f um is not the fixed outline %.2f x %.2f um" % (die_um + DIE_UM))
    print("Start utilization against the fixed outline: %.2f%%, %+.2f points from the %.0f%% of RTL freeze"
          % (start_pct, start_pct - START_UTILIZATION_PCT, START_UTILIZATION_PCT))
    if start_pct > START_UTILIZATION_PCT + START_TOLERANCE_PCT:
        fails.append("start utilization %.2f%% is over the %.0f%% that the outline was sized for"
                     % (start_pct, START_UTILIZATION_PCT))

    if args.placed_def:
        try:
            placed = layout_db.read_def(args.placed_def)
            placed_core, placed_totals = areas(placed, masters)
        except (OSError, KeyError, layout_db.LayoutError) as error:
            print("utilization: FAIL: %s" % error)
            return 1
        if placed["die"] != start["die"]:
            fails.append("the die of %s differs from the floorplan's" % args.placed_def)
        # Fill takes the rows that the cells leave, so it is no part of
        # the utilization.
        used = placed_totals["cells"] + placed_totals["macros"] + placed_totals["taps"]
        placed_pct = 100.0 * used / placed_core
        growth = 100.0 * (placed_totals["cells"] / totals["cells"] - 1.0)
        print("%s: cells %.1f um2 (%+.1f%% since the floorplan), utilization with taps %.2f%%, fill %.1f um2"
              % (args.placed_def, placed_totals["cells"], growth, placed_pct, placed_totals["fill"]))

    if fails:
        print("utilization: FAIL: " + "; ".join(fails))
        return 1
    print("utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
