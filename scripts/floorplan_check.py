#!/usr/bin/env python3
# =============================================================================
# floorplan_check.py : placed layout against the floorplan and scan targets
# =============================================================================

import argparse
import collections
import re
import sys
import tomllib

import layout_db

MAX_UTILIZATION_PCT = 70.0
ASPECT = 1.6
HALO_X_UM = 2.16
HALO_Y_UM = 1.08
MACRO_GAP_UM = 2 * 1.08
CHAINS = {"clk": 15, "ring_clk": 1}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Pin edge of each SRAM by role: R0 (DEF N) faces west, MY (DEF FS) east.
ORIENTATIONS = [
    (re.compile(r"u_lb_in\d"), "FN"),
    (re.compile(r"u_lb_l2_\d"), "N"),
    (re.compile(r"u_lb_l3_\d"), "FN"),
    (re.compile(r"u_lb_l4_\d"), "N"),
    (re.compile(r"u_lb_mask"), "FN"),
    (re.compile(r"u_wmem\d"), "FN"),
]

# Cells that repair may put on a chain: buffers, inverters, delay cells
TRANSPARENT = re.compile(r"^(BUF|INV|HB)")

# Instance names of spare cells, which no chain holds
SPARE_PREFIX = "spare_g"


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, text):
        if not condition:
            self.failures.append(text)
        return condition


# =============================================================================
# Outline and utilization
# =============================================================================

def check_outline(design, masters, check):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / float(y1 - y0)
    check.expect(abs(aspect - ASPECT) < 0.01 * ASPECT, "die width : height %.3f, not %.1f" % (aspect, ASPECT))
    dbu = float(design["dbu"])
    rows = design["rows"]
    if not check.expect(rows, "no rows"):
        return
    height = masters["TAPCELL_ASAP7_75t_L"]["height"]
    core = ((max(r[0] + r[2] for r in rows) - min(r[0] for r in rows)) / dbu
            * ((max(r[1] for r in rows) - min(r[1] for r in rows)) / dbu + height))
    used = 0.0
    for part in design["components"]:
        master = masters[part["master"]]
        used += master["width"] * master["height"]
    utilization = 100.0 * used / core
    print("Die aspect %.3f, utilization %.1f%% of a %.0f um2 core" % (aspect, utilization, core))
    check.expect(utilization <= MAX_UTILIZATION_PCT,
                 "utilization %.1f%% over %.0f%%" % (utilization, MAX_UTILIZATION_PCT))


# =============================================================================
# Macros and keep-outs
# =============================================================================

def box_of(part, master, dbu):
    x = part["x"] / dbu
    y = part["y"] / dbu
    return (x, y, x + master["width"], y + master["height"])


def check_macros(design, masters, check):
    dbu = float(design["dbu"])
    macros = [part for part in design["components"] if part["master"].startswith("fakeram")]
    check.expect(len(macros) == 11, "%d SRAM macros, not 11" % len(macros))
    boxes = []
    for part in macros:
        if not check.expect(part["status"] in ("FIXED", "FIRM", "PLACED"), "%s is not placed" % part["name"]):
            continue
        boxes.append(box_of(part, masters[part["master"]], dbu))
        wanted = [orient for pattern, orient in ORIENTATIONS if pattern.search(part["name"])]
        if check.expect(len(wanted) == 1, "%s has no planned orientation" % part["name"]):
            check.expect(part["orient"] == wanted[0],
                         "%s is %s, not %s" % (part["name"], part["orient"], wanted[0]))

    # Gaps: no two macros closer than two halos, in x or in y. Each macro
    # obstructs M1 to M4 over its outline with its pins flush with one
    # edge, so macros that touch leave M4 wires beside an obstruction.
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            ax0, ay0, ax1, ay1 = boxes[first]
            bx0, by0, bx1, by1 = boxes[second]
            gap = max(bx0 - ax1, ax0 - bx1, by0 - ay1, ay0 - by1)
            check.expect(gap >= MACRO_GAP_UM - 1e-3,
                         "macros at (%.3f, %.3f) and (%.3f, %.3f) stand %.3f um apart, %.2f needed"
                         % (ax0, ay0, bx0, by0, gap, MACRO_GAP_UM))

    # Keep-outs: no cell within a halo of a macro
    intruders = 0
    for part in design["components"]:
        master = masters[part["master"]]
        if part["master"].startswith("fakeram") or part["x"] is None:
            continue
        x0, y0, x1, y1 = box_of(part, master, dbu)
        for mx0, my0, mx1, my1 in boxes:
            if (x0 < mx1 + HALO_X_UM - 1e-3 and mx0 - HALO_X_UM + 1e-3 < x1
                    and y0 < my1 + HALO_Y_UM - 1e-3 and my0 - HALO_Y_UM + 1e-3 < y1):
                intruders += 1
                break
    print("SRAM macros %d, cells inside a macro keep-out %d" % (len(macros), intruders))
    check.expect(intruders == 0, "%d cells inside a macro keep-out" % intruders)


# =============================================================================
# Pins and layers
# =============================================================================

def pin_side(pin, die):
    """The die edge nearest to the pin, if it lies within 1 um of it."""
    if pin["x"] is None:
        return None
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= 1000 else "inside"


def check_pins(design, check):
    sides = collections.Counter()
    for pin in design["pins"]:
        if pin["special"]:
            continue
        side = pin_side(pin, design["die"])
        if pin["name"].startswith("s_axis_"):
            wanted = "west"
        elif pin["name"].startswith("m_axis_"):
            wanted = "east"
        else:
            wanted = "north"
        check.expect(side == wanted, "pin %s is on the %s edge, not %s" % (pin["name"], side, wanted))
        sides[side] += 1
    print("Pins: " + ", ".join("%s %d" % item for item in sorted(sides.items())))
    check.expect(sum(sides.values()) == 189, "%d signal pins, not 189" % sum(sides.values()))


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


def check_layers(design, settings, limits, check):
    top = limits["routing"]["top_layer"]
    match = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)\s+-clock\s+(M\d)-(M\d)", settings)
    if check.expect(match, "flow settings have no set_routing_layers -signal and -clock"):
        for layer in (match.group(2), match.group(4)):
            check.expect(layer_index(layer) <= layer_index(top),
                         "the flow routes signals up to %s, above %s" % (layer, top))
        print("Routing layers: signal %s-%s, clock %s-%s, limit %s" % (match.groups() + (top,)))
    for pin in design["pins"]:
        if not pin["special"] and pin["layer"] is not None:
            check.expect(layer_index(pin["layer"]) <= layer_index(top),
                         "pin %s on %s, above %s" % (pin["name"], pin["layer"], top))


# =============================================================================
# Scan chains
# =============================================================================

class Netlist:
    def __init__(self, design, masters):
        self.master_of = {part["name"]: part["master"] for part in design["components"]}
        self.masters = masters
        self.nets = design["nets"]
        self.net_of = {}
        for net, terminals in self.nets.items():
            for terminal in terminals:
                self.net_of[terminal] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            return None
        return self.masters[self.master_of[inst]]["pins"].get(pin)

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if pin in ("clk", "ring_clk") or pin.startswith("scan_in"):
                    return inst, pin
            elif self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_of(self, flop):
        net = self.net_of.get((flop, "CLK"))
        for _ in range(64):
            found = self.driver(net) if net else None
            if found is None:
                return None
            inst, pin = found
            if inst == "PIN":
                return pin
            master = self.master_of[inst]
            source = "CLK" if master.startswith("ICG") else "A"
            net = self.net_of.get((inst, source))
        return None

    def next_in_chain(self, net):
        """Scan inputs and scan output ports reached from a net through buffers."""
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((inst, pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif TRANSPARENT.match(self.master_of[inst]) and self.direction(inst, pin) == "INPUT":
                    output = self.net_of.get((inst, "Y"))
                    if output:
                        todo.append(output)
        return found


def is_spare(name):
    """A spare cell of release 1.3's spare groups (spare_g<group>_<type>_<n>).

    A spare flop is an SDFH cell with D, SI, SE and CLK tied low and on no
    chain, so it is no scan flop here. The name, not the master, tells it
    apart. Releases 1.1 and 1.2 have no instance named spare_g*.
    """
    return name.startswith(SPARE_PREFIX)


def check_chains(design, masters, check):
    netlist = Netlist(design, masters)
    scan_flops = {part["name"] for part in design["components"]
                  if part["master"].startswith("SDFH") and not is_spare(part["name"])}
    chained = collections.Counter()
    clocks = collections.Counter()
    inputs = sorted((pin["name"] for pin in design["pins"] if pin["name"].startswith("scan_in")),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    for port in inputs:
        index = re.search(r"\d+", port).group()
        net = netlist.net_of.get(("PIN", port))
        flops = []
        end = None
        for _ in range(len(scan_flops) + 1):
            following = netlist.next_in_chain(net) if net else []
            if len(following) != 1:
                break
            inst, pin = following[0]
            if inst == "PIN":
                end = pin
                break
            flops.append(inst)
            net = netlist.net_of.get((inst, "QN"))
        if not check.expect(end == "scan_out[%s]" % index,
                            "chain %s from %s does not reach scan_out[%s]" % (index, port, index)):
            continue
        chain_clocks = {netlist.clock_of(flop) for flop in flops}
        print("Chain %2s: %5d flops, clock %s" % (index, len(flops), " ".join(sorted(str(c) for c in chain_clocks))))
        check.expect(len(chain_clocks) == 1, "chain %s mixes clocks %s" % (index, sorted(map(str, chain_clocks))))
        check.expect(flops and not re.search(r"sync.*stage1", flops[-1]),
                     "chain %s ends on a synchronizer's first stage" % index)
        clocks[next(iter(chain_clocks))] += 1
        chained.update(flops)

    check.expect(dict(clocks) == CHAINS, "chains by clock %s, not %s" % (dict(clocks), CHAINS))
    missing = scan_flops - set(chained)
    repeated = [flop for flop, count in chained.items() if count > 1]
    print("Scan flops %d, chained %d" % (len(scan_flops), len(chained)))
    check.expect(not missing, "%d scan flops in no chain" % len(missing))
    check.expect(not repeated, "%d scan flops in two chains" % len(repeated))
    plain = [part["name"] for part in design["components"] if re.match(r"^(DFF|DHL|DLL)", part["master"])]
    check.expect(not plain, "%d flops or latches without scan" % len(plain))


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/common.tcl")
    parser.add_argument("--limits", default="signoff/tenaya_npu.limits.toml")
    args = parser.parse_args()

    check = Check()
    try:
        masters = layout_db.kit_masters()
        design = layout_db.read_def(args.def_file)
        with open(args.settings) as handle:
            settings = handle.read()
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        for part in design["components"]:
            if part["master"] not in masters:
                raise layout_db.LayoutError("no LEF for %s" % part["master"])
        check_outline(design, masters, check)
        check_macros(design, masters, check)
        check_pins(design, check)
        check_layers(design, settings, limits, check)
        check_chains(design, masters, check)
    except (OSError, KeyError, ValueError, layout_db.LayoutError, tomllib.TOMLDecodeError) as error:
        print("floorplan check: FAIL: %s" % error)
        return 1

    if check.failures:
        for failure in check.failures[:30]:
            print("  " + failure)
        print("floorplan check: FAIL: %d findings" % len(check.failures))
        return 1
    print("floorplan check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
