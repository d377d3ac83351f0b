#!/usr/bin/env python3
# =============================================================================
# remove_output_port.py : turn an output port of a flat netlist into a wire
# =============================================================================
#
# Usage: remove_output_port.py PORT NETLIST_IN NETLIST_OUT
#
# The equivalence check compares the synthesized and the routed netlist
# with scan_en held at 0. The scan outputs differ between the two by
# design: synthesis ties each scan_out bit low, and the placement stage
# stitches the chains and drives scan_out from the last flop of each
# chain. The port leaves both copies; its net stays as a plain wire, so
# that the cells that drive it still read as they are.
#
# The script reads the netlist forms that gatesyn (write_netlist) and
# laypnr (write_verilog) write: the port is the last name of the module's
# port list, and it has one "output" declaration.

import re
import sys


def remove_from_port_list(text, port):
    """Drop the port from the header 'module top(..., port);'."""
    pattern = r",\s*" + re.escape(port) + r"\s*\);"
    text, count = re.subn(pattern, ");", text, count=1)
    if count != 1:
        sys.exit(f"remove_output_port: {port} is not the last port of the module")
    return text


def declare_as_wire(text, port):
    """Turn 'output [15:0] port;' into 'wire [15:0] port;'."""
    pattern = r"\boutput\s+(\[\d+:\d+\]\s+)?" + re.escape(port) + r"\s*;"
    text, count = re.subn(pattern, r"wire \1" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"remove_output_port: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_output_port.py PORT NETLIST_IN NETLIST_OUT")
    port, source, target = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    text = remove_from_port_list(text, port)
    text = declare_as_wire(text, port)
    with open(target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
