#!/usr/bin/env python3
# =============================================================================
# mask_list.py : the GDS layers that differ between two releases
# =============================================================================

import argparse
import collections
import csv
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
LAYER_PROPERTIES = os.path.join(KIT_DIR, "asap7.lyp")
TECHNOLOGY = os.path.join(KIT_DIR, "asap7.lyt")

# The kit's technology has the DEF reader draw the DEF's regions (lane
# fences, register file) on the layer that it names REGIONS, and its map
# gives that layer no number. KLayout numbered it 31/0 when flow/finish.py
# wrote the GDS. The table names it; any other layer outside the kit's
# map fails.
FLOW_LAYERS = {(31, 0): "REGIONS"}
FLOW_REGION_LAYER = "REGIONS"

# Last words of a kit layer name that give its purpose, not its mask
PURPOSES = {"drawing", "pin", "PIN", "label", "LABEL", "net", "blockage"}

# Layers that are drawn for tools and are no mask
MARKER_LAYERS = {"BOUNDARY", "TEXT", "DIEAREA", "Die Area", "SRAMDRC", "REGIONS"}

METAL = re.compile(r"^M(\d)$")
VIA = re.compile(r"^V(\d)$")

# A metal-only revision of release 1.3 (Tenaya-NPU architecture, section
# 25.3) changes masks among M1 to M4 and V1 to V3 only
METAL_ONLY_ALLOWED = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}


class MaskListError(Exception):
    """An input that cannot be read."""


# =============================================================================
# Layer names
# =============================================================================

def gds_key(text):
    """(layer, datatype) of '19/0' or '19/0@1'."""
    match = re.match(r"^\s*(\d+)\s*/\s*(\d+)", text or "")
    return (int(match.group(1)), int(match.group(2))) if match else None


def read_layer_properties(path):
    """{(layer, datatype): name} of the kit's layer properties: the name
    '19   / 0     M1 drawing' gives 'M1 drawing'."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        key = gds_key(entry.findtext("source"))
        name = (entry.findtext("name") or "").strip()
        if key is None or not name:
            continue
        match = re.match(r"^\d+\s*/\s*\d+\s+(.*)$", name)
        names[key] = match.group(1).strip() if match else name
    return names


def read_technology(path):
    """The DEF reader's layer map {(layer, datatype): name} and its region
    layer's name, from the kit's technology file."""
    root = ElementTree.parse(path).getroot()
    lefdef = root.find("reader-options/lefdef")
    if lefdef is None:
        raise MaskListError("%s has no LEF/DEF reader options" % path)
    names = {}
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", lefdef.findtext("layer-map") or ""):
        names[(int(layer), int(datatype))] = name.strip()
    return names, (lefdef.findtext("region-layer") or "").strip()


class LayerMap:
    def __init__(self):
        for path in (LAYER_PROPERTIES, TECHNOLOGY):
            if not os.path.isfile(path):
                raise MaskListError("no kit layer file %s" % path)
        self.names = read_layer_properties(LAYER_PROPERTIES)
        lefdef_names, region_layer = read_technology(TECHNOLOGY)
        for key, name in lefdef_names.items():
            self.names.setdefault(key, name)
        if region_layer != FLOW_REGION_LAYER:
            raise MaskListError("the kit's technology names the region layer '%s', not %s"
                                % (region_layer, FLOW_REGION_LAYER))
        self.flow_names = dict(FLOW_LAYERS)

    def name(self, key):
        return self.names.get(key) or self.flow_names.get(key)

    def source(self, key):
        if key in self.names:
            return "kit"
        return "flow" if key in self.flow_names else ""


def mask_name(name):
    """The mask of a layer name: 'M1 drawing' and 'M1.PIN' give 'M1'."""
    words = name.replace(".", " ").split()
    if len(words) > 1 and words[-1] in PURPOSES:
        words = words[:-1]
    return " ".join(words)


def layer_class(mask):
    """metal (M1 to M9), via (V1 to V9), marker, or base (below M1, and V0)."""
    if METAL.match(mask):
        return "metal"
    via = VIA.match(mask)
    if via and via.group(1) != "0":
        return "via"
    if mask in MARKER_LAYERS:
        return "marker"
    return "base"


# =============================================================================
# Layouts
# =============================================================================

class Release:
    """One GDS file, with each layer's shape count over the flat layout."""

    def __init__(self, path, label):
        self.path = path
        self.label = label
        if not os.path.isfile(path):
            raise MaskListError("no GDS file %s" % path)
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise MaskListError("cannot read %s: %s" % (path, error))
        tops = list(self.layout.top_cells())
        if len(tops) != 1:
            raise MaskListError("%s has %d top cells, not 1" % (path, len(tops)))
        self.top = tops[0]
        self.keys = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.keys[index] = (info.layer, info.datatype)
        self.count_shapes()

    def count_shapes(self):
        """placements: how often each cell stands in the flat layout;
        content: each cell's shapes by layer, its children's included."""
        layout = self.layout
        children = collections.defaultdict(collections.Counter)
        for cell in layout.each_cell():
            for instance in cell.each_inst():
                children[cell.cell_index()][instance.cell_index] += instance.size()

        self.content = {}
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            counts = collections.Counter()
            for layer, key in self.keys.items():
                own = cell.shapes(layer).size()
                if own:
                    counts[key] += own
            for child, count in children[index].items():
                for key, shapes in self.content[child].items():
                    counts[key] += count * shapes
            self.content[index] = counts

        self.placements = collections.Counter({self.top.cell_index(): 1})
        for index in layout.each_cell_top_down():
            for child, count in children[index].items():
                self.placements[child] += count * self.placements[index]
        self.totals = self.content[self.top.cell_index()]


# =============================================================================
# Comparison
# =============================================================================

class Comparison:
    """Shapes found in one release only, by layer, counted over the flat
    layout.

    The two layouts are compared cell by cell (KLayout's LayoutDiff): each
    cell's own shapes layer by layer, and each cell's instances. A
    difference in a cell counts once for each placement of that cell, and
    an instance found in one release only counts with every shape of its
    cell. The releases share every library and via cell, so on a full die
    the work lies in the top cell's own wires and its 1.8 million
    instances, and nothing is flattened: release 1.3 against itself reads
    both files in 13 s and compares them in 3 s, in 0.95 GB. A flat XOR
    would merge each file's 38 million shapes, 6.7 million of them on the
    fin layer alone.
    """

    def __init__(self, base, revision):
        self.base = base
        self.revision = revision
        self.own = {"a": collections.Counter(), "b": collections.Counter()}
        self.instances = {"a": collections.Counter(), "b": collections.Counter()}
        self.layers_alone = {"a": set(), "b": set()}
        self.problems = []
        self.cell = {"a": None, "b": None}
        self.layer = None

    def run(self):
        diff = db.LayoutDiff()
        diff.on_dbu_differs = self.dbu_differs
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_layer_in_a_only = lambda info: self.layers_alone["a"].add((info.layer, info.datatype))
        diff.on_layer_in_b_only = lambda info: self.layers_alone["b"].add((info.layer, info.datatype))
        diff.on_instance_in_a_only = lambda array, prop: self.instance("a", array)
        diff.on_instance_in_b_only = lambda array, prop: self.instance("b", array)
        for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
            setattr(diff, "on_%s_in_a_only" % kind, lambda *args: self.shape("a"))
            setattr(diff, "on_%s_in_b_only" % kind, lambda *args: self.shape("b"))
        if self.base.top.name != self.revision.top.name:
            self.problems.append("top cells differ: %s and %s" % (self.base.top.name, self.revision.top.name))
        # Properties (net names on wires) are no mask; layers pair by
        # number, since GDS holds no layer names
        flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
        diff.compare(self.base.layout, self.revision.layout, flags)

    def dbu_differs(self, dbu_a, dbu_b):
        self.problems.append("database units differ: %g and %g um" % (dbu_a, dbu_b))

    def begin_cell(self, cell_a, cell_b):
        self.cell = {"a": cell_a.cell_index() if cell_a else None,
                     "b": cell_b.cell_index() if cell_b else None}

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, side):
        self.own[side][(self.cell[side], self.layer)] += 1

    def instance(self, side, array):
        self.instances[side][(self.cell[side], array.cell_index)] += array.size()

    def only(self, side):
        """{layer key: shapes of the flat layout found in this release only}"""
        release = self.base if side == "a" else self.revision
        counts = collections.Counter()
        for (cell, key), shapes in self.own[side].items():
            counts[key] += shapes * release.placements[cell]
        for (parent, child), count in self.instances[side].items():
            for key, shapes in release.content[child].items():
                counts[key] += count * release.placements[parent] * shapes
        for key in self.layers_alone[side]:
            counts[key] = release.totals[key]
        return counts


# =============================================================================
# Report
# =============================================================================

class Row:
    def __init__(self, key, layer_map, base, revision, only_base, only_revision):
        self.key = key
        self.gds = "%d/%d" % key
        self.name = layer_map.name(key) or ""
        self.source = layer_map.source(key)
        self.mask = mask_name(self.name) if self.name else ""
        self.kind = layer_class(self.mask) if self.name else "unmapped"
        self.base = base.totals[key]
        self.revision = revision.totals[key]
        self.only_base = only_base[key]
        self.only_revision = only_revision[key]
        self.difference = self.only_base + self.only_revision
        self.changed = self.difference > 0


def table(rows, labels):
    head = "%-16s %-8s %-7s %14s %14s %12s %12s %11s" % (
        "layer", "gds", "class", "shapes " + labels[0], "shapes " + labels[1],
        "only " + labels[0], "only " + labels[1], "difference")
    lines = [head, "-" * len(head)]
    for row in rows:
        lines.append("%-16s %-8s %-7s %14d %14d %12d %12d %11d" % (
            row.name or "(unmapped)", row.gds, row.kind, row.base, row.revision,
            row.only_base, row.only_revision, row.difference))
    return lines


def metal_only_problems(rows):
    """Changed layers that a metal-only revision must leave alone."""
    below = [row for row in rows if row.changed and row.kind == "base"]
    outside = [row for row in rows if row.changed and row.kind != "base" and row.mask not in METAL_ONLY_ALLOWED]
    problems = []
    if below:
        problems.append("changed below M1 and V0: %s" % ", ".join("%s (%s)" % (row.name, row.gds) for row in below))
    if outside:
        problems.append("changed outside M1 to M4 and V1 to V3: %s"
                        % ", ".join("%s (%s)" % (row.name or "unmapped", row.gds) for row in outside))
    return problems


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        handle.write("# generated by scripts/mask_list.py\n")
        writer = csv.writer(handle)
        writer.writerow(["layer", "gds", "class", "shapes_base", "shapes_revision",
                         "only_base", "only_revision", "difference", "changed"])
        for row in rows:
            writer.writerow([row.name, row.gds, row.kind, row.base, row.revision,
                             row.only_base, row.only_revision, row.difference, "yes" if row.changed else "no"])


def peak_memory_mb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0


def main():
    parser = argparse.ArgumentParser(description="The GDS layers that differ between two releases.")
    parser.add_argument("base_gds")
    parser.add_argument("revision_gds")
    parser.add_argument("--names", nargs=2, metavar=("BASE", "REVISION"), default=["base", "revision"],
                        help="the two releases' names, for the report")
    parser.add_argument("--report", required=True, help="write the mask list here")
    parser.add_argument("--csv", help="write one row per layer here")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail unless every changed layer lies among M1 to M4 and V1 to V3")
    args = parser.parse_args()
    started = time.time()

    try:
        layer_map = LayerMap()
        base = Release(args.base_gds, args.names[0])
        revision = Release(args.revision_gds, args.names[1])
        read_s = time.time() - started
        comparison = Comparison(base, revision)
        comparison.run()
    except (MaskListError, ElementTree.ParseError, OSError) as error:
        # The report says so too, so that no earlier list stands in its place
        text = "generated by scripts/mask_list.py\nmask_list: FAIL: %s\n" % error
        with open(args.report, "w") as handle:
            handle.write(text)
        if args.csv and os.path.exists(args.csv):
            os.remove(args.csv)
        sys.stdout.write(text)
        return 1
    compare_s = time.time() - started - read_s

    only_base = comparison.only("a")
    only_revision = comparison.only("b")
    keys = sorted(set(base.totals) | set(revision.totals) | set(only_base) | set(only_revision))
    rows = [Row(key, layer_map, base, revision, only_base, only_revision) for key in keys]
    changed = [row for row in rows if row.changed]
    problems = list(comparison.problems)
    problems += ["layer %s is in no layer map" % row.gds for row in rows if row.kind == "unmapped"]
    if args.metal_only:
        target = metal_only_problems(rows)
    else:
        target = []

    lines = ["Mask list: %s (release %s) against %s (release %s)"
             % (args.base_gds, args.names[0], args.revision_gds, args.names[1]),
             "generated by scripts/mask_list.py",
             "Layer names: %s, %s" % (LAYER_PROPERTIES, TECHNOLOGY),
             "Flow layers outside the kit's map: %s"
             % ", ".join("%d/%d %s" % (key + (name,)) for key, name in sorted(FLOW_LAYERS.items())),
             "Counts are shapes of the flat layout (boxes, polygons, paths, texts).",
             "difference = shapes found in one release only, both ways.",
             ""]
    lines.append("Changed layers: %d of %d" % (len(changed), len(rows)))
    lines += table(changed, args.names) if changed else ["(none)"]
    lines += ["", "Unchanged layers: %d" % (len(rows) - len(changed))]
    lines += table([row for row in rows if not row.changed], args.names)
    lines.append("")
    for problem in problems:
        lines.append("FAIL: %s" % problem)
    if args.metal_only:
        if target:
            lines += ["FAIL: metal-only target: %s" % problem for problem in target]
        else:
            lines.append("PASS: metal-only target: no layer below M1 and V0 changed; changed layers "
                         "among M1 to M4 and V1 to V3: %s" % (", ".join(row.name for row in changed) or "none"))
    else:
        lines.append("Metal-only target not judged (no --metal-only).")
    lines.append("Run time: %.1f s to read both files, %.1f s to compare; peak memory %.0f MB"
                 % (read_s, compare_s, peak_memory_mb()))
    verdict = "FAIL" if problems or target else "PASS"
    lines.append("mask_list: %s: %d changed layer%s: %s"
                 % (verdict, len(changed), "" if len(changed) == 1 else "s",
                    ", ".join(row.name or row.gds for row in changed) or "none"))

    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    if args.csv:
        write_csv(args.csv, rows)
    sys.stdout.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
