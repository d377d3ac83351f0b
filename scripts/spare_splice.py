#!/usr/bin/env python3
# =============================================================================
# spare_splice.py : the tie nets' wiring copied into the placed DEF
# =============================================================================

import argparse
import re
import sys

TIE_NET = re.compile(r"^spare_g\d+_(lo|hi)$")


def net_statements(lines):
    """Statements of the NETS section: {name: (first, last) line indices}."""
    statements = {}
    inside = False
    start = None
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if inside and text == "END NETS":
            break
        if not inside:
            continue
        if start is None and text.startswith("- "):
            start = index
        if start is not None and text.endswith(";"):
            name = lines[start].split()[1]
            statements[name] = (start, index)
            start = None
    return statements


def connections(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))


def via_names_of_def(lines):
    names = set()
    inside = False
    for line in lines:
        text = line.strip()
        if text.startswith("VIAS "):
            inside = True
            continue
        if inside and text == "END VIAS":
            break
        if inside and text.startswith("- "):
            names.add(text.split()[1])
    return names


def via_names_of_lef(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                names.add(words[1])
    return names


def wiring_vias(text, layers):
    """Via names in a net's wiring: words after a point that are no layer."""
    names = set()
    for match in re.finditer(r"\)\s+([A-Za-z_][\w\-]*)", text):
        word = match.group(1)
        if word not in layers and word not in ("NEW", "RECT", "MASK", "VIRTUAL", "ROUTED", "USE", "SOURCE"):
            names.add(word)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed")
    parser.add_argument("scratch")
    parser.add_argument("--lef", required=True, help="technology LEF (its VIA definitions)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.placed) as handle:
        placed = handle.readlines()
    with open(args.scratch) as handle:
        scratch = handle.readlines()
    placed_nets = net_statements(placed)
    scratch_nets = net_statements(scratch)
    tie_nets = sorted(name for name in placed_nets if TIE_NET.match(name))
    faults = []
    if not tie_nets:
        faults.append("the placed DEF has no tie net")

    others = sorted(name for name in scratch_nets if not TIE_NET.match(name))
    if others:
        faults.append("the scratch DEF routes %d nets other than tie nets, such as %s" % (len(others), others[:3]))

    known_vias = via_names_of_def(placed) | via_names_of_lef(args.lef)
    layers = {"M%d" % n for n in range(1, 10)} | {"Pad"}
    replacement = {}
    for name in tie_nets:
        if name not in scratch_nets:
            faults.append("tie net %s is not in the scratch DEF" % name)
            continue
        first, last = scratch_nets[name]
        text = "".join(scratch[first:last + 1])
        p_first, p_last = placed_nets[name]
        placed_text = "".join(placed[p_first:p_last + 1])
        if "ROUTED" not in text:
            faults.append("tie net %s has no routed wiring in the scratch DEF" % name)
        if connections(text) != connections(placed_text):
            faults.append("tie net %s connects other pins in the scratch DEF" % name)
        unknown = wiring_vias(text, layers) - known_vias
        if unknown:
            faults.append("tie net %s uses vias that are not defined: %s" % (name, sorted(unknown)))
        replacement[p_first] = (p_last, scratch[first:last + 1])

    if faults:
        for fault in faults:
            print("spare_splice: FAIL: " + fault)
        return 1

    with open(args.output, "w") as handle:
        index = 0
        while index < len(placed):
            if index in replacement:
                last, new_lines = replacement[index]
                handle.writelines(new_lines)
                index = last + 1
            else:
                handle.write(placed[index])
                index += 1
    print("spare_splice: %d tie nets spliced into %s; every other line of %s copied"
          % (len(tie_nets), args.output, args.placed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
