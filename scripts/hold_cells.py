#!/usr/bin/env python3
# =============================================================================
# hold_cells.py : the hold delay cells of a netlist, by path class
# =============================================================================

# Each HB delay cell is followed, through other delay cells and buffers,
# to the pins that it delays, and back to what drives its chain. A chain
# is counted once by the class of its first end:
#
#   scan shift         ends on a scan flop's SI pin
#   SRAM input         ends on a macro's pin
#   output port        ends on a top-level output
#   input port         starts at a top-level input
#   register, no logic starts at a flop's output and ends on a D pin
#   register, logic    starts at a gate and ends on a D pin
#
# Usage: hold_cells.py NETLIST.v

import re
import sys
from collections import Counter, defaultdict

DELAY_CELL = re.compile(r"^HB\dxp67_ASAP7_75t_(L|SL)$")
BUFFER = re.compile(r"^BUFx\w+_ASAP7_75t_(L|SL)$")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w+_ASAP7_75t_(L|SL)$")
MACRO = re.compile(r"^fakeram")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout"}


class Netlist:
    def __init__(self, path):
        self.cells = {}                   # instance -> master
        self.driver = {}                  # net -> (instance, pin)
        self.loads = defaultdict(list)    # net -> [(instance, pin)]
        self.inputs = set()
        self.outputs = set()
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        # One statement per ';', comments removed
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("input", "output"):
                names = statement[len(word):]
                names = re.sub(r"\[[^\]]*\]", " ", names)
                for name in names.replace(",", " ").split():
                    (self.inputs if word == "input" else self.outputs).add(name)
                continue
            if word in KEYWORDS or word.startswith("endmodule"):
                continue
            match = INSTANCE.match(statement + ";")
            if not match:
                raise ValueError("unparsed statement: %s" % statement[:80])
            master, name, body = match.groups()
            self.cells[name] = master
            for pin, net in CONNECTION.findall(body):
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise ValueError("no cell instances in %s" % path)

    def output_net(self, instance):
        for net, (name, pin) in self.driver.items():
            if name == instance:
                return net
        return None


def port_of(net):
    """The port name of a net that is a bus bit or a plain port."""
    return re.sub(r"\[\d+\]$", "", net)


def classify(netlist):
    output_of = {}
    for net, (name, pin) in netlist.driver.items():
        output_of[name] = net
    input_of = {}
    for net, loads in netlist.loads.items():
        for name, pin in loads:
            if pin == "A" and DELAY_CELL.match(netlist.cells[name]):
                input_of[name] = net

    delay_cells = [name for name, master in netlist.cells.items() if DELAY_CELL.match(master)]
    classes = Counter()
    seen = set()
    for cell in delay_cells:
        if cell in seen:
            continue
        # Back to the head of the chain
        head = cell
        while True:
            net = input_of.get(head)
            source = netlist.driver.get(net)
            if source and DELAY_CELL.match(netlist.cells[source[0]]) and source[0] not in seen:
                head = source[0]
                continue
            break
        start_net = input_of.get(head)
        start = netlist.driver.get(start_net)

        # Forward through delay cells and buffers to the ends
        ends = []
        queue = [head]
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            net = output_of.get(name)
            if net is None:
                continue
            if port_of(net) in netlist.outputs:
                ends.append(("port", None))
            for load, pin in netlist.loads.get(net, []):
                master = netlist.cells[load]
                if DELAY_CELL.match(master) or BUFFER.match(master):
                    queue.append(load)
                else:
                    ends.append((master, pin))
        classes[class_of(netlist, start_net, start, ends)] += 1
    return len(delay_cells), classes


def class_of(netlist, start_net, start, ends):
    for master, pin in ends:
        if master == "port":
            return "output port"
        if MACRO.match(master):
            return "SRAM input"
        if FLOP.match(master) and pin == "SI":
            return "scan shift"
    if start is None:
        if start_net is not None and port_of(start_net) in netlist.inputs:
            return "input port"
        return "undriven"
    if FLOP.match(netlist.cells[start[0]]):
        return "register, no logic"
    return "register, logic"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: hold_cells.py NETLIST.v")
    try:
        netlist = Netlist(sys.argv[1])
        total, classes = classify(netlist)
    except (OSError, ValueError) as error:
        print("hold cells: FAIL: %s" % error)
        return 1
    chains = sum(classes.values())
    print("Delay cells %d in %d chains, of %d cells" % (total, chains, len(netlist.cells)))
    for name in ("scan shift", "register, no logic", "register, logic", "SRAM input",
                 "input port", "output port", "undriven"):
        print("  %-20s %6d chains" % (name, classes.get(name, 0)))
    if classes.get("undriven", 0):
        print("hold cells: FAIL: %d chains have no driver" % classes["undriven"])
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
