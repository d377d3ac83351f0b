#!/usr/bin/env python3
# =============================================================================
# vt_mix.py : share of SLVT cells in the layout
# =============================================================================

import argparse
import collections
import re
import sys

import layout_db

SLVT_LIMIT_PCT = 25.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        design = layout_db.read_def(args.def_file)
    except (OSError, layout_db.LayoutError) as error:
        print("Vt mix: FAIL: %s" % error)
        return 1

    flavours = collections.Counter()
    for part in design["components"]:
        master = part["master"]
        if layout_db.is_physical(master) or master.startswith("fakeram"):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if not match:
            print("Vt mix: FAIL: no Vt in the cell name %s" % master)
            return 1
        flavours[{"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[match.group(1)]] += 1
    total = sum(flavours.values())
    if total == 0:
        print("Vt mix: FAIL: no standard cells in %s" % args.def_file)
        return 1

    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        print("  %-5s %7d  %5.1f%%" % (flavour, flavours[flavour], 100.0 * flavours[flavour] / total))
    share = 100.0 * flavours["SLVT"] / total
    fails = []
    if share > SLVT_LIMIT_PCT:
        fails.append("SLVT %.1f%% over %.0f%%" % (share, SLVT_LIMIT_PCT))
    if flavours["RVT"] or flavours["SRAM"]:
        fails.append("cells outside LVT and SLVT")
    if fails:
        print("Vt mix: FAIL: " + "; ".join(fails))
        return 1
    print("Vt mix: PASS: SLVT %.1f%% of %d cells, limit %.0f%%" % (share, total, SLVT_LIMIT_PCT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
