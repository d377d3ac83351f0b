#!/usr/bin/env python3
# =============================================================================
# metal_changes.py : change report of a metal-only revision against its base
# =============================================================================


import argparse
import collections
import hashlib
import re
import sys

import def_wiring

FROZEN_LAYERS = set(def_wiring.LAYER_ORDER[def_wiring.LAYER_ORDER.index("V4"):])
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Def:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.readlines()
        self.components = {}
        self.special_digest = None
        self.nets = def_wiring.net_statements(self.lines)
        self._read_sections()

    def _read_sections(self):
        section = None
        special = hashlib.sha1()
        statement = []
        seen = set()
        for line in self.lines:
            text = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|SPECIALNETS)\s+\d+\s*;", text)
                if match:
                    section = match.group(1)
                    seen.add(section)
                continue
            if text == "END " + section:
                section = None
                continue
            if section == "SPECIALNETS":
                special.update(text.encode() + b"\n")
                continue
            statement.append(text)
            if text.endswith(";"):
                joined = " ".join(statement)
                name = def_wiring.unescape(joined.split()[1])
                self.components[name] = joined
                statement = []
        for needed in ("COMPONENTS", "SPECIALNETS"):
            if needed not in seen:
                raise SystemExit("metal_changes: FAIL: %s has no %s section" % (self.path, needed))
        if not self.nets:
            raise SystemExit("metal_changes: FAIL: %s has no net" % self.path)
        self.special_digest = special.hexdigest()

    def text(self, name):
        first, last = self.nets[name]
        return "".join(self.lines[first:last + 1])

    def pins(self, name):
        head = self.text(name).split("+")[0]
        return {(def_wiring.unescape(inst), pin) for inst, pin in CONNECTION.findall(head)}


def read_change_list(path):
    """Named nets and the pins that move: ({nets}, [(inst, pin, net)])."""
    nets = set()
    moves = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 2:
                nets.add(words[1])
            elif words[0] == "connect" and len(words) == 4:
                moves.append(tuple(words[1:]))
                nets.add(words[3])
            else:
                raise SystemExit("metal_changes: FAIL: %s line %d is not a statement" % (path, number))
    if not moves:
        raise SystemExit("metal_changes: FAIL: %s moves no pin" % path)
    return nets, moves


def old_nets_of(base, moves):
    """The base's net of each moved pin."""
    where = {}
    wanted = {(inst, pin) for inst, pin, _net in moves}
    for name in base.nets:
        for pin in base.pins(name) & wanted:
            where[pin] = name
    return {where[(inst, pin)] for inst, pin, _net in moves if (inst, pin) in where}


def main():
    parser = argparse.ArgumentParser(description="change report of a metal-only revision")
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--change-list", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    technology = def_wiring.Technology(args.lef)
    base = Def(args.base)
    revision = Def(args.revision)
    named, moves = read_change_list(args.change_list)
    named |= old_nets_of(base, moves)
    faults = []

    # Cells, fill and taps included
    added = sorted(set(revision.components) - set(base.components))
    removed = sorted(set(base.components) - set(revision.components))
    altered = sorted(name for name in set(base.components) & set(revision.components)
                     if base.components[name] != revision.components[name])
    for label, names in (("added", added), ("removed", removed), ("moved or resized", altered)):
        if names:
            faults.append("%d cells %s, such as %s" % (len(names), label, names[0]))
    if base.special_digest != revision.special_digest:
        faults.append("the special nets (supply grid) differ")

    gone = sorted(set(base.nets) - set(revision.nets))
    if gone:
        faults.append("%d nets of the base are gone, such as %s" % (len(gone), gone[0]))
    changed = sorted(name for name in revision.nets
                     if name not in base.nets or base.text(name) != revision.text(name))

    report = ["# generated by scripts/metal_changes.py",
              "# base:        %s" % args.base,
              "# revision:    %s" % args.revision,
              "# change list: %s" % args.change_list,
              "# net, pins gained, pins lost, pieces removed, pieces added, added length (um) by layer"]
    total = collections.Counter()
    for name in changed:
        new_pins = revision.pins(name)
        old_pins = base.pins(name) if name in base.nets else set()
        _head, new_pieces = def_wiring.read_net(revision.lines, revision.nets[name], technology)
        if name in base.nets:
            _head, old_pieces = def_wiring.read_net(base.lines, base.nets[name], technology)
        else:
            old_pieces = []
        old_shapes = [shape for piece in old_pieces for shape in piece.shapes]
        new_shapes = [shape for piece in new_pieces for shape in piece.shapes]
        gone_pieces = [piece for piece in old_pieces if not def_wiring.covered(piece.shapes, new_shapes)]
        new_only = [piece for piece in new_pieces if not def_wiring.covered(piece.shapes, old_shapes)]
        old_frozen = collections.Counter(p.key() for p in old_pieces if p.layers() & FROZEN_LAYERS)
        new_frozen = collections.Counter(p.key() for p in new_pieces if p.layers() & FROZEN_LAYERS)
        if old_frozen != new_frozen:
            faults.append("%s: wires or vias on V4 and above differ" % name)
        if name not in named:
            faults.append("%s changed but is not named by the change list" % name)
        lengths = collections.Counter()
        for piece in new_only:
            lengths[piece.layer] += def_wiring.uncovered_length(piece, old_shapes)
        total.update(lengths)
        by_layer = " ".join("%s=%.3f" % (layer, lengths[layer] / 1000.0) for layer in sorted(lengths)) or "-"
        gained = ",".join("%s/%s" % pin for pin in sorted(new_pins - old_pins)) or "-"
        lost = ",".join("%s/%s" % pin for pin in sorted(old_pins - new_pins)) or "-"
        report.append("%s\t%s\t%s\t%d\t%d\t%s" % (name, gained, lost, len(gone_pieces), len(new_only), by_layer))
    unchanged = sorted(named - set(changed))
    if unchanged:
        faults.append("nets named by the change list did not change: %s" % unchanged)
    report.append("# changed nets: %d; named by the change list: %d; cells changed: %d"
                  % (len(changed), len(named), len(added) + len(removed) + len(altered)))
    report.append("# added length (um): " + (" ".join("%s=%.3f" % (layer, total[layer] / 1000.0)
                                                     for layer in sorted(total)) or "-"))
    for fault in faults:
        report.append("# FAIL: " + fault)
    with open(args.output, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for fault in faults:
        print("metal_changes: FAIL: " + fault)
    if faults:
        return 1
    print("metal_changes: PASS: %d changed nets, each named by the change list; no cell, supply or V4-and-above "
          "shape changed" % len(changed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
