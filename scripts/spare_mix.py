#!/usr/bin/env python3
# =============================================================================
# spare_mix.py : the spare group's cell types, from a final netlist's own use
# =============================================================================
#
# Usage: spare_mix.py FINAL.v -o MIX.tsv
#
# A spare group is fixed (block specification, release 1.3, and its plan):
# two inverters, one buffer, two NAND2, two NOR2, one AND-OR and one
# OR-AND complex gate, one XOR2, one scan flip-flop, and one TIELO and one
# TIEHI that tie the group's inputs. This script chooses each slot's
# master from the netlist that the spares are added to:
#   1. Threshold voltage: the one that most logic cells use.
#   2. Drive: for each slot, the drive that most cells of its family use,
#      both threshold voltages counted. Clock-tree buffers and clock gates
#      are left out: a spare serves a data-path fix.
#   3. AND-OR and OR-AND slot: AOI22 and OAI22 where the design uses them
#      more than any other AND-OR or OR-AND cell; else the AND-OR and the
#      OR-AND cell that the design uses most, as synthesis picked them for
#      this design.
# The table lists each slot, its type name (used in the spare's instance
# name), the master, the family's use in the netlist, and the reason.
# It fails on a netlist with no cell of a slot's family.

import argparse
import collections
import re
import sys

# Slots of a group: (type name, count in a group, family pattern)
SLOTS = [
    ("inv",   2, r"INVx\w+"),
    ("buf",   1, r"BUFx\w+"),
    ("nand2", 2, r"NAND2x\w+"),
    ("nor2",  2, r"NOR2x\w+"),
    ("andor", 1, None),
    ("orand", 1, None),
    ("xor2",  1, r"XOR2x\w+"),
    ("sdfh",  1, r"SDFHx\w+"),
    ("tielo", 1, r"TIELOx\w+"),
    ("tiehi", 1, r"TIEHIx\w+"),
]

# Tie cells: the netlist may use few or none; the kit has one drive each
TIE_MASTERS = {"tielo": "TIELOx1", "tiehi": "TIEHIx1"}

CELL_LINE = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(L|SL|R)\s+(\\\S+|\S+)\s*\(")
CLOCK_NAME = re.compile(r"^(clkbuf_|sram_clock_buffer_)")


def read_cells(path):
    """(master base, Vt, instance) of every standard cell in the netlist."""
    cells = []
    with open(path) as handle:
        for line in handle:
            match = CELL_LINE.match(line)
            if match:
                cells.append(match.groups())
    if not cells:
        raise SystemExit("spare_mix: no standard cell found in %s" % path)
    return cells


def logic_cells(cells):
    """Cells that a spare may stand in for: no fill, tap or clock network."""
    kept = []
    for base, vt, name in cells:
        if base.startswith(("FILLER", "TAPCELL", "ICG")):
            continue
        if CLOCK_NAME.match(name.lstrip("\\")):
            continue
        kept.append((base, vt, name))
    return kept


def most_used(counter, pattern):
    """The most used master base whose name matches pattern, and its count."""
    regex = re.compile("^" + pattern + "$")
    matches = [(count, base) for base, count in counter.items() if regex.match(base)]
    if not matches:
        return None, 0
    # Highest count first; equal counts by name, so the choice repeats
    matches.sort(key=lambda item: (-item[0], item[1]))
    return matches[0][1], matches[0][0]


def family_total(counter, pattern):
    regex = re.compile("^" + pattern + "$")
    return sum(count for base, count in counter.items() if regex.match(base))


def choose(cells):
    logic = logic_cells(cells)
    by_vt = collections.Counter(vt for _, vt, _ in logic)
    vt, vt_count = by_vt.most_common(1)[0]
    bases = collections.Counter(base for base, _, _ in logic)

    rows = []
    aoi22, aoi22_count = most_used(bases, r"AOI22x\w+")
    oai22, oai22_count = most_used(bases, r"OAI22x\w+")
    andor, andor_count = most_used(bases, r"AO\d+x\w+")
    orand, orand_count = most_used(bases, r"OA\d+x\w+")
    for slot, count, pattern in SLOTS:
        if slot == "andor":
            if aoi22 and aoi22_count >= andor_count:
                base, used, reason = aoi22, aoi22_count, "AOI22, used more than any AND-OR cell"
            else:
                base, used = andor, andor_count
                reason = "AND-OR cell used most (AOI22: %d cells)" % aoi22_count
        elif slot == "orand":
            if oai22 and oai22_count >= orand_count:
                base, used, reason = oai22, oai22_count, "OAI22, used more than any OR-AND cell"
            else:
                base, used = orand, orand_count
                reason = "OR-AND cell used most (OAI22: %d cells)" % oai22_count
        elif slot in TIE_MASTERS:
            base = TIE_MASTERS[slot]
            used = bases.get(base, 0)
            reason = "the kit's only tie cell of its kind"
        else:
            base, used = most_used(bases, pattern)
            reason = "drive used most in its family (%d of %d cells)" % (used, family_total(bases, pattern))
        if base is None:
            raise SystemExit("spare_mix: the netlist has no cell for slot %s" % slot)
        type_name = slot
        if slot in ("andor", "orand"):
            type_name = re.sub(r"x\w+$", "", base).lower()
        rows.append((type_name, count, "%s_ASAP7_75t_%s" % (base, vt), used, reason))
    vt_reason = "%s: %d of %d logic cells" % (vt, vt_count, len(logic))
    return rows, vt_reason


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rows, vt_reason = choose(read_cells(args.netlist))
    with open(args.output, "w") as handle:
        handle.write("# generated by scripts/spare_mix.py from %s\n" % args.netlist)
        handle.write("# threshold voltage of every spare: %s\n" % vt_reason)
        handle.write("# type\tcount\tmaster\tcells_in_netlist\treason\n")
        for type_name, count, master, used, reason in rows:
            handle.write("%s\t%d\t%s\t%d\t%s\n" % (type_name, count, master, used, reason))
    with open(args.output) as handle:
        sys.stdout.write(handle.read())


if __name__ == "__main__":
    main()
