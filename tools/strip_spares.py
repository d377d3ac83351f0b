#!/usr/bin/env python3
# =============================================================================
# strip_spares.py : a copy of a routed netlist without its spare cells
# =============================================================================
#
# Usage: strip_spares.py NETLIST_IN NETLIST_OUT [--list FILE]
#
# Release 1.3 adds spare groups to the routed layout. Each spare instance
# is named spare_g<group>_<type>_<n>. The inputs of a group are tied to
# the nets spare_g<group>_lo and spare_g<group>_hi, which the group's
# TIELOx1 and TIEHIx1 drive, and the outputs are open. The synthesized
# netlist has none of these cells. Step 2 of tools/equivalence.sh pairs
# registers one to one (registers: paired), and a spare flip-flop has no
# partner, so step 2 reads a copy without them. eqcheck 0.14.0 leaves a
# register that nothing reads out of the comparison without a word: a
# test netlist with three spare groups proved with and without its
# spares. The copy keeps the proof off that behaviour, and the script
# counts what went.
#
# Stages:
#   1. Read the module into statements.
#   2. Take out every instance whose name starts with spare_g. The name
#      alone decides; the master does not.
#   3. Sort the nets that the spares touched:
#        dropped  no other instance, port or assign names the net: its
#                 wire declaration goes (tie nets, open output nets)
#        kept     something else still names it: the net stays, with
#                 its declaration. Where a spare drove it, it is now
#                 undriven, and eqcheck fails on it. That is intended:
#                 a spare wired into live logic must not be hidden.
#   4. Write the copy, headed by a comment that names this script.
#
# The script prints one line of counts and one line for each kept net
# that a spare drove. With --list it also writes every removed instance
# and every net with its fate, one to a line.
#
# Exit: 0 when the copy is written. 1 when the netlist cannot be read as
# expected (a statement or pin list that does not parse, no module, more
# than one module) or when it holds no spare instance at all: a caller
# that asks for the spares to go expects some.
#
# The script reads the flat form that laypnr's write_verilog writes:
# one module, one instance a statement, named pin connections, escaped
# names ending in a blank.

import argparse
import re
import sys

SPARE_PREFIX = "spare_g"

# Output pins of the ASAP7 cells: Y of the logic cells, QN of the scan
# flop, L and H of the tie cells, and the rest for completeness. A pin
# not listed counts as an input. The list only serves the report of
# kept nets; whether a net stays depends on its other connections alone.
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}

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

class Strip:
    def __init__(self):
        self.removed = []           # (name, master) of each spare instance
        self.removed_spans = []     # (start, end) of their statements
        self.spare_nets = {}        # net key -> list of (instance, pin, drives)
        self.live_refs = set()      # net keys that anything else names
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
            else:
                self.read_cell(statement, start, end)

    def read_wire(self, statement, start, end):
        match = SCALAR_WIRE.match(statement)
        if match:
            self.scalar_wires[net_key(match.group(1))] = (start, end)

    def read_cell(self, statement, start, end):
        master, name, pins = read_instance(statement)
        spare = name.startswith(SPARE_PREFIX)
        if spare:
            self.removed.append((name, master))
            self.removed_spans.append((start, end))
        for pin, text in pins:
            for net in nets_on_pin(text):
                if spare:
                    self.spare_nets.setdefault(net_key(net), []).append((name, pin, pin in OUTPUT_PINS))
                else:
                    self.live_refs.update(net_keys(net))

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


def write_list(path, strip, dropped, kept, driven):
    with open(path, "w") as stream:
        stream.write("# generated by tools/strip_spares.py: spare instances removed and the nets they touched\n")
        for name, master in strip.removed:
            stream.write("instance\t%s\t%s\tremoved\n" % (name, master))
        for key in dropped:
            stream.write("net\t%s\tdropped\n" % key)
        for key in sorted(kept):
            fate = "kept undriven" if key in driven else "kept (driven elsewhere)"
            pins = ",".join("%s/%s" % (name, pin) for name, pin, _drives in kept[key])
            stream.write("net\t%s\t%s\t%s\n" % (key, fate, pins))


def main():
    parser = argparse.ArgumentParser(description="Copy a routed netlist without its spare_g* instances.")
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    parser.add_argument("--list", metavar="FILE", help="write each removed instance and net here")
    args = parser.parse_args()

    try:
        with open(args.netlist_in) as stream:
            text = stream.read()
        statements = read_statements(text)
        strip = Strip()
        strip.read(text, statements)
    except (OSError, NetlistError) as error:
        print("strip_spares: FAIL: %s" % error)
        return 1
    if not strip.removed:
        print("strip_spares: FAIL: no instance named %s* in %s" % (SPARE_PREFIX, args.netlist_in))
        return 1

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
