#!/usr/bin/env python3
# =============================================================================
# metal_trim.py : wiring that reached a pin that left its net, removed
# =============================================================================

# A patch is removed only once all that it touched has gone: patches fix
# minimum area on the wiring that stays.

import argparse
import collections
import sys

import def_wiring

FROZEN_LAYERS = set(def_wiring.LAYER_ORDER[def_wiring.LAYER_ORDER.index("V4"):])


def read_pins(path):
    """{net: {'kept': {pin: [(layer, box)]}, 'lost': {...}}}"""
    pins = collections.defaultdict(lambda: {"kept": collections.defaultdict(list),
                                            "lost": collections.defaultdict(list)})
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9 or fields[1] not in ("kept", "lost"):
                raise SystemExit("metal_trim: FAIL: unreadable pin line: %s" % line.strip())
            net, state, inst, pin, layer = fields[:5]
            box = tuple(int(value) for value in fields[5:])
            pins[net][state][(inst, pin)].append((layer, box))
    return pins


def kept_partition(pieces, alive, kept):
    """Groups of kept pins that the alive pieces join, and pieces that
    touch no kept pin through the wiring."""
    parent = {}

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def union(a, b):
        parent[find(a)] = find(b)

    nodes = [("piece", index) for index in alive] + [("pin", pin) for pin in kept]
    for node in nodes:
        parent[node] = node
    alive = sorted(alive)
    for position, a in enumerate(alive):
        for b in alive[position + 1:]:
            if def_wiring.shapes_touch(pieces[a].shapes, pieces[b].shapes):
                union(("piece", a), ("piece", b))
        for pin, shapes in kept.items():
            if def_wiring.shapes_touch(pieces[a].shapes, shapes):
                union(("piece", a), ("pin", pin))
    groups = collections.defaultdict(set)
    for pin in kept:
        groups[find(("pin", pin))].add(pin)
    pinned_roots = set(groups)
    floating = {index for index in alive if find(("piece", index)) not in pinned_roots}
    partition = frozenset(frozenset(group) for group in groups.values())
    return partition, floating


def trim_net(name, pieces, kept, lost):
    alive = set(range(len(pieces)))
    removed = []
    for index, piece in enumerate(pieces):
        for shapes in lost.values():
            if def_wiring.shapes_touch(piece.shapes, shapes):
                for other in kept.values():
                    if def_wiring.shapes_touch(piece.shapes, other):
                        raise SystemExit("metal_trim: FAIL: %s: a piece touches a kept and a lost pin: %s"
                                         % (name, piece.text))
                removed.append(index)
                alive.discard(index)
                break
    partition, floating = kept_partition(pieces, alive, kept)
    for index in floating:
        alive.discard(index)
        removed.append(index)

    def neighbours(index):
        return [other for other in alive
                if def_wiring.shapes_touch(pieces[index].shapes, pieces[other].shapes)]

    frontier = collections.deque()
    for index in removed:
        frontier.extend(neighbours(index))
    while frontier:
        index = frontier.popleft()
        if index not in alive or pieces[index].is_patch():
            continue
        if any(def_wiring.shapes_touch(pieces[index].shapes, shapes) for shapes in kept.values()):
            continue
        trial = alive - {index}
        trial_partition, trial_floating = kept_partition(pieces, trial, kept)
        if trial_partition != partition:
            continue
        next_to = neighbours(index)
        alive = trial - trial_floating
        removed.append(index)
        removed.extend(trial_floating)
        frontier.extend(next_to)

    # Patches left with nothing of their own net to sit on
    for index in sorted(alive):
        if pieces[index].is_patch():
            others = [other for other in alive if other != index
                      and def_wiring.shapes_touch(pieces[index].shapes, pieces[other].shapes)]
            pinned = any(def_wiring.shapes_touch(pieces[index].shapes, shapes) for shapes in kept.values())
            if not others and not pinned:
                alive.discard(index)
                removed.append(index)
    return sorted(alive), sorted(set(removed)), partition


def main():
    parser = argparse.ArgumentParser(description="remove the wiring that reached lost pins")
    parser.add_argument("def_in")
    parser.add_argument("pins")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    technology = def_wiring.Technology(args.lef)
    with open(args.def_in) as handle:
        lines = handle.readlines()
    statements = def_wiring.net_statements(lines)
    pins = read_pins(args.pins)
    if not pins:
        raise SystemExit("metal_trim: FAIL: %s lists no pin" % args.pins)

    replacement = {}
    report = ["# generated by scripts/metal_trim.py from %s and %s" % (args.def_in, args.pins),
              "# net, pieces before, pieces removed, removed length (um) by layer, kept pin groups"]
    faults = []
    for name in sorted(pins):
        if name not in statements:
            faults.append("changed net %s is not in %s" % (name, args.def_in))
            continue
        head, pieces = def_wiring.read_net(lines, statements[name], technology)
        kept = dict(pins[name]["kept"])
        lost = dict(pins[name]["lost"])
        if not lost:
            report.append("%s\t%d\t0\t-\t-" % (name, len(pieces)))
            continue
        alive, removed, partition = trim_net(name, pieces, kept, lost)
        lengths = collections.Counter()
        for index in removed:
            piece = pieces[index]
            lengths[piece.layer] += piece.length()
            frozen = piece.layers() & FROZEN_LAYERS
            if frozen:
                faults.append("%s: a piece to remove lies on frozen layers %s: %s"
                              % (name, sorted(frozen), piece.text))
        by_layer = " ".join("%s=%.3f" % (layer, lengths[layer] / 1000.0) for layer in sorted(lengths)) or "-"
        report.append("%s\t%d\t%d\t%s\t%d" % (name, len(pieces), len(removed), by_layer, len(partition)))
        first, last = statements[name]
        replacement[first] = (last, def_wiring.write_net(head, [pieces[index] for index in alive]))

    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    if faults:
        for fault in faults:
            print("metal_trim: FAIL: " + fault)
        return 1
    with open(args.output, "w") as handle:
        index = 0
        while index < len(lines):
            if index in replacement:
                last, text = replacement[index]
                handle.write(text)
                index = last + 1
            else:
                handle.write(lines[index])
                index += 1
    print("metal_trim: %d changed nets, %d trimmed; report %s" % (len(pins), len(replacement), args.report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
