#!/usr/bin/env python3
# =============================================================================
# cell_count.py : cells by unit against the netlist budget
# =============================================================================

import argparse
import collections
import sys

import layout_db

BUDGET = 110000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--budget", type=int, default=BUDGET)
    args = parser.parse_args()

    try:
        design = layout_db.read_def(args.def_file)
    except (OSError, layout_db.LayoutError) as error:
        print("cell count: FAIL: %s" % error)
        return 1

    counts = collections.Counter()
    macros = 0
    for part in design["components"]:
        if layout_db.is_physical(part["master"]):
            continue
        if part["master"].startswith("fakeram"):
            macros += 1
        counts[layout_db.unit_of(part["name"])] += 1
    total = sum(counts.values())
    if total == 0:
        print("cell count: FAIL: no cells in %s" % args.def_file)
        return 1

    print("Cells by unit (%s; taps and fill aside)" % args.def_file)
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print("  %-20s %7d" % (unit, count))
    print("  %-20s %7d  (of which %d SRAM macros)" % ("total", total, macros))
    verdict = "PASS" if total <= args.budget else "FAIL"
    print("cell count: %s: %d instances against a budget of %d" % (verdict, total, args.budget))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
