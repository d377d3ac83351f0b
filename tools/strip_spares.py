#!/usr/bin/env python3
# =============================================================================
# strip_spares.py : a copy of a routed netlist without its spare cells
# =============================================================================

# eqcheck 0.14.0 leaves a register that nothing reads out of the comparison
# without a word, so step 2 reads a copy without the spare flip-flops.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.realpath(__file__)), "..", "scripts"))
import change_list  # noqa: E402

SPARE_PREFIX = "spare_g"
SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
TIE_TYPES = ("tielo", "tiehi")

# Output pins of the ASAP7 cells: Y of the logic cells, QN of the scan
# flop, L and H of the tie cells, and the rest for completeness. A pin
# not listed counts as an input. Whether a net stays depends on its other
# connections alone; the list only decides which nets have a driver.
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}

# The SRAM macros' read data
MACRO_OUTPUT_PINS = {"rd_out"}

# A statement ends at ';'. An escaped name runs from '\' to the next
# blank and may hold any other character, ';' included.
STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")

# An instance: master, name (plain, or escaped with its blank), pin list
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)

# One named pin connection; the net is escaped, plain with an optional
# bit, a constant, empty, or a concatenation {a, b, ...} (SRAM buses)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\{(?:\\\S+\s|[^{}\\])*\}|\\\S+\s|[^(){}\\]*?)\s*\)")

# The elements of a concatenation: escaped names, plain names with an
# optional bit select, constants
ELEMENT = re.compile(r"\\\S+\s|[A-Za-z_][\w$.]*(?:\s*\[[^\]]*\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+")

# What may be left of a pin list once its connections are taken out
PIN_LIST_REST = re.compile(r"^[\s,]*$")

# Identifiers in any other statement: escaped, or plain with an
# optional hierarchy of dots
IDENTIFIER = re.compile(r"\\\S+\s|[A-Za-z_][\w$.]*")

# A scalar wire declaration
SCALAR_WIRE = re.compile(r"^\s*wire\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*;\s*$", re.S)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg",
            "supply0", "supply1", "tri", "wand", "wor"}


class NetlistError(Exception):
    """A netlist that cannot be read as expected."""


def net_key(text):
    """The name of a net without its escape and blank: '\\a.b[3] ' -> 'a.b[3]'."""
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def net_keys(text):
    """The net's name, and for a plain bit select also the bus: 'd[3]' -> d[3], d."""
    key = net_key(text)
    keys = {key}
    if not text.strip().startswith("\\"):
        bus = re.match(r"^([A-Za-z_][\w$.]*)\s*\[", key)
        if bus:
            keys.add(bus.group(1))
    return keys


def is_net(text):
    """False for an open pin and for a constant such as 1'b0."""
    text = text.strip()
    return bool(text) and not re.match(r"^\d*'[bBhHdD]", text)


def nets_on_pin(text):
    """The nets on one pin: one, none, or each element of a concatenation."""
    if text.startswith("{"):
        inner = text[1:-1]
        elements = ELEMENT.findall(inner)
        if not PIN_LIST_REST.match(ELEMENT.sub("", inner)):
            raise NetlistError("unreadable concatenation: %r" % text[:120])
    else:
        elements = [text]
    return [element for element in elements if is_net(element)]


# =============================================================================
# Stage 1: statements
# =============================================================================

def read_statements(text):
    """The statements of the one module, each as (start, end) in text.

    Everything between statements (blank lines, comments, 'endmodule') is
    kept as it is when the copy is written.
    """
    statements = []
    position = 0
    for match in STATEMENT.finditer(text):
        if text[position:match.start()].strip():
            raise NetlistError("text outside a statement at offset %d: %r"
                               % (position, text[position:position + 60]))
        statements.append((match.start(), match.end()))
        position = match.end()
    rest = text[position:].strip()
    if rest != "endmodule":
        raise NetlistError("the netlist does not end with one endmodule (ends with %r)" % rest[-60:])
    modules = [1 for start, end in statements if first_word(text[start:end]) == "module"]
    if len(modules) != 1:
        raise NetlistError("%d modules; a flat netlist has one" % len(modules))
    return statements


def first_word(statement):
    match = re.match(r"\s*([A-Za-z_][\w$]*)", statement)
    return match.group(1) if match else ""


def read_instance(statement):
    """(master, name, [(pin, net text)]) of an instance statement."""
    match = INSTANCE.match(statement)
    if not match:
        raise NetlistError("unreadable statement: %r" % statement.strip()[:120])
    master, name, pin_list = match.groups()
    pins = PIN.findall(pin_list)
    if not PIN_LIST_REST.match(PIN.sub("", pin_list)):
        raise NetlistError("unreadable pin list of %s: %r" % (net_key(name), pin_list.strip()[:120]))
    return master, net_key(name), pins


# =============================================================================
# Stage 2 and 3: spares out, nets sorted
# =============================================================================

def bus_name(key):
    """The bus of a bit select 'd[3]', or None."""
    match = re.match(r"^([A-Za-z_][\w$.]*)\[", key)
    return match.group(1) if match else None


class Strip:
    def __init__(self, keep=None, watched=()):
        self.keep = keep or (lambda name: False)
        self.watched = set(watched)
        self.removed = []           # (name, master) of each spare instance
        self.removed_spans = []     # (start, end) of their statements
        self.kept_spares = []       # names of the spares that stay
        self.kept_masters = {}      # their masters
        self.spare_nets = {}        # net key -> list of (instance, pin, drives)
        self.kept_spare_nets = {}   # net key -> list of (instance, pin) of spares that stay
        self.live_refs = set()      # net keys that anything else names
        self.driven = set()         # net keys with a driver that stays
        self.pins_of = {}           # watched instance -> {pin: net key}
        self.scalar_wires = {}      # net key -> (start, end) of its declaration

    def read(self, text, statements):
        for start, end in statements:
            statement = text[start:end]
            word = first_word(statement)
            if word == "wire":
                self.read_wire(statement, start, end)
            elif word in KEYWORDS:
                # module header, ports, assigns: every name in them counts
                for identifier in IDENTIFIER.findall(statement):
                    self.live_refs.update(net_keys(identifier))
                self.read_drivers(word, statement)
            else:
                self.read_cell(statement, start, end)

    def read_drivers(self, word, statement):
        """Input ports and the left side of an assign drive their nets."""
        if word in ("input", "inout"):
            names = IDENTIFIER.findall(statement)
        elif word == "assign":
            names = IDENTIFIER.findall(statement.split("=", 1)[0])
        else:
            return
        for name in names:
            if name not in KEYWORDS:
                self.driven.add(net_key(name))

    def is_driven(self, key):
        return key in self.driven or bus_name(key) in self.driven

    def read_wire(self, statement, start, end):
        match = SCALAR_WIRE.match(statement)
        if match:
            self.scalar_wires[net_key(match.group(1))] = (start, end)

    def read_cell(self, statement, start, end):
        master, name, pins = read_instance(statement)
        spare = name.startswith(SPARE_PREFIX)
        removed = spare and not self.keep(name)
        if removed:
            self.removed.append((name, master))
            self.removed_spans.append((start, end))
        elif spare:
            self.kept_spares.append(name)
            self.kept_masters[name] = master
        if name in self.watched:
            self.pins_of[name] = {pin: net_key(text) for pin, text in pins}
        for pin, text in pins:
            drives = pin in OUTPUT_PINS or pin in MACRO_OUTPUT_PINS
            for net in nets_on_pin(text):
                if removed:
                    self.spare_nets.setdefault(net_key(net), []).append((name, pin, pin in OUTPUT_PINS))
                    continue
                self.live_refs.update(net_keys(net))
                if drives:
                    self.driven.add(net_key(net))
                if spare:
                    self.kept_spare_nets.setdefault(net_key(net), []).append((name, pin))

    def sort_nets(self):
        """Nets to drop (by key) and nets kept (key -> its spare pins)."""
        dropped = []
        kept = {}
        for key, pins in sorted(self.spare_nets.items()):
            if key in self.live_refs:
                kept[key] = pins
            else:
                dropped.append(key)
        return dropped, kept


def undriven(kept):
    """Kept nets that a spare drove, with the driving spare pins."""
    result = {}
    for key, pins in kept.items():
        drivers = ["%s/%s" % (name, pin) for name, pin, drives in pins if drives]
        if drivers:
            result[key] = drivers
    return result


# =============================================================================
# Mode strip_unused: the change list's spares and their groups' ties stay
# =============================================================================

def kept_by_change_list(changes):
    """The rule that keeps a spare: used by the change list, or a tie cell
    of a group that the list uses. A group counts as used also where the
    list puts another cell's pin on its tie net, since its tie cell then
    drives live logic."""
    used = set(changes.used_spares())
    groups = {change_list.spare_group(name) for name in used}
    groups |= {change_list.spare_group(net) for net in changes.named_tie_nets()}

    def keep(name):
        if name in used:
            return True
        match = SPARE_NAME.match(name)
        return bool(match) and match.group(2) in TIE_TYPES and int(match.group(1)) in groups
    return keep


def change_list_problems(strip, changes):
    """Where the netlist does not follow the change list."""
    problems = []
    for spare in changes.used_spares():
        if spare not in strip.kept_spares:
            problems.append("the change list uses %s, which the netlist lacks" % spare)
    for connect in changes.connects:
        where = "%s line %d" % (changes.path, connect.number)
        pins = strip.pins_of.get(connect.instance)
        if pins is None:
            problems.append("%s: no instance %s in the netlist" % (where, connect.instance))
            continue
        net = pins.get(connect.pin, "")
        if net != connect.net:
            problems.append("%s: %s/%s is on %s in the netlist, not on %s"
                            % (where, connect.instance, connect.pin, net or "no net", connect.net))
    for net in changes.new_nets:
        if net not in strip.live_refs:
            problems.append("new net %s of the change list is on no cell that stays" % net)
    return problems


def left_undriven(strip):
    """Nets of the copy that a spare touched and that nothing drives there:
    {net key: what still names it}."""
    result = {}
    for key, pins in strip.kept_spare_nets.items():
        if not strip.is_driven(key):
            result[key] = "on %s" % " ".join("%s/%s" % pin for pin in pins)
    for key, pins in strip.spare_nets.items():
        if key in strip.live_refs and key not in result and not strip.is_driven(key):
            drivers = ["%s/%s" % (name, pin) for name, pin, drives in pins if drives]
            result[key] = "its driver %s removed" % " ".join(drivers) if drivers else "named by live logic"
    return result


# =============================================================================
# Stage 4: the copy
# =============================================================================

def write_copy(text, spans, header, path):
    """The text without the given statement spans, headed by a comment."""
    parts = [header]
    position = 0
    for start, end in sorted(spans):
        parts.append(text[position:start])
        position = end
    parts.append(text[position:])
    with open(path, "w") as stream:
        stream.write("".join(parts))


def write_list(path, strip, dropped, kept, driven, used=()):
    with open(path, "w") as stream:
        stream.write("# generated by tools/strip_spares.py: spare instances removed and the nets they touched\n")
        for name in strip.kept_spares:
            fate = "kept (used)" if name in used else "kept (tie cell of a used group)"
            stream.write("instance\t%s\t%s\t%s\n" % (name, strip.kept_masters[name], fate))
        for name, master in strip.removed:
            stream.write("instance\t%s\t%s\tremoved\n" % (name, master))
        for key in dropped:
            stream.write("net\t%s\tdropped\n" % key)
        for key in sorted(kept):
            fate = "kept undriven" if key in driven else "kept (driven elsewhere)"
            pins = ",".join("%s/%s" % (name, pin) for name, pin, _drives in kept[key])
            stream.write("net\t%s\t%s\t%s\n" % (key, fate, pins))


def strip_unused(args, text, strip, changes):
    """The copy without the spares that the change list leaves unused."""
    problems = change_list_problems(strip, changes)
    orphans = left_undriven(strip)
    for problem in problems:
        print("strip_spares: FAIL: %s" % problem)
    for key in sorted(orphans):
        print("strip_spares: FAIL: net %s stays in the copy and is left undriven (%s)" % (key, orphans[key]))
    if problems or orphans:
        # No copy at all, so that no stale one is read
        if os.path.exists(args.netlist_out):
            os.remove(args.netlist_out)
        return 1

    dropped, kept = strip.sort_nets()
    used = changes.used_spares()
    spans = strip.removed_spans + [strip.scalar_wires[key] for key in dropped if key in strip.scalar_wires]
    summary = ("%d spare instances removed, %d kept (%d used by %s, %d tie cells of their groups), "
               "%d nets dropped, %d nets kept"
               % (len(strip.removed), len(strip.kept_spares), len(used), changes.path,
                  len(strip.kept_spares) - len(used), len(dropped), len(kept)))
    header = ("// Generated by tools/strip_spares.py from %s:\n// %s.\n"
              % (args.netlist_in, summary))
    write_copy(text, spans, header, args.netlist_out)
    if args.list:
        write_list(args.list, strip, dropped, kept, {}, used)
    print("strip_spares: %s" % summary)
    print("strip_spares: kept %s" % " ".join(strip.kept_spares))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Copy a routed netlist without its spare_g* instances.")
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    parser.add_argument("--list", metavar="FILE", help="write each removed instance and net here")
    parser.add_argument("--change-list", metavar="FILE",
                        help="keep the spares that this change list uses and their groups' tie cells")
    args = parser.parse_args()

    try:
        changes = change_list.ChangeList(args.change_list) if args.change_list else None
        with open(args.netlist_in) as stream:
            text = stream.read()
        statements = read_statements(text)
        if changes:
            strip = Strip(kept_by_change_list(changes), {connect.instance for connect in changes.connects})
        else:
            strip = Strip()
        strip.read(text, statements)
    except (OSError, NetlistError, change_list.ChangeListError) as error:
        print("strip_spares: FAIL: %s" % error)
        return 1
    if not strip.removed:
        print("strip_spares: FAIL: no instance named %s* in %s" % (SPARE_PREFIX, args.netlist_in))
        return 1
    if changes:
        return strip_unused(args, text, strip, changes)

    dropped, kept = strip.sort_nets()
    driven = undriven(kept)
    spans = strip.removed_spans + [strip.scalar_wires[key] for key in dropped if key in strip.scalar_wires]
    groups = {re.match(r"spare_g(\d+)", name).group(1) for name, _master in strip.removed
              if re.match(r"spare_g\d+", name)}
    summary = ("%d spare instances in %d groups removed, %d nets dropped, %d nets kept, "
               "%d of them left undriven" % (len(strip.removed), len(groups), len(dropped), len(kept), len(driven)))
    header = ("// Generated by tools/strip_spares.py from %s:\n// %s.\n"
              % (args.netlist_in, summary))
    write_copy(text, spans, header, args.netlist_out)
    if args.list:
        write_list(args.list, strip, dropped, kept, driven)

    print("strip_spares: %s" % summary)
    for key in sorted(driven):
        print("strip_spares: net %s was driven by %s and has other loads: kept undriven"
              % (key, " ".join(driven[key])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
