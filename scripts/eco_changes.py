#!/usr/bin/env python3
# =============================================================================
# eco_changes.py : an ECO's layout against its start, from the two DEFs
# =============================================================================

# Two commands:
#
#   eco_changes.py upper-layers START.def ECO.def
#       The wires and vias of M8 and M9, and the vias from M7 to M8, in
#       the special and the signal nets: they carry only the power straps,
#       and must be the same in both. Exit 1 on any difference.
#
#   eco_changes.py figures START.def ECO.def [-o FILE] [--removed-reasons FILE]
#       cells added (by kind), removed, resized and moved; nets rerouted;
#       and the upper-layer comparison. Fill is left out of the cell
#       figures: it is laid again after every ECO, so its cells are only
#       counted. Exit 1 if a start cell moved, if the upper layers differ,
#       or, with --removed-reasons (lines 'cell<TAB>[master<TAB>]reason'),
#       if a removed cell has no reason there.
#
# Either exits 1 on a DEF that it cannot read. Cells and nets keep their
# names through the ECO, so each is matched by name.

import argparse
import collections
import hashlib
import os
import re
import sys

FILL = re.compile(r"^FILLER")
UPPER = {"M8", "M9", "V7", "V8"}
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
WIRING_START = re.compile(r"^(\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s+|NEW\s+)")


class DefError(Exception):
    """A DEF that cannot be read as expected."""


# =============================================================================
# Reading
# =============================================================================

def lef_via_layers(path):
    """Layers of each VIA of a LEF file, by name."""
    layers = {}
    if not os.path.exists(path):
        raise DefError("no technology LEF " + path)
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                layers[name] = set()
            elif name and words[0] == "LAYER" and len(words) >= 2:
                layers[name].add(words[1].rstrip(";"))
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
    return layers


class Layout:
    """Cells, nets and wiring of one DEF."""

    def __init__(self, path):
        self.path = path
        self.cells = {}            # name -> (master, x, y, orientation)
        self.fill = 0
        self.net_pins = {}         # name -> hash of its connections
        self.net_wires = {}        # name -> hash of its wiring statements
        self.upper = collections.Counter()   # (kind, net, statement) on M8, M9, V7, V8
        self.via_layers = lef_via_layers(TECH_LEF)
        self.read()

    def read(self):
        if not os.path.exists(self.path):
            raise DefError("no DEF " + self.path)
        section = None
        statement = []
        sections_seen = set()
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if section is None:
                    match = re.match(r"^(VIAS|COMPONENTS|SPECIALNETS|NETS)\s+\d+\s*;", text)
                    if match:
                        section = match.group(1)
                        sections_seen.add(section)
                    continue
                if text.startswith("END " + section):
                    if statement:
                        raise DefError("%s:%d: statement without ';' in %s" % (self.path, number, section))
                    section = None
                    continue
                if not text:
                    continue
                statement.append(text)
                if text.endswith(";"):
                    self.take(section, statement, number)
                    statement = []
        for needed in ("COMPONENTS", "NETS", "SPECIALNETS"):
            if needed not in sections_seen:
                raise DefError("%s: no %s section" % (self.path, needed))

    def take(self, section, lines, number):
        if section == "VIAS":
            self.take_via(lines)
        elif section == "COMPONENTS":
            self.take_component(" ".join(lines), number)
        else:
            self.take_net(section, lines, number)

    def take_via(self, lines):
        text = " ".join(lines)
        match = re.match(r"^-\s+(\S+)", text)
        if not match:
            raise DefError("%s: unread via %s" % (self.path, text[:60]))
        layers = set(re.findall(r"\bRECT\s+(\S+)", text))
        listed = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        if listed:
            layers.update(listed.groups())
        self.via_layers[match.group(1)] = layers

    def take_component(self, text, number):
        match = COMPONENT.match(text.rstrip(";").strip())
        if not match:
            raise DefError("%s:%d: unread component %s" % (self.path, number, text[:60]))
        name, master, rest = match.groups()
        if FILL.match(master):
            self.fill += 1
            return
        place = PLACEMENT.search(rest)
        if place:
            where = (int(place.group(2)), int(place.group(3)), place.group(4))
        elif "UNPLACED" in rest:
            where = None
        else:
            raise DefError("%s:%d: component %s has no place" % (self.path, number, name))
        self.cells[name] = (master,) + (where if where else (None, None, None))

    def take_net(self, section, lines, number):
        head = lines[0]
        match = re.match(r"^-\s+(\S+)", head)
        if not match:
            raise DefError("%s:%d: unread net %s" % (self.path, number, head[:60]))
        name = match.group(1)
        pins = []
        wires = []
        for index, line in enumerate(lines):
            line = line.rstrip(";").strip()
            if index == 0:
                line = line[match.end():].strip()
            start = WIRING_START.match(line)
            if start:
                wires.append(self.take_wiring(section, name, line[start.end():].strip()))
            elif line:
                pins.append(line)
        if section == "NETS":
            self.net_pins[name] = digest(sorted(pins))
            self.net_wires[name] = digest(sorted(wires))

    def take_wiring(self, section, net, statement):
        """One wiring statement, from its layer on; kept if it is on M8 or M9."""
        words = statement.split()
        if not words:
            raise DefError("%s: empty wiring statement in net %s" % (self.path, net))
        layers = {words[0]}
        last = words[-1]
        if last not in (")",) and not last.lstrip("-").isdigit() and last != "*":
            layers.update(self.via_layers.get(last, set()))
        statement = " ".join(words)
        if layers & UPPER:
            self.upper[(section, net, statement)] += 1
        return statement


def digest(lines):
    return hashlib.sha1("\n".join(lines).encode()).hexdigest()


# =============================================================================
# Comparisons
# =============================================================================

def upper_layer_differences(start, eco):
    """Statements on M8, M9, V7 and V8 that only one of the DEFs has."""
    only_start = start.upper - eco.upper
    only_eco = eco.upper - start.upper
    return only_start, only_eco


def kind_of(master):
    if re.match(r"^(SDF|DFF|ASYNC_DFF)", master):
        return "flip-flop"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith("HB"):
        return "delay cell"
    if master.startswith("BUF"):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    if master.startswith("TIE"):
        return "tie cell"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("fakeram"):
        return "macro"
    return "logic gate"


def plain(name):
    """A name without DEF's escapes, as lists outside the layout write it."""
    return name.replace("\\", "")


def read_reasons(path):
    """Reasons by cell name, from lines 'cell<TAB>[master<TAB>]reason'."""
    reasons = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) < 2 or not fields[-1].strip():
                raise DefError("%s:%d: no tab between cell and reason" % (path, number))
            reasons[plain(fields[0].strip())] = fields[-1].strip()
    return reasons


def figures(start, eco, reasons):
    lines = []
    failed = []
    added = sorted(set(eco.cells) - set(start.cells))
    removed = sorted(set(start.cells) - set(eco.cells))
    kept = sorted(set(start.cells) & set(eco.cells))
    resized = [name for name in kept if start.cells[name][0] != eco.cells[name][0]]
    moved = [name for name in kept if start.cells[name][1:] != eco.cells[name][1:]]

    added_nets = sorted(set(eco.net_pins) - set(start.net_pins))
    removed_nets = sorted(set(start.net_pins) - set(eco.net_pins))
    both = set(start.net_pins) & set(eco.net_pins)
    repinned = sorted(name for name in both if start.net_pins[name] != eco.net_pins[name])
    rerouted = sorted(name for name in both if start.net_wires[name] != eco.net_wires[name])
    rerouted_same_pins = [name for name in rerouted if start.net_pins[name] == eco.net_pins[name]]
    only_start, only_eco = upper_layer_differences(start, eco)

    lines.append("cells_added    %d" % len(added))
    for kind, count in sorted(collections.Counter(kind_of(eco.cells[n][0]) for n in added).items()):
        lines.append("  %-14s %d" % (kind, count))
    lines.append("cells_removed  %d" % len(removed))
    lines.append("cells_resized  %d" % len(resized))
    lines.append("cells_moved    %d" % len(moved))
    lines.append("nets_rerouted  %d (wiring differs; %d of them with the same pins)"
                 % (len(rerouted), len(rerouted_same_pins)))
    lines.append("nets_repinned  %d" % len(repinned))
    lines.append("nets_added     %d" % len(added_nets))
    lines.append("nets_removed   %d" % len(removed_nets))
    lines.append("fill           %d cells at the start, %d in the ECO (laid again; not counted above)"
                 % (start.fill, eco.fill))
    lines.append("upper layers   %d statements on M8, M9, V7 and V8 at the start, %d in the ECO, %d differ"
                 % (sum(start.upper.values()), sum(eco.upper.values()),
                    sum(only_start.values()) + sum(only_eco.values())))

    lines.append("")
    lines.append("# cells added: instance master kind")
    for name in added:
        lines.append("added    %s %s %s" % (name, eco.cells[name][0], kind_of(eco.cells[name][0])))
    lines.append("# cells removed: instance master reason")
    for name in removed:
        reason = reasons.get(plain(name), "no reason listed") if reasons is not None else "-"
        lines.append("removed  %s %s %s" % (name, start.cells[name][0], reason))
        if reasons is not None and plain(name) not in reasons:
            failed.append("removed cell %s has no reason" % name)
    lines.append("# cells resized: instance start_master eco_master")
    for name in resized:
        lines.append("resized  %s %s %s" % (name, start.cells[name][0], eco.cells[name][0]))
    lines.append("# cells moved: instance start_place eco_place")
    for name in moved:
        lines.append("moved    %s %s %s" % (name, start.cells[name][1:], eco.cells[name][1:]))
    lines.append("# nets rerouted")
    for name in rerouted:
        lines.append("rerouted %s" % name)

    if moved:
        failed.append("%d start cells moved, such as %s" % (len(moved), moved[0]))
    if only_start or only_eco:
        failed.append("M8/M9 wiring differs: %d statements only at the start, %d only in the ECO"
                      % (sum(only_start.values()), sum(only_eco.values())))
    return lines, failed


# =============================================================================
# Commands
# =============================================================================

def command_upper_layers(arguments):
    start = Layout(arguments.start)
    eco = Layout(arguments.eco)
    only_start, only_eco = upper_layer_differences(start, eco)
    count = sum(start.upper.values())
    if count == 0:
        raise DefError("%s: no wiring on M8 or M9; the comparison has nothing to judge" % start.path)
    print("M8/M9: %d wiring statements at the start, %d in the ECO"
          % (count, sum(eco.upper.values())))
    for (section, net, statement), number in sorted(only_start.items())[:20]:
        print("  only at the start: %s %s %s (x%d)" % (section, net, statement, number))
    for (section, net, statement), number in sorted(only_eco.items())[:20]:
        print("  only in the ECO:   %s %s %s (x%d)" % (section, net, statement, number))
    if only_start or only_eco:
        print("M8/M9 FAIL: %d statements differ" % (sum(only_start.values()) + sum(only_eco.values())))
        return 1
    print("M8/M9 PASS: the same wires and vias")
    return 0


def command_figures(arguments):
    start = Layout(arguments.start)
    eco = Layout(arguments.eco)
    reasons = read_reasons(arguments.removed_reasons) if arguments.removed_reasons else None
    lines, failed = figures(start, eco, reasons)
    header = ["# generated by scripts/eco_changes.py figures",
              "# start: %s" % arguments.start,
              "# eco:   %s" % arguments.eco]
    text = "\n".join(header + lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    summary = [line for line in lines if line and not line.startswith(("#", "added ", "removed ",
                                                                       "resized ", "moved ", "rerouted "))]
    print("\n".join(summary))
    for fault in failed:
        print("FAIL: " + fault)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    upper = commands.add_parser("upper-layers")
    upper.add_argument("start")
    upper.add_argument("eco")
    counts = commands.add_parser("figures")
    counts.add_argument("start")
    counts.add_argument("eco")
    counts.add_argument("-o", "--output")
    counts.add_argument("--removed-reasons")
    arguments = parser.parse_args()
    try:
        if arguments.command == "upper-layers":
            return command_upper_layers(arguments)
        return command_figures(arguments)
    except (DefError, OSError) as error:
        print("eco_changes: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
