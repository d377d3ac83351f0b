#!/usr/bin/env python3
# =============================================================================
# gds_cells.py : cells of the GDS top against the DEF's components
# =============================================================================

import argparse
import collections
import sys

import layout_db

TOP = "tenaya_npu"


def gds_counts(path):
    """Instances of each cell placed in the top cell of a GDS file."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    top = layout.cell(TOP)
    if top is None:
        raise layout_db.LayoutError("%s has no cell %s" % (path, TOP))
    counts = collections.Counter()
    for instance in top.each_inst():
        counts[instance.cell.name] += instance.size()
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_file")
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        design = layout_db.read_def(args.def_file)
        in_gds = gds_counts(args.gds_file)
    except (OSError, RuntimeError, ImportError, layout_db.LayoutError) as error:
        print("GDS cells: FAIL: %s" % error)
        return 1

    in_def = collections.Counter(part["master"] for part in design["components"])
    fails = []
    for master, count in sorted(in_def.items()):
        if in_gds[master] != count:
            fails.append("%s: %d in the GDS, %d in the DEF" % (master, in_gds[master], count))
    # Vias are cells of their own in the GDS and no components in the DEF.
    for name, count in sorted(in_gds.items()):
        if name not in in_def and not name.lower().startswith("via"):
            fails.append("%s: %d in the GDS, none in the DEF" % (name, count))

    print("GDS cells: %d instances of %d masters in %s; %d components in %s"
          % (sum(in_gds[master] for master in in_def), len(in_def), args.gds_file,
             sum(in_def.values()), args.def_file))
    if fails:
        for text in fails[:20]:
            print("  " + text)
        print("GDS cells: FAIL: %d masters differ" % len(fails))
        return 1
    print("GDS cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
