#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py : list of the hand-off views with their checksums
# =============================================================================

import argparse
import hashlib
import os
import sys

# File, view, and what in it rests on the SRAM macros' abstract models
VIEWS = [
    ("tenaya_npu.gds", "layout",
     "The 11 SRAM macros are empty cells: the kit has no layout of the fakeram macros."),
    ("tenaya_npu.lef", "abstract: pins, VDD and VSS straps on M9, obstructions",
     "The macros' obstructions come from their abstract LEF."),
    ("tenaya_npu_ss.lib", "timing at SS, mode func, without the input driving cell",
     "An arc through an SRAM macro rests on its typical-only model (10% derate) and is an estimate."),
    ("tenaya_npu_ff.lib", "timing at FF, mode func, without the input driving cell",
     "An arc through an SRAM macro rests on its typical-only model (10% derate) and is an estimate."),
    ("tenaya_npu.v", "netlist, without taps and fill", ""),
    ("tenaya_npu_ss.spef", "parasitics for SS",
     "The platform has one set of extraction rules: both SPEF files hold the same wires."),
    ("tenaya_npu_ff.spef", "parasitics for FF",
     "The platform has one set of extraction rules: both SPEF files hold the same wires."),
    ("tenaya_npu_func.sdc", "constraints of mode func, as the timer read them", ""),
    ("tenaya_npu_shift.sdc", "constraints of mode shift, as the timer read them", ""),
    ("tenaya_npu_port_report.txt", "register-file port slack and global-route overflow",
     "Figures marked (estimate) rest on the SRAM models."),
    ("tenaya_npu_boundary.txt", "port timing of the Liberty views beside the block's STA",
     "Figures marked (estimate) rest on the SRAM models."),
    ("tenaya_npu_m9_straps.txt", "VDD and VSS straps on M9, read from the database", ""),
    ("tenaya_npu_pins.txt", "signal pins by bus, edge and layer, read from the abstract", ""),
]

# Views that a release adds, named with --with
EXTRA_VIEWS = {
    "spares.csv": ("spare cells: name, master, lower-left corner in um, unit (release 1.3); "
                   "after a revision also the release that used each",
                   "Written by scripts/spares.py from the final DEF."),
    "mask_list.txt": ("layers that differ from the base release's GDS, with their shape counts",
                      "Written by scripts/mask_list.py (KLayout) from the two GDS files."),
}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def verdict(path):
    """The last line of a report, which holds its PASS or FAIL."""
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    return lines[-1] if lines else "empty"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the hand-off folder")
    parser.add_argument("--layout", required=True, help="the folder of the final layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--with", dest="extra", action="append", default=[], choices=sorted(EXTRA_VIEWS),
                        help="a view that a release adds")
    args = parser.parse_args()
    views = VIEWS + [(name,) + EXTRA_VIEWS[name] for name in args.extra]

    lines = ["tenaya_npu hand-off views", "",
             "Built by 'make handoff' from %s (final.odb, final.def, final.gds)." % args.layout,
             "Figures that rest on the abstract SRAM models (typical view only) are estimates.", ""]
    missing = []
    for name, view, note in views:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
            continue
        lines.append("%s" % name)
        lines.append("    view    %s" % view)
        lines.append("    bytes   %d" % os.path.getsize(path))
        lines.append("    sha256  %s" % digest(path))
        if note:
            lines.append("    note    %s" % note)
        if name.endswith(".txt") and name != "tenaya_npu_m9_straps.txt":
            # The reports end on their PASS or FAIL line.
            lines.append("    result  %s" % verdict(path))
        lines.append("")
    if missing:
        print("hand-off manifest: FAIL: missing or empty: %s" % ", ".join(missing))
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("hand-off manifest: %d views listed in %s" % (len(views), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
