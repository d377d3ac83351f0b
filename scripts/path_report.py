# =============================================================================
# path_report.py : sections of full path reports, read line by line
# =============================================================================

import collections
import re

# Head lines and section lines of scripts/port_paths.tcl and
# scripts/boundary_paths.tcl around the timer's path reports
HEAD = re.compile(r"^# (tenaya_npu [a-z -]+ paths)$")
DATABASE = re.compile(r"^# database (\S+)$")
CORNER = re.compile(r"^# corner (\S+), path delay (max|min), mode (\S+), wires (\S+)$")
PERIOD = re.compile(r"^# clock clk period ([\d.]+)$")
SECTION = re.compile(r"^## (port|interface) (.+?): .+$")
NO_PATH = re.compile(r"^(No paths found\.|No registers found\.)$")

# Lines of a full path report
NUMBER = r"(-?\d+(?:\.\d+)?)"
START = re.compile(r"^Startpoint: (\S+) \((.+)\)$")
END = re.compile(r"^Endpoint: (\S+) \((.+)\)$")
GROUP = re.compile(r"^Path Group: (.+)$")
TYPE = re.compile(r"^Path Type: (max|min)$")
COLUMNS = re.compile(r"^\s*Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")
CLOCK_EDGE = re.compile(r"^\s*%s\s+%s\s+clock (\S+) \((rise|fall) edge\)$" % (NUMBER, NUMBER))
POINT = re.compile(r"^\s*(?:%s\s+)?%s\s+[\^v] (\S+) \((\S+)\)$" % (NUMBER, NUMBER))
ADJUSTMENT = re.compile(r"^\s*%s\s+%s\s+(?:[\^v] )?(clock network delay \(\w+\)|clock uncertainty|"
                        r"clock reconvergence pessimism|library (setup|hold) time|"
                        r"(input|output) external delay)$" % (NUMBER, NUMBER))
TOTAL = re.compile(r"^\s*%s\s+data (arrival|required) time$" % NUMBER)
SLACK = re.compile(r"^\s*%s\s+slack \((MET|VIOLATED)\)$" % NUMBER)


class ReportError(Exception):
    """A report that is missing, incomplete or holds a line not understood."""


def new_path():
    return {"start": None, "end": None, "group": None, "type": None,
            "edges": [], "masters": set(), "slack": None}


def read(path):
    """Head fields and, for each section, its list of paths."""
    with open(path) as handle:
        lines = handle.read().splitlines()

    head = {}
    sections = collections.OrderedDict()
    section = None
    current = None
    for number, line in enumerate(lines, 1):
        where = "%s:%d" % (path, number)
        if not line.strip() or COLUMNS.match(line) or RULE.match(line) or TOTAL.match(line):
            continue
        if ADJUSTMENT.match(line):
            continue
        match = HEAD.match(line)
        if match:
            head["title"] = match.group(1)
            continue
        match = DATABASE.match(line)
        if match:
            head["database"] = match.group(1)
            continue
        match = CORNER.match(line)
        if match:
            head["corner"], head["delay"], head["mode"], head["wires"] = match.groups()
            continue
        match = PERIOD.match(line)
        if match:
            head["period"] = float(match.group(1))
            continue
        match = SECTION.match(line)
        if match:
            section = match.group(2)
            if section in sections:
                raise ReportError("%s: section %s appears twice" % (where, section))
            sections[section] = []
            current = None
            continue
        if section is None:
            raise ReportError("%s: line before the first section: %s" % (where, line[:80]))
        if NO_PATH.match(line):
            continue
        match = START.match(line)
        if match:
            current = new_path()
            current["start"] = match.group(1)
            sections[section].append(current)
            continue
        if current is None:
            raise ReportError("%s: unparsed line: %s" % (where, line[:80]))
        match = END.match(line)
        if match:
            current["end"] = match.group(1)
            continue
        match = GROUP.match(line)
        if match:
            current["group"] = match.group(1)
            continue
        match = TYPE.match(line)
        if match:
            current["type"] = match.group(1)
            continue
        match = CLOCK_EDGE.match(line)
        if match:
            current["edges"].append((match.group(3), float(match.group(2))))
            continue
        match = POINT.match(line)
        if match:
            current["masters"].add(match.group(4))
            continue
        match = SLACK.match(line)
        if match:
            current["slack"] = float(match.group(1))
            continue
        raise ReportError("%s: unparsed line: %s" % (where, line[:80]))

    for key in ("title", "database", "corner", "delay"):
        if key not in head:
            raise ReportError("%s: no '%s' in the head lines" % (path, key))
    for name, paths in sections.items():
        for entry in paths:
            if None in (entry["end"], entry["group"], entry["type"], entry["slack"]) or len(entry["edges"]) != 2:
                raise ReportError("%s: section %s has a path report that is cut short" % (path, name))
    return head, sections


def check_head(head, path, corner, delay):
    if head["corner"] != corner or head["delay"] != delay:
        raise ReportError("%s is corner %s, path delay %s; %s and %s wanted"
                          % (path, head["corner"], head["delay"], corner, delay))


def is_estimate(entry):
    """A path through an SRAM macro rests on its typical-only model."""
    return any(master.startswith("fakeram") for master in entry["masters"])
