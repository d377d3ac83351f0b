#!/usr/bin/env python3
# =============================================================================
# port_skew.py : port-register clock offsets of the clock reports
# =============================================================================

import argparse
import re
import sys

NUMBER = r"([-+]?\d+(?:\.\d+)?)"
HEAD = re.compile(r"^# clock report: stage (\S+), corner (\S+), (extracted|estimated) wires$")
DATABASE = re.compile(r"^# database (\S+)$")
NOTE = re.compile(r"^# (times in ps; .+|skew as the timer reports it)$")
CLOCK = re.compile(r"^clock (\S+)\s+period\s+%s\s+flops\s+(\d+)\s+srams\s+(\d+)$" % NUMBER)
INSERTION = re.compile(r"^  insertion  min\s+%s\s+mean\s+%s\s+max\s+%s\s+spread\s+%s$" % ((NUMBER,) * 4))
SLEW = re.compile(r"^  clock-pin slew  worst\s+%s at (\S+); over \d+ ps: (\d+) pins$" % NUMBER)
SRAM = re.compile(r"^  sram (\S+)\s+arrival\s+%s\s+offset\s+%s\s+slew\s+%s$" % ((NUMBER,) * 3))
PORTS = re.compile(r"^  port registers\s+(\d+)\s+worst offset\s+%s at (\S*); over %s ps: (\d+)$" % (NUMBER, NUMBER))
OVER = re.compile(r"^  port register over  offset\s+%s at (\S+)$" % NUMBER)

# Lines of the timer's own skew report, which follow the note above
SKEW_CLOCK = re.compile(r"^Clock (\S+)$")
SKEW_TERM = re.compile(r"^\s*%s (source latency|target latency) (\S+) [\^v]$" % NUMBER)
SKEW_ADJUSTMENT = re.compile(r"^\s*%s (clock uncertainty|CRPR)$" % NUMBER)
SKEW_TOTAL = re.compile(r"^\s*%s (setup|hold) skew$" % NUMBER)
RULE = re.compile(r"^-+$")

CLOCKS = ("clk", "ring_clk")


def read_report(path):
    """Corner, database and the port-register figures of each clock."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    report = {"path": path, "clocks": {}}
    clock = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or NOTE.match(line) or RULE.match(line):
            continue
        match = HEAD.match(line)
        if match:
            report["stage"], report["corner"], report["wires"] = match.groups()
            continue
        match = DATABASE.match(line)
        if match:
            report["database"] = match.group(1)
            continue
        match = CLOCK.match(line)
        if match:
            clock = match.group(1)
            report["clocks"][clock] = {"period": float(match.group(2)), "over": []}
            continue
        if INSERTION.match(line) or SLEW.match(line) or SRAM.match(line):
            continue
        match = PORTS.match(line)
        if match and clock is not None:
            entry = report["clocks"][clock]
            entry["count"] = int(match.group(1))
            entry["worst"] = float(match.group(2))
            entry["worst_pin"] = match.group(3)
            entry["limit"] = float(match.group(4))
            entry["misses"] = int(match.group(5))
            continue
        match = OVER.match(line)
        if match and clock is not None:
            report["clocks"][clock]["over"].append((match.group(2), float(match.group(1))))
            continue
        if SKEW_CLOCK.match(line) or SKEW_TERM.match(line) or SKEW_ADJUSTMENT.match(line) or SKEW_TOTAL.match(line):
            continue
        raise ValueError("%s:%d: unparsed line: %s" % (path, number, line[:80]))

    for key in ("stage", "corner", "database"):
        if key not in report:
            raise ValueError("%s: no %s in the head lines" % (path, key))
    for name in CLOCKS:
        if name not in report["clocks"] or "count" not in report["clocks"][name]:
            raise ValueError("%s: no port-register line for %s" % (path, name))
    return report


def judge(report, fails):
    for name in CLOCKS:
        entry = report["clocks"][name]
        limit = max(0.05 * entry["period"], 30.0)
        print("  %-3s %-9s %4d port registers, worst offset %+6.1f ps at %s, limit %.1f ps, over %d"
              % (report["corner"], name, entry["count"], entry["worst"], entry["worst_pin"], limit, entry["misses"]))
        for pin, offset in entry["over"]:
            print("      over: %+6.1f ps at %s" % (offset, pin))
        if entry["count"] == 0:
            fails.append("%s %s: no port register found" % (report["corner"], name))
        if entry["misses"] != len(entry["over"]):
            fails.append("%s %s: %d registers counted over, %d listed"
                         % (report["corner"], name, entry["misses"], len(entry["over"])))
        if entry["misses"]:
            fails.append("%s %s: %d port registers over %.1f ps, worst %+.1f ps"
                         % (report["corner"], name, entry["misses"], limit, entry["worst"]))
        elif abs(entry["worst"]) > limit:
            fails.append("%s %s: worst offset %+.1f ps over %.1f ps"
                         % (report["corner"], name, entry["worst"], limit))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="clock reports of scripts/clock_report.tcl, one a corner")
    args = parser.parse_args()

    try:
        reports = [read_report(path) for path in args.reports]
    except (OSError, ValueError) as error:
        print("port-register skew: FAIL: %s" % error)
        return 1
    databases = {report["database"] for report in reports}
    if len(databases) != 1:
        print("port-register skew: FAIL: the reports come from %d databases" % len(databases))
        return 1

    print("Port-register clock offsets against the mean arrival at each clock's flops (%s)" % databases.pop())
    fails = []
    for report in reports:
        judge(report, fails)
    if fails:
        print("port-register skew: FAIL: " + "; ".join(fails))
        return 1
    print("port-register skew: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
