#!/usr/bin/env python3
# =============================================================================
# register_pairs.py : count the registers of two designs that pair by name
# =============================================================================
#
# Usage: register_pairs.py GOLDEN.v CANDIDATE.v [--list N]
#
# Each design is a flat Verilog module: the reference that `gatesyn ref`
# writes (word cells $dff), or a netlist of kit cells (gatesyn's or
# laypnr's). Each register bit gets one name:
#
#   reference  the bit of the wire that the $dff drives, as in
#              u_orf.window_h[8][3] for bit 3 of wire u_orf.window_h[8]
#   netlist    the flop's instance name without the tag that synthesis
#              adds, as in u_orf.window_h[8][3] for
#              u_orf.window_h[8][3]$_DFF_P_
#
# Clock gates count as registers too (each holds a latch), under their
# instance names.
#
# The counts tell how far eqcheck can pair the registers by name. They do
# not judge equivalence: eqcheck does that. The script prints one line of
# counts and, with --list N, up to N names left without a partner on each
# side. It exits 0 whatever the counts are.

import argparse
import re
from collections import OrderedDict

# Flops, latches and clock gates of the ASAP7 kit
STORE_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)\w*$")

# Synthesis tags such as $_DFFE_PP_, $_SDFF_PP0_, $_DFF_P_
SYNTH_TAG = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")

# An instance head: master, then an escaped or plain name, then '('
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

# A wire declaration, with or without a range
WIRE = re.compile(r"^\s*wire\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)

# A $dff cell of the reference and the net on its Q pin
DFF_Q = re.compile(r"\\\$dff\s+#\((?:.|\n)*?\.Q\(([^)]*)\)")

# A net on a pin: a name and an optional bit or range
NET = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$.]*)\s*(?:\[(\d+)(?::(\d+))?\])?\s*$")


def plain(name):
    """Name without Verilog's escape and trailing blank."""
    return name[1:] if name.startswith("\\") else name


def wire_ranges(text):
    ranges = {}
    for match in WIRE.finditer(text):
        name = plain(match.group(4))
        if match.group(1):
            ranges[name] = (int(match.group(2)), int(match.group(3)))
        else:
            ranges[name] = None
    return ranges


def bits_of(net, ranges):
    """Bit names of a net such as \\u.w , \\u.w [3:1] or \\u.w [2]."""
    match = NET.match(net)
    if not match:
        raise ValueError(f"register_pairs: cannot read the net '{net}'")
    name = plain(match.group(1))
    if match.group(2) is None:
        declared = ranges.get(name)
        if declared is None:
            return [name]
        high, low = declared
    else:
        high = int(match.group(2))
        low = int(match.group(3)) if match.group(3) else high
    step = 1 if low <= high else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def reference_registers(text):
    ranges = wire_ranges(text)
    names = []
    for match in DFF_Q.finditer(text):
        names.extend(bits_of(match.group(1), ranges))
    for master, instance in INSTANCE.findall(text):
        if STORE_CELL.match(master):
            names.append(plain(instance))
    return names


def netlist_registers(text):
    names = []
    for master, instance in INSTANCE.findall(text):
        if STORE_CELL.match(master):
            names.append(SYNTH_TAG.sub("", plain(instance)))
    return names


def registers(path):
    with open(path) as stream:
        text = stream.read()
    if "\\$dff" in text:
        return reference_registers(text)
    return netlist_registers(text)


def main():
    parser = argparse.ArgumentParser(description="Count the registers that pair by name.")
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("--list", type=int, default=0, metavar="N")
    args = parser.parse_args()

    golden = list(OrderedDict.fromkeys(registers(args.golden)))
    candidate = list(OrderedDict.fromkeys(registers(args.candidate)))
    candidate_set = set(candidate)
    golden_set = set(golden)
    paired = [name for name in golden if name in candidate_set]
    golden_only = [name for name in golden if name not in candidate_set]
    candidate_only = [name for name in candidate if name not in golden_set]

    print(f"registers: golden {len(golden)}, candidate {len(candidate)}, "
          f"paired by name {len(paired)}, golden unpaired {len(golden_only)}, "
          f"candidate unpaired {len(candidate_only)}")
    for name in golden_only[:args.list]:
        print(f"  golden unpaired: {name}")
    for name in candidate_only[:args.list]:
        print(f"  candidate unpaired: {name}")


if __name__ == "__main__":
    main()
