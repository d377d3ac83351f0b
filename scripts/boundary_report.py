#!/usr/bin/env python3
# =============================================================================
# boundary_report.py : port timing of the Liberty views beside the block's STA
# =============================================================================

import argparse
import re
import sys

import liberty
import path_report
from path_report import ReportError

# Interface, port names, direction and the SDC's output load in fF
INTERFACES = [
    ("s_axis inputs",  r"^s_axis_",    "input",  None),
    ("m_axis outputs", r"^m_axis_",    "output", 10.0),
    ("ring inputs",    r"^ring_in_",   "input",  None),
    ("ring outputs",   r"^ring_out_",  "output", 4.0),
    ("scan inputs",    r"^scan_in\[",  "input",  None),
    ("scan outputs",   r"^scan_out\[", "output", 4.0),
]

# Tables are read at 20 ps on the clock pin and on a data input.
CLOCK_SLEW_PS = 20.0
DATA_SLEW_PS = 20.0


# =============================================================================
# Liberty
# =============================================================================

def liberty_pins(path):
    """The pins of the view's one cell, and its table templates."""
    library = liberty.read(path)
    if library.kind != "library":
        raise liberty.LibertyError("%s holds no library" % path)
    cells = library.find("cell")
    if len(cells) != 1:
        raise liberty.LibertyError("%s holds %d cells, not one" % (path, len(cells)))
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    pins = {}
    for group in cells[0].groups:
        for pin in ([group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []):
            pins[pin.args[0]] = pin
    return pins, templates


def arcs(pin, templates, load):
    """(related clock, kind, value in ps) of each timing arc of a pin."""
    point = {"related_pin_transition": CLOCK_SLEW_PS, "constrained_pin_transition": DATA_SLEW_PS,
             "input_net_transition": CLOCK_SLEW_PS, "total_output_net_capacitance": load or 0.0}
    found = []
    for timing in pin.find("timing"):
        clock = timing.attributes.get("related_pin")
        kind = timing.attributes.get("timing_type")
        if kind in ("setup_rising", "hold_rising"):
            tables = ("rise_constraint", "fall_constraint")
            kind = kind.split("_")[0]
        elif kind == "rising_edge":
            tables = ("cell_rise", "cell_fall")
            # The view keeps its early delays in the groups with an sdf_cond.
            kind = "early" if "sdf_cond" in timing.attributes else "late"
        else:
            continue
        for table in timing.groups:
            if table.kind in tables:
                found.append((clock, kind, liberty.look_up(table, templates, point)))
    return found


def liberty_summary(path):
    """{(interface, clock): {kind: [values]}, and 'capacitance'}."""
    pins, templates = liberty_pins(path)
    summary = {}
    for name, pattern, direction, load in INTERFACES:
        members = [pin for pin_name, pin in pins.items() if re.match(pattern, pin_name)]
        if not members:
            raise liberty.LibertyError("%s has no pin of %s" % (path, name))
        for pin in members:
            if pin.attributes.get("direction") != direction:
                raise liberty.LibertyError("%s: pin %s is not an %s" % (path, pin.args[0], direction))
            pin_arcs = arcs(pin, templates, load)
            if not pin_arcs:
                raise liberty.LibertyError("%s: pin %s has no timing arc" % (path, pin.args[0]))
            for clock, kind, value in pin_arcs:
                entry = summary.setdefault((name, clock), {})
                entry.setdefault(kind, []).append(value)
                entry.setdefault("capacitance", []).append(float(pin.attributes.get("capacitance", "0")))
    return summary


# =============================================================================
# Block timing
# =============================================================================

def worst_paths(path, corner, delay):
    """{(interface, clock): worst path} of a report of scripts/boundary_paths.tcl."""
    head, sections = path_report.read(path)
    path_report.check_head(head, path, corner, delay)
    if head["title"] != "tenaya_npu boundary paths":
        raise ReportError("%s is no report of the boundary paths" % path)
    worst = {}
    for name, _, _, _ in INTERFACES:
        if not sections.get(name):
            raise ReportError("%s has no path of %s" % (path, name))
        for entry in sections[name]:
            key = (name, entry["group"])
            if key not in worst or entry["slack"] < worst[key]["slack"]:
                worst[key] = entry
    return head, worst


# =============================================================================
# Report
# =============================================================================

def slack_text(entry):
    if entry is None:
        return "no path"
    text = "%.1f" % entry["slack"]
    return text + " (estimate)" if path_report.is_estimate(entry) else text


def report(views, paths, lines, fails):
    lines.append("Inputs: setup and hold that the views ask at the port, against the clock edge at its")
    lines.append("clock pin (largest over the pins, rise and fall); the block's worst slack of its own STA.")
    lines.append("")
    lines.append("%-14s %-9s %9s %9s %9s %9s %8s %12s %12s" % (
        "interface", "clock", "setup SS", "hold SS", "setup FF", "hold FF", "cap fF", "STA setup SS", "STA hold FF"))
    for name, _, direction, _ in INTERFACES:
        if direction != "input":
            continue
        for clock in clocks_of(name, views):
            ss = views["SS"].get((name, clock), {})
            ff = views["FF"].get((name, clock), {})
            lines.append("%-14s %-9s %9s %9s %9s %9s %8.2f %12s %12s" % (
                name, clock, largest(ss, "setup"), largest(ss, "hold"), largest(ff, "setup"),
                largest(ff, "hold"), max(ss.get("capacitance", [0.0])),
                slack_text(paths["SS"].get((name, clock))), slack_text(paths["FF"].get((name, clock)))))
    lines.append("")
    lines.append("Outputs: clock-to-output delay that the views give from the clock pin (earliest to latest")
    lines.append("over the pins, at the SDC's load); the block's worst slack of its own STA.")
    lines.append("")
    lines.append("%-14s %-9s %17s %17s %12s %12s" % ("interface", "clock", "delay SS", "delay FF", "STA setup SS", "STA hold FF"))
    for name, _, direction, load in INTERFACES:
        if direction != "output":
            continue
        for clock in clocks_of(name, views):
            ss = views["SS"].get((name, clock), {})
            ff = views["FF"].get((name, clock), {})
            lines.append("%-14s %-9s %17s %17s %12s %12s" % (
                name, clock, delay_range(ss), delay_range(ff),
                slack_text(paths["SS"].get((name, clock))), slack_text(paths["FF"].get((name, clock)))))
    lines.append("")
    for corner in ("SS", "FF"):
        for key, entry in sorted(paths[corner].items()):
            if entry["slack"] < 0:
                fails.append("%s %s misses by %.1f ps at %s" % (key[0], key[1], -entry["slack"], corner))


def clocks_of(name, views):
    return sorted({clock for corner in views.values() for interface, clock in corner if interface == name})


def largest(entry, kind):
    return "%.1f" % max(entry[kind]) if kind in entry else "-"


def delay_range(entry):
    if "early" not in entry or "late" not in entry:
        return "-"
    return "%.1f to %.1f" % (min(entry["early"]), max(entry["late"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-ss", required=True, help="timing view at SS")
    parser.add_argument("--lib-ff", required=True, help="timing view at FF")
    parser.add_argument("--paths-ss", required=True, help="boundary paths at SS (setup)")
    parser.add_argument("--paths-ff", required=True, help="boundary paths at FF (hold)")
    parser.add_argument("--out", help="file for the report; it is printed too")
    args = parser.parse_args()

    try:
        views = {"SS": liberty_summary(args.lib_ss), "FF": liberty_summary(args.lib_ff)}
        head_ss, worst_ss = worst_paths(args.paths_ss, "SS", "max")
        head_ff, worst_ff = worst_paths(args.paths_ff, "FF", "min")
    except (OSError, ValueError, IndexError, KeyError, ReportError, liberty.LibertyError) as error:
        print("boundary report: FAIL: %s" % error)
        return 1

    lines = ["tenaya_npu boundary timing", ""]
    lines.append("Views     %s, %s" % (args.lib_ss, args.lib_ff))
    lines.append("STA       %s (%s), %s (%s)" % (args.paths_ss, head_ss["database"], args.paths_ff, head_ff["database"]))
    lines.append("Times in ps, tables read at %.0f ps clock and data transition." % CLOCK_SLEW_PS)
    lines.append("A figure marked (estimate) rests on the typical-only SRAM models.")
    lines.append("")
    fails = []
    report(views, {"SS": worst_ss, "FF": worst_ff}, lines, fails)
    lines.append("boundary report: " + ("FAIL: " + "; ".join(fails) if fails else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
