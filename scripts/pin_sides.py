#!/usr/bin/env python3
# =============================================================================
# pin_sides.py : signal pins of an abstract by bus, edge and layer
# =============================================================================

import argparse
import collections
import re
import sys

# A pin within this distance of an edge lies on it, in um.
EDGE_UM = 1.0


def read_abstract(path):
    """Size of the macro, and the layer and rectangles of each signal pin."""
    size = None
    pins = {}
    pin = None
    use = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use, layer = words[1], None, None
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                if layer is None:
                    raise ValueError("%s:%d: RECT without LAYER" % (path, number))
                if use == "SIGNAL":
                    pins.setdefault(pin, []).append((layer, tuple(float(value) for value in words[1:5])))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if size is None:
        raise ValueError("%s has no SIZE" % path)
    if not pins:
        raise ValueError("%s has no signal pin" % path)
    return size, pins


def side_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_UM else "inside"


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_file", help="the block's abstract")
    args = parser.parse_args()

    try:
        size, pins = read_abstract(args.lef_file)
    except (OSError, ValueError) as error:
        print("pin sides: FAIL: %s" % error)
        return 1

    buses = collections.OrderedDict()
    for name in sorted(pins, key=lambda item: (bus_of(item), item)):
        for layer, box in pins[name]:
            entry = buses.setdefault(bus_of(name), {"pins": set(), "sides": set(), "layers": set(), "spans": []})
            entry["pins"].add(name)
            entry["sides"].add(side_of(box, size))
            entry["layers"].add(layer)
            entry["spans"].append(box)

    print("Signal pins of %s (%.2f x %.2f um)" % (args.lef_file, size[0], size[1]))
    print("%-16s %5s  %-6s %-7s %s" % ("bus", "pins", "edge", "layer", "span along the edge (um)"))
    inside = []
    for bus, entry in buses.items():
        sides = sorted(entry["sides"])
        if "inside" in sides:
            inside.append(bus)
        if sides in (["west"], ["east"]):
            span = "y %.2f to %.2f" % (min(box[1] for box in entry["spans"]), max(box[3] for box in entry["spans"]))
        else:
            span = "x %.2f to %.2f" % (min(box[0] for box in entry["spans"]), max(box[2] for box in entry["spans"]))
        print("%-16s %5d  %-6s %-7s %s" % (bus, len(entry["pins"]), "/".join(sides),
                                            "/".join(sorted(entry["layers"])), span))
    if inside:
        print("pin sides: FAIL: pins away from the edges: %s" % ", ".join(inside))
        return 1
    print("pin sides: PASS: %d signal pins on the edges" % len(pins))
    return 0


if __name__ == "__main__":
    sys.exit(main())
