#!/usr/bin/env python3
# =============================================================================
# port_report.py : register-file port slack and overflow in one report
# =============================================================================

import argparse
import re
import sys

import layout_db
import orf_overflow
import path_report
from path_report import ReportError

TITLE = "tenaya_npu port report"
WRITE_PORTS = ["write top", "write middle", "write new"]

# =============================================================================
# Checks
# =============================================================================

def read_congestion_head(path, database):
    """The congestion report's source, which must be the named database
    (the timed one, unless --congestion-database names another)."""
    with open(path) as handle:
        head = handle.readline().strip()
    match = re.match(r"^# global route congestion of (\S+), ", head)
    if match and match.group(1) != database:
        raise ReportError("%s is from %s, not from the database %s" % (path, match.group(1), database))
    return head[2:]


def read_port_paths(path, corner, delay):
    """The paths of each port, from a report of scripts/port_paths.tcl."""
    head, ports = path_report.read(path)
    path_report.check_head(head, path, corner, delay)
    if head["title"] != "tenaya_npu register-file port paths" or "period" not in head:
        raise ReportError("%s is no report of the register-file port paths" % path)
    if head["mode"] != "func" or head["wires"] != "extracted":
        raise ReportError("%s is mode %s with %s wires; mode func, extracted, wanted"
                          % (path, head["mode"], head["wires"]))
    return head, ports


def expected_ports(lanes):
    return ["read %d" % lane for lane in range(lanes)] + WRITE_PORTS


def judge_port(name, paths, check, period, fails):
    """The worst path of a port, after the checks on all of its paths."""
    if not paths:
        fails.append("%s has no %s path" % (name, check))
        return None
    for entry in paths:
        if entry["group"] != "clk":
            fails.append("%s: a %s path in group '%s' (%s to %s), not a plain clk path"
                         % (name, check, entry["group"], entry["start"], entry["end"]))
        # Setup is one clk cycle from launch to capture, hold the same edge.
        launch = entry["edges"][0][1]
        capture = entry["edges"][1][1]
        wanted = period if check == "setup" else 0.0
        if abs(capture - launch - wanted) > 0.05:
            fails.append("%s: a %s path from the edge at %.1f ps to the one at %.1f ps, %.1f ps wanted"
                         % (name, check, launch, capture, wanted))
    worst = min(paths, key=lambda entry: entry["slack"])
    if worst["slack"] < 0:
        fails.append("%s misses %s by %.1f ps" % (name, check, -worst["slack"]))
    return worst


# =============================================================================
# Report text
# =============================================================================

def figure(entry):
    if entry is None:
        return "no path"
    text = "%.1f" % entry["slack"]
    return text + " (estimate)" if path_report.is_estimate(entry) else text


def port_section(names, worst, lines):
    lines.append("1. Register-file ports")
    lines.append("")
    lines.append("%-13s %16s %16s" % ("port", "setup SS (ps)", "hold FF (ps)"))
    for name in names:
        lines.append("%-13s %16s %16s" % (name, figure(worst["setup"].get(name)), figure(worst["hold"].get(name))))
    lines.append("")
    lines.append("Worst path of each figure (start register -> end register):")
    for name in names:
        for check in ("setup", "hold"):
            entry = worst[check].get(name)
            if entry is not None:
                lines.append("%-13s %-5s %7.1f  %s -> %s" % (name, check, entry["slack"], entry["start"], entry["end"]))
    lines.append("")


def overflow_section(gcells, inside, regions, head_line, lines):
    over_capacity = [gcell for gcell in gcells if gcell.usage > gcell.capacity]
    lines.append("2. Global-route overflow over u_orf and the lanes")
    lines.append("")
    lines.append("Source: %s" % head_line)
    lines.append("Congested gcell edges in the die: %d, %d tracks over the adjusted capacity, "
                 "%d with usage over capacity." % (len(gcells), sum(g.overflow for g in gcells), len(over_capacity)))
    lines.append("")
    lines.append("%-10s %12s %12s" % ("region", "gcell edges", "tracks over"))
    for name in sorted({name for name, _ in regions}, key=region_order):
        boxes = [(name, box) for region, box in regions if region == name]
        touched = orf_overflow.gcells_over(gcells, boxes)
        lines.append("%-10s %12d %12d" % (name, len(touched), sum(g.overflow for g in touched)))
    lines.append("%-10s %12d %12d" % ("all", len(inside), sum(g.overflow for g in inside)))
    lines.append("")


def region_order(name):
    return (0, 0) if name == "orf" else (1, int(name.split("_")[1]))


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="port paths at SS (scripts/port_paths.tcl)")
    parser.add_argument("--hold", required=True, help="port paths at FF (scripts/port_paths.tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the unit regions")
    parser.add_argument("--congestion", required=True, help="global-route congestion report")
    parser.add_argument("--congestion-database",
                        help="database that the congestion report must come from, where it is not the timed "
                             "one: a layout read from a DEF keeps no global-route markers")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", help="file for the report; it is printed too")
    args = parser.parse_args()

    lines = [TITLE, ""]
    fails = []
    names = expected_ports(args.lanes)
    worst = {"setup": {}, "hold": {}}
    try:
        setup_head, setup_ports = read_port_paths(args.setup, "SS", "max")
        hold_head, hold_ports = read_port_paths(args.hold, "FF", "min")
        if setup_head["database"] != hold_head["database"]:
            raise ReportError("setup and hold come from two databases: %s and %s"
                              % (setup_head["database"], hold_head["database"]))
        gcells = orf_overflow.read_congestion(args.congestion)
        congestion_database = args.congestion_database or setup_head["database"]
        congestion_head = read_congestion_head(args.congestion, congestion_database)
        regions = orf_overflow.unit_regions(layout_db.read_def(args.def_file))
    except (OSError, ValueError, ReportError, layout_db.LayoutError) as error:
        print("port report: FAIL: %s" % error)
        return 1

    lines.append("Layout    %s" % setup_head["database"])
    lines.append("Setup     corner SS, mode %s, wires %s (%s)" % (setup_head["mode"], setup_head["wires"], args.setup))
    lines.append("Hold      corner FF, mode %s, wires %s (%s)" % (hold_head["mode"], hold_head["wires"], args.hold))
    lines.append("Regions   %s" % args.def_file)
    lines.append("Times in ps. A figure marked (estimate) rests on the typical-only SRAM models.")
    lines.append("")

    for check, ports, period in (("setup", setup_ports, setup_head["period"]), ("hold", hold_ports, hold_head["period"])):
        for name in names:
            if name not in ports:
                fails.append("the %s report has no section for %s" % (check, name))
                continue
            worst[check][name] = judge_port(name, ports[name], check, period, fails)
        for name in ports:
            if name not in names:
                fails.append("the %s report has port %s, beyond %d lanes" % (check, name, args.lanes))
    port_section(names, worst, lines)

    inside = orf_overflow.gcells_over(gcells, regions)
    overflow_section(gcells, inside, regions, congestion_head, lines)
    local = sum(gcell.overflow for gcell in inside)
    if local:
        fails.append("%d tracks over capacity over u_orf and the lanes" % local)

    if fails:
        lines.append("port report: FAIL: " + "; ".join(fails))
    else:
        lines.append("port report: PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
