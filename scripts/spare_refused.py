#!/usr/bin/env python3
# =============================================================================
# spare_refused.py : spares whose spots the tie route could not serve
# =============================================================================

import re
import sys

ACCESS = re.compile(r"No access point for (spare_g\d+_[a-z0-9]+_\d+)/")
TIE = re.compile(r"net:(spare_g(\d+)_(?:lo|hi))\b")
BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)")


def read_spares(path):
    spares = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            spares[fields[0]] = (fields[1], int(fields[2]), int(fields[3]))
    return spares


def markers(path):
    """(group, centre x, centre y in dbu) of each marker on a tie net."""
    found = []
    with open(path) as handle:
        text = handle.read()
    for block in text.split("violation type:")[1:]:
        tie = TIE.search(block)
        box = BOX.search(block)
        if tie and box:
            x0, y0, x1, y1 = (float(v) * 1000 for v in box.groups())
            found.append((tie.group(2), (x0 + x1) / 2, (y0 + y1) / 2))
    return found


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    log, report, cells = sys.argv[1:]
    spares = read_spares(cells)
    refused = set()
    with open(log) as handle:
        for line in handle:
            refused.update(ACCESS.findall(line))
    for group, x, y in markers(report):
        members = [name for name in spares if name.startswith("spare_g%s_" % group)]
        if members:
            nearest = min(members, key=lambda name: abs(spares[name][1] - x) + abs(spares[name][2] - y))
            refused.add(nearest)
    unknown = sorted(name for name in refused if name not in spares)
    if unknown:
        raise SystemExit("spare_refused: not in %s: %s" % (cells, unknown))
    if not refused:
        print("spare_refused: the route names no spare", file=sys.stderr)
        return 1
    for name in sorted(refused):
        master, x, y = spares[name]
        print("%s\t%s\t%d\t%d" % (name, master, x, y))
    return 0


if __name__ == "__main__":
    sys.exit(main())
