#!/usr/bin/env python3
# =============================================================================
# spares.py : the spare cells of a layout, checked and counted
# =============================================================================

import argparse
import collections
import os
import re
import sys
import time

# One core: numpy's threaded libraries are pinned before it is imported
for _variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[_variable] = "1"

import numpy

import change_list
import layout_db

# =============================================================================
# The fixed spare group
# =============================================================================

# Type name in the instance name -> (count in a group, master family)
GROUP_SET = collections.OrderedDict([
    ("inv",   (2, "INV")),
    ("buf",   (1, "BUF")),
    ("nand2", (2, "NAND2")),
    ("nor2",  (2, "NOR2")),
    ("ao32",  (1, "AO32")),
    ("oa332", (1, "OA332")),
    ("xor2",  (1, "XOR2")),
    ("sdfh",  (1, "SDFH")),
    ("tielo", (1, "TIELO")),
    ("tiehi", (1, "TIEHI")),
])
GROUP_SIZE = sum(count for count, _ in GROUP_SET.values())

# Tie cell type -> the tie net it drives
TIE_TYPES = {"tielo": "lo", "tiehi": "hi"}

# The flop's pins that must be held low
FLOP_TYPE = "sdfh"
FLOP_LOW_PINS = {"D", "SI", "SE", "CLK"}

SPARE_LIBRARY = "_ASAP7_75t_L"
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_g(\d+)_(lo|hi)$")


def family_pattern(family):
    """A master of the family at any drive: 'AO32x1' matches AO32 and 'AO322x2'
    does not, so the drive ('x1', 'xp5', 'x12f') follows the family name."""
    return re.compile(r"^%s(x\d+|xp\d+)f?%s$" % (family, SPARE_LIBRARY))


FAMILY_PATTERNS = {kind: family_pattern(family) for kind, (_, family) in GROUP_SET.items()}

# =============================================================================
# Units and bounds
# =============================================================================

TOP = "top level"

# The RTL's instance names: (class, pattern of a flat name's start)
UNIT_CLASSES = [
    ("u_reset",          r"u_reset\."),
    ("u_ring",           r"u_ring\."),
    ("u_lbc",            r"u_lbc\."),
    ("u_mask",           r"u_mask\."),
    ("u_orf",            r"u_orf\."),
    ("u_wgt",            r"u_wgt\."),
    ("u_scale",          r"u_scale\."),
    ("u_seq",            r"u_seq\."),
    ("g_lane[*].u_lane", r"g_lane\[\d+\]\.u_lane\."),
    ("g_rnq[*].u_rnq",   r"g_rnq\[\d+\]\.u_rnq\."),
    ("u_d2s",            r"u_d2s\."),
]
UNIT_PATTERNS = [(name, re.compile(pattern)) for name, pattern in UNIT_CLASSES]

# Release 1.2's ECO cells carry this prefix before the unit's name
ECO_PREFIXES = ("eco_glare_",)

# A hierarchy separator is a '.' that is not escaped
HIERARCHY_DOT = re.compile(r"(?<!\\)\.")

FILL_PREFIX = "FILLER"
TAP_PREFIX = "TAPCELL"

FENCE_REGION = re.compile(r"^(lane_\d+|orf)$")
BOUND_FENCE_UM = 40.0
BOUND_OTHER_UM = 25.0

# Items of a list shown on the screen; the report file holds them all
SCREEN_ITEMS = 10

# Cells times spares held at once in the distance search
DISTANCE_BLOCK = 4000000


def problem_count(problems):
    return "%d problem%s" % (len(problems), "" if len(problems) == 1 else "s")


class InputError(Exception):
    """An input that cannot be read."""


# =============================================================================
# LEF
# =============================================================================

def read_lef(paths):
    """Class, size and signal pins of each macro: {master: dict}."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError("no LEF file %s" % path)
        with open(path) as handle:
            name = None
            macro = None
            pin_name = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    name = words[1]
                    macro = {"class": "", "width": None, "height": None, "pins": {}}
                    masters[name] = macro
                    pin = None
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin_name:
                        pin = None
                    elif words[1] == name:
                        macro = None
                elif key == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE" and pin is None:
                    macro["width"] = float(words[1])
                    macro["height"] = float(words[3])
                elif key == "PIN":
                    pin_name = words[1]
                    pin = {"direction": None, "use": "SIGNAL"}
                    macro["pins"][pin_name] = pin
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1]
    return masters


def is_standard_cell(master):
    return master["class"].startswith("CORE")


def signal_pins(master, direction):
    """Pins of a direction, supply pins (USE POWER or GROUND) aside."""
    return sorted(pin for pin, data in master["pins"].items()
                  if data["use"] not in ("POWER", "GROUND") and data["direction"] == direction)


def undirected_pins(master):
    return sorted(pin for pin, data in master["pins"].items()
                  if data["use"] not in ("POWER", "GROUND") and data["direction"] not in ("INPUT", "OUTPUT"))


# =============================================================================
# DEF
# =============================================================================

PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SECTION_START = re.compile(r"^(REGIONS|COMPONENTS|PINS|SPECIALNETS|NETS)\s+(\d+)\s*;")
BOX = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


class Layout:
    """What the checks need of a DEF, read in one pass.

    cells        non-fill components: dict with name (unescaped), raw
                 (as written), master, x, y, orient (None when unplaced)
    fill         fill cells by master
    regions      {name: [(x1, y1, x2, y2)]} in DEF units
    nets         {net: [(instance, pin)]} for the nets that are named like
                 a tie net or touch a spare; block pins as ('PIN', name)
    spare_pins   {(spare, pin): [net]} for every net terminal of a spare
    problems     statements that could not be read
    """

    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.cells = []
        self.fill = collections.Counter()
        self.regions = {}
        self.nets = {}
        self.spare_pins = collections.defaultdict(list)
        self.net_count = 0
        self.problems = []
        self.spare_names = set()
        self.net_reader = None
        self.read()

    # -- sections ------------------------------------------------------------

    def read(self):
        if not os.path.isfile(self.path):
            raise InputError("no DEF file %s" % self.path)
        declared = {}
        found = collections.Counter()
        section = None
        statement = []
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.dbu = int(text.split()[3])
                        continue
                    match = SECTION_START.match(text)
                    if match:
                        section = match.group(1)
                        declared[section] = int(match.group(2))
                        if section in ("NETS", "SPECIALNETS"):
                            self.net_reader = NetReader(self, section)
                    continue
                if text == "END " + section:
                    if statement or (section in ("NETS", "SPECIALNETS") and self.net_reader.open):
                        self.problems.append("line %d: statement without ';' before END %s" % (number, section))
                    section = None
                    statement = []
                    continue
                if not text:
                    continue
                if section in ("NETS", "SPECIALNETS"):
                    if self.net_reader.take(text, number):
                        found[section] += 1
                    continue
                statement.append(text)
                if text.endswith(";"):
                    self.take(section, " ".join(statement), number)
                    found[section] += 1
                    statement = []
        self.net_count = found["NETS"]
        if self.dbu is None:
            raise InputError("%s has no UNITS DISTANCE MICRONS" % self.path)
        if "COMPONENTS" not in declared:
            raise InputError("%s has no COMPONENTS section" % self.path)
        for section, count in sorted(declared.items()):
            if found[section] != count:
                self.problems.append("%s declares %d statements, %d read" % (section, count, found[section]))

    def take(self, section, text, number):
        if section == "COMPONENTS":
            self.take_component(text, number)
        elif section == "REGIONS":
            self.take_region(text, number)
        # PINS: block pins are seen as ('PIN', name) terminals of the nets

    def take_component(self, text, number):
        words = text.split()
        if len(words) < 4 or words[0] != "-":
            self.problems.append("line %d: unread component %s" % (number, text[:80]))
            return
        raw, master = words[1], words[2]
        if master.startswith(FILL_PREFIX):
            self.fill[master] += 1
            return
        cell = {"name": unescape(raw), "raw": raw, "master": master,
                "x": None, "y": None, "orient": None}
        place = PLACEMENT.search(text)
        if place:
            cell["x"] = int(place.group(2))
            cell["y"] = int(place.group(3))
            cell["orient"] = place.group(4)
        elif "UNPLACED" not in words:
            self.problems.append("line %d: component %s has no placement" % (number, raw))
        if cell["name"].startswith(SPARE_PREFIX):
            self.spare_names.add(cell["name"])
        self.cells.append(cell)

    def take_region(self, text, number):
        words = text.split()
        boxes = BOX.findall(text)
        if len(words) < 2 or words[0] != "-" or not boxes:
            self.problems.append("line %d: unread region %s" % (number, text[:80]))
            return
        self.regions[words[1]] = [tuple(int(value) for value in box) for box in boxes]

    def keep_net(self, name, terminals, special):
        """Keep a net that is named like a tie net or touches a spare."""
        touches = [(instance, pin) for instance, pin in terminals if instance in self.spare_names]
        if not touches and not TIE_NET.match(name):
            return
        label = name + (" (special)" if special else "")
        self.nets[label] = terminals
        for key in touches:
            self.spare_pins[key].append(label)


class NetReader:
    """Reads the connections of each net statement and skips its wiring.

    A statement is '- name ( inst pin ) ... [+ ...] ;'. The connections
    may span lines; the first '+' ends them, and the wiring after it is
    skipped up to the ';' that ends the statement.
    """

    def __init__(self, layout, section):
        self.layout = layout
        self.special = section == "SPECIALNETS"
        self.open = False
        self.in_connections = False
        self.name = None
        self.words = []

    def take(self, text, number):
        """Read one line; True when it ends a statement."""
        if not self.open:
            if not text.startswith("-"):
                self.layout.problems.append("line %d: unread net line %s" % (number, text[:80]))
                return False
            words = text.split()
            if len(words) < 2:
                self.layout.problems.append("line %d: net without a name" % number)
                return False
            self.open = True
            self.in_connections = True
            self.name = unescape(words[1])
            self.words = []
            self.collect(words[2:])
        elif self.in_connections:
            self.collect(text.split())
        if text.endswith(";"):
            self.finish(number)
            return True
        return False

    def collect(self, words):
        for word in words:
            if word in ("+", ";") or word.startswith("+"):
                self.in_connections = False
                return
            self.words.append(word)

    def finish(self, number):
        terminals = []
        words = self.words
        index = 0
        while index < len(words):
            if words[index] != "(":
                self.layout.problems.append("line %d: net %s: unread connection near '%s'"
                                            % (number, self.name, words[index]))
                break
            try:
                end = words.index(")", index)
            except ValueError:
                end = -1
            if end < 0 or end - index < 3:
                self.layout.problems.append("line %d: net %s: unread connection" % (number, self.name))
                break
            instance, pin = words[index + 1], words[index + 2]
            # '( * VDD )' of a special net names every cell: no single pin
            if instance != "*":
                terminals.append((unescape(instance), unescape(pin)))
            index = end + 1
        self.layout.keep_net(self.name, terminals, self.special)
        self.open = False
        self.in_connections = False
        self.words = []


# =============================================================================
# Report
# =============================================================================

class Report:
    """Lines for the screen and the report file; long lists are cut on the
    screen only."""

    def __init__(self):
        self.entries = []
        self.verdicts = []

    def line(self, text=""):
        self.entries.append(("line", text))

    def heading(self, text):
        self.line()
        self.line(text)
        self.line("-" * len(text))

    def items(self, items, indent="  "):
        self.entries.append(("items", [indent + item for item in items]))

    def verdict(self, check, passed, summary):
        self.verdicts.append((check, passed))
        self.line("%s: %s: %s" % ("PASS" if passed else "FAIL", check, summary))

    def render(self, limit):
        lines = []
        for kind, value in self.entries:
            if kind == "line":
                lines.append(value)
                continue
            shown = value if limit is None else value[:limit]
            lines.extend(shown)
            if len(shown) < len(value):
                lines.append("  ... and %d more (--report lists all)" % (len(value) - len(shown)))
        return "\n".join(lines) + "\n"

    def passed(self):
        return bool(self.verdicts) and all(passed for _, passed in self.verdicts)


# =============================================================================
# Cells
# =============================================================================

def unit_class(raw):
    """The unit class of a cell from its name as the DEF writes it: a class
    name, TOP for a name without hierarchy, or None for a cell in no class."""
    for prefix in ECO_PREFIXES:
        if raw.startswith(prefix):
            raw = raw[len(prefix):]
            break
    if not HIERARCHY_DOT.search(raw):
        return TOP
    name = unescape(raw)
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


def centre_um(cell, master, dbu):
    """The centre of a placed cell in um; the placement is its lower-left
    corner whatever its orientation, so width and height swap at E and W."""
    width, height = master["width"], master["height"]
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return cell["x"] / dbu + width / 2.0, cell["y"] / dbu + height / 2.0


def sort_cells(layout, masters):
    """Split the placed standard cells into spares, taps, others and macros."""
    spares, taps, others, macros, unknown = [], [], [], [], []
    for cell in layout.cells:
        master = masters.get(cell["master"])
        if master is None:
            unknown.append(cell)
        elif not is_standard_cell(master):
            macros.append(cell)
        elif cell["name"] in layout.spare_names:
            spares.append(cell)
        elif cell["master"].startswith(TAP_PREFIX):
            taps.append(cell)
        else:
            others.append(cell)
    return spares, taps, others, macros, unknown


class Spare:
    def __init__(self, cell):
        self.cell = cell
        self.name = cell["name"]
        self.master = cell["master"]
        match = SPARE_NAME.match(self.name)
        self.group = int(match.group(1)) if match else None
        self.kind = match.group(2) if match else None
        self.number = int(match.group(3)) if match else None
        self.problem = None
        if not match:
            self.problem = "name not of the form spare_g<group>_<type>_<n>"
        elif self.kind not in GROUP_SET:
            self.problem = "type '%s' is none of %s" % (self.kind, ", ".join(GROUP_SET))
        elif not FAMILY_PATTERNS[self.kind].match(self.master):
            self.problem = "master %s is not a %s%s cell" % (self.master, GROUP_SET[self.kind][1] + "*", SPARE_LIBRARY)
        elif cell["x"] is None:
            self.problem = "not placed"

    def valid(self):
        return self.problem is None


# =============================================================================
# Check 0: reading
# =============================================================================

def check_read(report, layout, masters_read, unknown):
    report.heading("Inputs")
    report.line("DEF: %s (%d DEF units per um)" % (layout.path, layout.dbu))
    problems = list(layout.problems)
    masters = collections.Counter(cell["master"] for cell in unknown)
    for master, count in layout.fill.items():
        if master not in masters_read:
            masters[master] += count
    for master, count in sorted(masters.items()):
        problems.append("master %s (%d cells) is in no LEF read" % (master, count))
    report.items(problems)
    report.verdict("read", not problems,
                   "%d components and %d nets read" % (len(layout.cells) + sum(layout.fill.values()), layout.net_count)
                   if not problems else problem_count(problems))


# =============================================================================
# Check 1: groups
# =============================================================================

def check_groups(report, spares):
    report.heading("1. Spares by type and by group")
    if not spares:
        report.verdict("groups", False, "no spare cells (no instance named spare_g<group>_<type>_<n>)")
        return {}
    problems = ["%s: %s" % (spare.name, spare.problem) for spare in spares if not spare.valid()]

    groups = collections.defaultdict(list)
    for spare in spares:
        if spare.valid():
            groups[spare.group].append(spare)

    # By type: counts and masters
    report.line("%-8s %6s  %s" % ("type", "spares", "masters"))
    for kind in GROUP_SET:
        of_kind = [spare for spare in spares if spare.valid() and spare.kind == kind]
        masters = collections.Counter(spare.master for spare in of_kind)
        report.line("%-8s %6d  %s" % (kind, len(of_kind),
                                      ", ".join("%s (%d)" % item for item in sorted(masters.items())) or "-"))
    report.line("%-8s %6d" % ("total", len(spares)))

    # By group: the fixed set, numbered from 1
    for group in sorted(groups):
        counts = collections.Counter(spare.kind for spare in groups[group])
        for kind, (count, _) in GROUP_SET.items():
            if counts[kind] != count:
                problems.append("group %d has %d %s, not %d" % (group, counts[kind], kind, count))
            numbers = sorted(spare.number for spare in groups[group] if spare.kind == kind)
            if counts[kind] == count and numbers != list(range(1, count + 1)):
                problems.append("group %d: %s numbered %s, not 1 to %d" % (group, kind, numbers, count))
    if groups:
        missing = sorted(set(range(1, max(groups) + 1)) - set(groups))
        if missing:
            problems.append("groups numbered 1 to %d lack %s" % (max(groups), ", ".join(map(str, missing))))
    full = sum(1 for group in groups
               if sorted(spare.kind for spare in groups[group]) ==
               sorted(kind for kind, (count, _) in GROUP_SET.items() for _ in range(count)))
    report.line("groups: %d, of which %d hold the fixed set of %d cells" % (len(groups), full, GROUP_SIZE))
    report.items(problems)
    report.verdict("groups", not problems,
                   "%d groups of %d spares each" % (len(groups), GROUP_SIZE) if not problems
                   else problem_count(problems))
    return groups


# =============================================================================
# Check 2: ties
# =============================================================================

def check_ties(report, layout, masters, groups, usage):
    report.heading("2. Ties")
    if not groups:
        report.verdict("ties", False, "not run: no spare group")
        return
    problems = []
    tie_nets = {name: TIE_NET.match(name) for name in layout.nets if TIE_NET.match(name)}
    inputs_tied = 0
    inputs_listed = 0
    named_pins = collections.defaultdict(set)
    for name, pin in layout.spare_pins:
        named_pins[name].add(pin)

    # Each spare's pins: inputs on its group's tie nets, the tie cells'
    # outputs on the net of their kind
    for group, members in sorted(groups.items()):
        low = "spare_g%d_lo" % group
        high = "spare_g%d_hi" % group
        for net in (low, high):
            if net not in layout.nets:
                problems.append("group %d has no tie net %s" % (group, net))
        for spare in members:
            master = masters[spare.master]
            for pin in undirected_pins(master):
                problems.append("%s/%s: no INPUT or OUTPUT direction in the LEF" % (spare.name, pin))
            for pin in sorted(named_pins[spare.name] - set(master["pins"])):
                problems.append("%s/%s: a net names a pin that %s does not have" % (spare.name, pin, spare.master))
            if spare.kind in TIE_TYPES:
                wanted = low if TIE_TYPES[spare.kind] == "lo" else high
                for pin in signal_pins(master, "OUTPUT"):
                    nets = layout.spare_pins.get((spare.name, pin), [])
                    if nets != [wanted]:
                        problems.append("%s/%s is on %s, not on %s" % (spare.name, pin, " and ".join(nets) or "no net", wanted))
                continue
            for pin in signal_pins(master, "INPUT"):
                nets = layout.spare_pins.get((spare.name, pin), [])
                listed = usage.listed_net(spare.name, pin)
                if listed is not None:
                    if nets != [listed]:
                        problems.append("%s/%s is on %s, its change list puts it on %s"
                                        % (spare.name, pin, " and ".join(nets) or "no net", listed))
                    else:
                        inputs_listed += 1
                    continue
                allowed = [low] if spare.kind == FLOP_TYPE and pin in FLOP_LOW_PINS else [low, high]
                if not nets:
                    problems.append("%s/%s: open input (on no net)" % (spare.name, pin))
                elif len(nets) > 1:
                    problems.append("%s/%s is on %d nets: %s" % (spare.name, pin, len(nets), ", ".join(nets)))
                elif nets[0] not in allowed:
                    problems.append("%s/%s is on %s, not on %s" % (spare.name, pin, nets[0], " or ".join(allowed)))
                else:
                    inputs_tied += 1

    # Each tie net: one tie output of its kind, and spare inputs of its group
    spare_by_name = {spare.name: spare for members in groups.values() for spare in members}
    for net, match in sorted(tie_nets.items()):
        group, level = int(match.group(1)), match.group(2)
        if group not in groups:
            problems.append("%s: tie net of no group" % net)
            continue
        drivers = 0
        for instance, pin in layout.nets[net]:
            spare = spare_by_name.get(instance)
            where = "%s/%s" % (instance, pin)
            if usage.listed_net(instance, pin) == net:
                # a pin that a change list puts on this tie net
                continue
            if instance == "PIN":
                problems.append("%s reaches the block pin %s" % (net, pin))
            elif spare is None:
                problems.append("%s reaches %s, not a pin of a spare" % (net, where))
            elif spare.group != group:
                problems.append("%s reaches %s of group %d" % (net, where, spare.group))
            elif spare.kind in TIE_TYPES and pin in signal_pins(masters[spare.master], "OUTPUT"):
                if TIE_TYPES[spare.kind] == level:
                    drivers += 1
                else:
                    problems.append("%s is driven by %s, a %s cell" % (net, where, spare.kind))
            elif pin not in signal_pins(masters[spare.master], "INPUT"):
                problems.append("%s reaches %s, not an input" % (net, where))
        if drivers != 1:
            problems.append("%s has %d tie outputs, not 1" % (net, drivers))

    report.line("tie nets: %d; spare inputs on their group's tie net: %d" % (len(tie_nets), inputs_tied))
    passed = "every spare input on its group's tie net, each tie net one tie output and spare inputs"
    if usage.active():
        report.line("spare inputs on the net that their change list names: %d" % inputs_listed)
        passed = ("every spare input on the net that its change list names or else on its group's "
                  "tie net, each tie net one tie output and spare inputs or listed pins")
    report.items(problems)
    report.verdict("ties", not problems, passed if not problems else problem_count(problems))


# =============================================================================
# Check 3: outputs
# =============================================================================

def check_outputs(report, layout, masters, groups, usage):
    report.heading("3. Outputs open")
    if not groups:
        report.verdict("outputs", False, "not run: no spare group")
        return
    problems = []
    unconnected = 0
    alone = 0
    listed_count = 0
    for group, members in sorted(groups.items()):
        for spare in members:
            if spare.kind in TIE_TYPES:
                continue
            for pin in signal_pins(masters[spare.master], "OUTPUT"):
                nets = layout.spare_pins.get((spare.name, pin), [])
                listed = usage.listed_net(spare.name, pin)
                if listed is not None:
                    if nets != [listed]:
                        problems.append("%s/%s is on %s, its change list puts it on %s"
                                        % (spare.name, pin, " and ".join(nets) or "no net", listed))
                    else:
                        listed_count += 1
                    continue
                if not nets:
                    unconnected += 1
                for net in nets:
                    others = [terminal for terminal in layout.nets[net] if terminal != (spare.name, pin)]
                    if others:
                        shown = ", ".join("%s/%s" % terminal for terminal in others[:3])
                        problems.append("loaded output %s/%s: net %s has %d other pins (%s)"
                                        % (spare.name, pin, net, len(others), shown))
                    else:
                        alone += 1
    report.line("spare outputs on no net: %d; alone on a net: %d" % (unconnected, alone))
    passed = "no spare output has a load"
    if usage.active():
        report.line("spare outputs on the net that their change list names: %d" % listed_count)
        passed = "no spare output has a load but those that a change list wires"
    report.items(problems)
    report.verdict("outputs", not problems,
                   passed if not problems
                   else "%d loaded output%s" % (len(problems), "" if len(problems) == 1 else "s"))


# =============================================================================
# Check 4: units
# =============================================================================

def check_units(report, taps, others, spares, spare_units, macros, fill):
    report.heading("4. Cells and spares by unit")
    cells = collections.Counter()
    no_class = []
    for cell in others + taps:
        unit = unit_class(cell["raw"])
        if unit is None:
            no_class.append(cell["name"])
            unit = "(no class)"
        cells[unit] += 1
    spare_counts = collections.Counter(spare_units.get(spare.name, "(not placed)") for spare in spares)

    rows = [unit for unit, _ in UNIT_CLASSES] + [TOP]
    rows += sorted((set(cells) | set(spare_counts)) - set(rows))
    report.line("%-18s %8s %7s" % ("unit", "cells", "spares"))
    for unit in rows:
        report.line("%-18s %8d %7d" % (unit, cells[unit], spare_counts[unit]))
    total = sum(cells.values()) + sum(spare_counts.values())
    standard = len(others) + len(taps) + len(spares)
    report.line("%-18s %8d %7d   = %d standard cells" % ("total", sum(cells.values()), sum(spare_counts.values()), total))
    report.line("The top level holds the cells without hierarchy: tree and repair buffers,")
    report.line("ties, and the taps (TAPCELL*, %d cells). Release 1.2's ECO cells (prefix %s)"
                % (len(taps), ", ".join(ECO_PREFIXES)))
    report.line("count in the unit after the prefix. A spare counts in the unit of the nearest")
    report.line("standard cell that is not a spare, fill or tap.")
    report.line("Left out: %d fill cells (%s); %d SRAM macros (not standard cells)."
                % (sum(fill.values()), ", ".join("%s %d" % item for item in sorted(fill.items())) or "none", len(macros)))

    problems = ["%s: a cell in no class" % name for name in no_class]
    for unit, _ in UNIT_CLASSES:
        if cells[unit] == 0:
            problems.append("%s: a name that matches nothing" % unit)
    if total != standard:
        problems.append("the table's total %d is not the DEF's %d standard cells" % (total, standard))
    report.items(problems)
    report.verdict("units", not problems,
                   "%d standard cells in %d classes and the top level" % (total, len(UNIT_CLASSES))
                   if not problems else problem_count(problems))


# =============================================================================
# Check 5: distance bounds
# =============================================================================

def nearest(cx, cy, sx, sy):
    """For each cell centre, the Manhattan distance to the nearest point of
    (sx, sy) and that point's index; done in blocks to bound memory."""
    distance = numpy.empty(len(cx))
    which = numpy.empty(len(cx), dtype=numpy.int64)
    block = max(1, DISTANCE_BLOCK // max(1, len(sx)))
    for start in range(0, len(cx), block):
        end = min(len(cx), start + block)
        grid = numpy.abs(cx[start:end, None] - sx[None, :]) + numpy.abs(cy[start:end, None] - sy[None, :])
        index = numpy.argmin(grid, axis=1)
        which[start:end] = index
        distance[start:end] = grid[numpy.arange(end - start), index]
    return distance, which


def fence_mask(cx, cy, layout):
    """Cells whose centre lies inside a lane fence or the orf region."""
    inside = numpy.zeros(len(cx), dtype=bool)
    for name, boxes in layout.regions.items():
        if not FENCE_REGION.match(name):
            continue
        for x1, y1, x2, y2 in boxes:
            x1, y1, x2, y2 = (value / layout.dbu for value in (x1, y1, x2, y2))
            inside |= (cx >= x1) & (cx <= x2) & (cy >= y1) & (cy <= y2)
    return inside


def check_bounds(report, layout, masters, judged, groups, usage):
    report.heading("5. Distance bounds")
    fences = sorted(name for name in layout.regions if FENCE_REGION.match(name))
    elsewhere = sorted(name for name in layout.regions if not FENCE_REGION.match(name))
    report.line("Regions at %.0f um: %s" % (BOUND_FENCE_UM, ", ".join(fences) or "none"))
    report.line("Other regions, at %.0f um like the rest: %s" % (BOUND_OTHER_UM, ", ".join(elsewhere) or "none"))
    report.line("Judged: every placed standard cell that is not a spare, fill or tap (taps")
    report.line("and endcaps, TAPCELL*, are left out), by the Manhattan distance from its")
    report.line("centre to the centre of the nearest spare of each type.")
    if usage.active():
        report.line("The %d spares that change lists use are left out: the bounds judge the" % len(usage.releases))
        report.line("stock left.")
    if not groups:
        report.verdict("bounds", False, "not run: no spare group")
        return
    unplaced = [cell["name"] for cell in judged if cell["x"] is None]
    placed = [cell for cell in judged if cell["x"] is not None]
    centres = [centre_um(cell, masters[cell["master"]], layout.dbu) for cell in placed]
    cx = numpy.array([c[0] for c in centres])
    cy = numpy.array([c[1] for c in centres])
    inside = fence_mask(cx, cy, layout)
    bound = numpy.where(inside, BOUND_FENCE_UM, BOUND_OTHER_UM)

    problems = ["%s: not placed, not judged" % name for name in unplaced]
    over_items = []
    report.line()
    report.line("%-6s %-15s %7s %6s %9s  %s" % ("type", "region", "cells", "over", "worst_um", "worst cell (nearest spare)"))
    for kind in GROUP_SET:
        spares = [spare for members in groups.values() for spare in members
                  if spare.kind == kind and not usage.used(spare.name)]
        if not spares:
            problems.append("%s: no spare of this type; %d cells over their bound" % (kind, len(placed)))
            continue
        points = [centre_um(spare.cell, masters[spare.master], layout.dbu) for spare in spares]
        sx = numpy.array([p[0] for p in points])
        sy = numpy.array([p[1] for p in points])
        distance, which = nearest(cx, cy, sx, sy)
        over = distance > bound
        for label, mask in (("lane/orf %.0f um" % BOUND_FENCE_UM, inside), ("other %.0f um" % BOUND_OTHER_UM, ~inside)):
            count = int(mask.sum())
            if count == 0:
                report.line("%-6s %-15s %7d %6d %9s  %s" % (kind, label, 0, 0, "-", "-"))
                continue
            index = numpy.flatnonzero(mask)[int(numpy.argmax(distance[mask]))]
            worst = "%s (%s)" % (placed[index]["name"], spares[which[index]].name)
            report.line("%-6s %-15s %7d %6d %9.2f  %s"
                        % (kind, label, count, int((over & mask).sum()), distance[index], worst))
        for index in numpy.flatnonzero(over):
            excess = distance[index] - bound[index]
            over_items.append((-excess, "%s: %s at %.2f um from %s, bound %.0f um"
                               % (kind, placed[index]["name"], distance[index], spares[which[index]].name, bound[index])))
    if over_items:
        problems.append("%d cell-type pairs over their bound" % len(over_items))
    # Farthest over the bound first
    report.items(problems + [text for _, text in sorted(over_items)])
    report.verdict("bounds", not problems,
                   "%d cells within %.0f um (lane fences, orf) or %.0f um (elsewhere) of a spare of each of %d types"
                   % (len(placed), BOUND_FENCE_UM, BOUND_OTHER_UM, len(GROUP_SET))
                   if not problems else "%s" % "; ".join(problems[:3]))


# =============================================================================
# Check 6: spares used by later releases, and the stock left
# =============================================================================

class Usage:
    """The spares that later releases' change lists use.

    releases   {spare: [release, ...]} in the order the lists were given
    pin_nets   {(instance, pin): net}; where lists name the same pin, the
               last one holds, since the layout is the last release's
    """

    def __init__(self, lists):
        self.lists = lists
        self.releases = collections.OrderedDict()
        self.pin_nets = {}
        for changes in lists:
            for name in changes.used_spares():
                self.releases.setdefault(name, [])
                if changes.release not in self.releases[name]:
                    self.releases[name].append(changes.release)
            self.pin_nets.update(changes.pin_nets())

    def active(self):
        return bool(self.lists)

    def used(self, name):
        return name in self.releases

    def release(self, name):
        return " ".join(self.releases.get(name, []))

    def listed_net(self, instance, pin):
        return self.pin_nets.get((instance, pin))


def check_used(report, usage, spares, units):
    report.heading("6. Spares used and stock left")
    by_name = {spare.name: spare for spare in spares if spare.valid()}
    problems = []
    for changes in usage.lists:
        used = changes.used_spares()
        report.line("%s (release %s): %d spares used, %d pins named"
                    % (changes.path, changes.release, len(used), len(changes.connects)))
        for name in used:
            if name not in by_name:
                problems.append("%s uses %s, which is no spare of the layout" % (changes.path, name))

    report.line()
    report.line("%-22s %-22s %-18s %s" % ("used spare", "master", "unit", "release"))
    for name in usage.releases:
        spare = by_name.get(name)
        report.line("%-22s %-22s %-18s %s" % (name, spare.master if spare else "-",
                                              units.get(name, "-"), usage.release(name)))

    left = [spare for spare in by_name.values() if not usage.used(spare.name)]
    report.line()
    report.line("%-8s %6s %6s %6s" % ("type", "spares", "used", "left"))
    for kind in GROUP_SET:
        total = sum(1 for spare in by_name.values() if spare.kind == kind)
        stock = sum(1 for spare in left if spare.kind == kind)
        report.line("%-8s %6d %6d %6d" % (kind, total, total - stock, stock))
    report.line("%-8s %6d %6d %6d" % ("total", len(by_name), len(by_name) - len(left), len(left)))

    # Stock left by unit, the unit of the nearest standard cell (output 6)
    stock = collections.Counter((units.get(spare.name, "(not placed)"), spare.kind) for spare in left)
    rows = [unit for unit, _ in UNIT_CLASSES] + [TOP]
    rows += sorted({unit for unit, _ in stock} - set(rows))
    report.line()
    report.line("Stock left by unit:")
    report.line("%-18s" % "unit" + "".join("%7s" % kind for kind in GROUP_SET) + "%7s" % "total")
    for unit in rows:
        counts = [stock[(unit, kind)] for kind in GROUP_SET]
        report.line("%-18s" % unit + "".join("%7d" % count for count in counts) + "%7d" % sum(counts))
    report.items(problems)
    report.verdict("used", not problems,
                   "%d spares used by %d change list%s, %d left"
                   % (len(usage.releases), len(usage.lists), "" if len(usage.lists) == 1 else "s", len(left))
                   if not problems else problem_count(problems))


# =============================================================================
# Output 6: the spares' units and the CSV
# =============================================================================

def spare_units(layout, masters, spares, neighbours):
    """Each placed spare's unit: the class of the nearest standard cell that
    is not a spare, fill or tap."""
    placed = [spare for spare in spares if spare.cell["x"] is not None]
    cells = [cell for cell in neighbours if cell["x"] is not None]
    if not placed or not cells:
        return {}
    centres = [centre_um(cell, masters[cell["master"]], layout.dbu) for cell in cells]
    points = [centre_um(spare.cell, masters[spare.master], layout.dbu) for spare in placed]
    # The search runs from the spares (few) over the cells (many)
    _, which = nearest(numpy.array([p[0] for p in points]), numpy.array([p[1] for p in points]),
                       numpy.array([c[0] for c in centres]), numpy.array([c[1] for c in centres]))
    units = {}
    for spare, index in zip(placed, which):
        units[spare.name] = unit_class(cells[index]["raw"]) or "(no class)"
    return units


def write_csv(path, layout, spares, units, usage):
    """The column release comes only with change lists, so that release
    1.3's table, written without them, keeps its bytes and the checksum
    in its hand-off manifest."""
    def order(spare):
        return (spare.group if spare.group is not None else sys.maxsize, spare.name)

    with open(path, "w") as handle:
        handle.write("name,master,x_um,y_um,unit%s\n" % (",release" if usage.active() else ""))
        for spare in sorted(spares, key=order):
            cell = spare.cell
            x = "%.3f" % (cell["x"] / layout.dbu) if cell["x"] is not None else ""
            y = "%.3f" % (cell["y"] / layout.dbu) if cell["y"] is not None else ""
            row = [spare.name, spare.master, x, y, units.get(spare.name, "")]
            if usage.active():
                row.append(usage.release(spare.name))
            handle.write(",".join(row) + "\n")


# =============================================================================
# Main
# =============================================================================

def default_lefs():
    """The kit's cell LEFs and the SRAM macros' LEFs, as layout_db.py names them."""
    return [os.path.join(layout_db.KIT_LEF_DIR, name) for name in layout_db.KIT_LEFS
            if "_tech_" not in name]


def main():
    parser = argparse.ArgumentParser(description="The spare cells of a layout, checked and counted.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", help="a LEF of the DEF's masters (repeat)")
    parser.add_argument("--csv", help="write one row per spare cell")
    parser.add_argument("--report", help="write the full report")
    parser.add_argument("--used", action="append", default=[], metavar="LIST:RELEASE",
                        help="a later release's change list and the release's name (repeat, in release order)")
    args = parser.parse_args()
    started = time.time()

    report = Report()
    report.line("Spare cells of %s" % args.def_file)
    report.line("generated by scripts/spares.py")
    lefs = args.lef or default_lefs()
    try:
        usage = Usage([change_list.read_with_release(argument) for argument in args.used])
        masters = read_lef(lefs)
        layout = Layout(args.def_file)
    except (OSError, InputError, ValueError, IndexError, change_list.ChangeListError) as error:
        print("FAIL: read: %s" % error)
        return 1
    for path in lefs:
        report.line("LEF: %s" % path)

    spare_cells, taps, others, macros, unknown = sort_cells(layout, masters)
    spares = [Spare(cell) for cell in spare_cells]
    check_read(report, layout, masters, unknown)
    groups = check_groups(report, spares)
    check_ties(report, layout, masters, groups, usage)
    check_outputs(report, layout, masters, groups, usage)
    units = spare_units(layout, masters, spares, others)
    check_units(report, taps, others, spares, units, macros, layout.fill)
    check_bounds(report, layout, masters, others, groups, usage)
    if usage.active():
        check_used(report, usage, spares, units)

    if args.csv:
        write_csv(args.csv, layout, spares, units, usage)
        report.line()
        report.line("CSV: %s, %d rows" % (args.csv, len(spares)))

    report.heading("Summary")
    for check, passed in report.verdicts:
        report.line("  %-8s %s" % (check, "PASS" if passed else "FAIL"))
    verdict = "PASS" if report.passed() else "FAIL"
    report.line("spares: %s (run time %.1f s)" % (verdict, time.time() - started))

    sys.stdout.write(report.render(SCREEN_ITEMS))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(report.render(None))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
