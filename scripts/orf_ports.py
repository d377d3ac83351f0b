#!/usr/bin/env python3
# =============================================================================
# orf_ports.py : worst setup slack of each register-file port
# =============================================================================

import argparse
import re
import sys

# An endpoint line of 'report_checks -format end'
ENDPOINT = re.compile(r"^(\S+)/(\w+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(\S+/\S+ group \S+|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")

# Write ports: the two older rows from the line buffers, the new row
WRITE_PORTS = [
    ("write top",    re.compile(r"^u_orf\.window_\w+\[2\]\[")),
    ("write middle", re.compile(r"^u_orf\.window_\w+\[5\]\[")),
    ("write new",    re.compile(r"^u_orf\.(window_\w+\[8\]\[|staged_)")),
]
READ_PORT = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.in_operand\[")


def read_report(path):
    """Worst slack of each endpoint register, in the report's unit."""
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or HEADER.match(line):
                continue
            match = ENDPOINT.match(line)
            if not match:
                raise ValueError("%s:%d: unparsed line: %s" % (path, number, line[:80]))
            register = match.group(1)
            slack = float(match.group(6))
            slacks[register] = min(slack, slacks.get(register, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_checks -format end over the ports' endpoints")
    parser.add_argument("--lanes", type=int, default=8)
    args = parser.parse_args()

    try:
        slacks = read_report(args.report)
    except (OSError, ValueError) as error:
        print("register-file ports: FAIL: %s" % error)
        return 1

    ports = {}
    for lane in range(args.lanes):
        ports["read %d" % lane] = []
    for name, _ in WRITE_PORTS:
        ports[name] = []
    for register, slack in slacks.items():
        match = READ_PORT.match(register)
        if match:
            ports.setdefault("read %s" % match.group(1), []).append(slack)
            continue
        for name, pattern in WRITE_PORTS:
            if pattern.match(register):
                ports[name].append(slack)

    fails = []
    print("%-13s %9s %9s" % ("port", "endpoints", "slack ps"))
    for name, values in ports.items():
        if not values:
            print("%-13s %9d %9s" % (name, 0, "-"))
            fails.append("%s has no endpoint in the report" % name)
            continue
        worst = min(values)
        print("%-13s %9d %9.1f" % (name, len(values), worst))
        if worst < 0:
            fails.append("%s misses by %.1f ps" % (name, -worst))
    if len(ports) != args.lanes + len(WRITE_PORTS):
        fails.append("the report has %d read ports, not %d" % (len(ports) - len(WRITE_PORTS), args.lanes))

    if fails:
        print("register-file ports: FAIL: " + "; ".join(fails))
        return 1
    print("register-file ports: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
