#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py : sign-off's per-instance power table, by cell class
# =============================================================================

# Reads the table that sign-off's power check writes (power/instances.tsv):
# one line per leaf instance, tab-separated, under the head line
#
#   instance  cell  internal_w  switching_w  leakage_w  total_w
#
# with powers in watts. Each instance falls in the first class whose rule
# matches its cell (master) name and instance name:
#
#   1. sram               cell starts with fakeram
#   2. physical           cell starts with FILLER, TAPCELL or DECAP
#                         (zero-power cells: counted, not in the
#                         standard-cell total)
#   3. clock gate         cell starts with ICG
#   4. flip-flop          cell starts with DFF, SDF or ASYNC_DFF
#   5. latch              cell starts with DHL or DLL
#   6. delay cell         cell starts with HB
#   7. clock-tree buffer  cell starts with BUF, INV or CKINV, and instance
#                         starts with clkbuf_ (the clock tree builder's
#                         prefix) or sram_clock_buffer_ (the flow's SRAM
#                         clock feeds)
#   8. other buffer       cell starts with BUF
#   9. combinational      everything else, inverters included
#
# The standard-cell total is every class but sram and physical.
#
# With --report, the sign-off report's power_mw and macro_power_mw are
# read. The report's standard-cell power is power_mw less macro_power_mw.
# The table's standard-cell sum must equal it within 0.5%. The report's
# macro_power_mw can exceed the table's SRAM sum: sign-off adds the
# limits' assumed macro power on top of what the SRAM Liberty models give.
#
# With --units, the flip-flops and the AO32x1 cells are counted by unit.
# A unit is the first dotted component of the instance name, with every
# [number] replaced by [*]; a name without a dot is in unit "top".
#
# The script fails, naming the line, on a missing file, a missing or
# different head line, a line with the wrong number of fields, an empty
# instance or cell name, an instance named twice, a power that is not a
# number or is negative, a total_w that is not the sum of its parts, and
# an empty table. With --report it fails on a report without the two
# figures and on a sum that disagrees by more than 0.5%.
#
# With --spares, the spare cells (instances named spare_g*, release 1.3)
# are summed apart as well, inside their classes' figures.
#
# Usage: power_breakdown.py TABLE [--report REPORT_JSON] [--units] [--spares]

import argparse
import json
import math
import re
import sys

HEAD = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLASSES = ["sram", "physical", "clock gate", "flip-flop", "latch", "delay cell",
           "clock-tree buffer", "other buffer", "combinational"]
NOT_STANDARD = ("sram", "physical")

CLOCK_TREE_PREFIXES = ("clkbuf_", "sram_clock_buffer_")
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
FLOP_PREFIXES = ("DFF", "SDF", "ASYNC_DFF")
LATCH_PREFIXES = ("DHL", "DLL")
BUFFER_OR_INVERTER_PREFIXES = ("BUF", "INV", "CKINV")

# The table's own sum and the report's figure must agree this closely.
AGREEMENT_PCT = 0.5

# total_w is the sum of the three parts as sign-off's timer computed them.
# The timer rounds each figure on its own (release 1.0's table differs by
# up to 1.2e-7 of total_w); a wrong or cut figure lies far outside 1e-4.
TOTAL_RELATIVE_TOLERANCE = 1e-4
TOTAL_ABSOLUTE_TOLERANCE_W = 1e-12

INDEX = re.compile(r"\[\d+\]")


class TableError(Exception):
    pass


# -----------------------------------------------------------------------------
# Classes and units
# -----------------------------------------------------------------------------

def class_of(cell, instance):
    """The class of one instance, by the first rule that matches."""
    if cell.startswith("fakeram"):
        return "sram"
    if cell.startswith(PHYSICAL_PREFIXES):
        return "physical"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(FLOP_PREFIXES):
        return "flip-flop"
    if cell.startswith(LATCH_PREFIXES):
        return "latch"
    if cell.startswith("HB"):
        return "delay cell"
    if cell.startswith(BUFFER_OR_INVERTER_PREFIXES) and instance.startswith(CLOCK_TREE_PREFIXES):
        return "clock-tree buffer"
    if cell.startswith("BUF"):
        return "other buffer"
    return "combinational"


def unit_of(instance):
    """First dotted component, with each [number] as [*]; 'top' if no dot."""
    if "." not in instance:
        return "top"
    first = instance.split(".", 1)[0]
    return INDEX.sub("[*]", first)


def is_ao32x1(cell):
    # ASAP7 names are CELL_ASAP7_75t_VT; compare the whole cell part so
    # that AO32x1 does not also match a wider drive such as AO32x12.
    return cell.split("_", 1)[0] == "AO32x1"


# -----------------------------------------------------------------------------
# Reading the table
# -----------------------------------------------------------------------------

class Sums:
    """Cell count and internal, switching, leakage and total power in W."""

    def __init__(self):
        self.cells = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.total = 0.0

    def add(self, powers):
        internal, switching, leakage, total = powers
        self.cells += 1
        self.internal += internal
        self.switching += switching
        self.leakage += leakage
        self.total += total

    def merge(self, other):
        self.cells += other.cells
        self.internal += other.internal
        self.switching += other.switching
        self.leakage += other.leakage
        self.total += other.total


def parse_powers(path, number, fields):
    """The four powers of one line, in W; each a number of at least zero."""
    powers = []
    for name, text in zip(HEAD[2:], fields[2:]):
        try:
            value = float(text)
        except ValueError:
            raise TableError("%s line %d: %s '%s' is not a number" % (path, number, name, text))
        if not math.isfinite(value):
            raise TableError("%s line %d: %s '%s' is not a number" % (path, number, name, text))
        if value < 0.0:
            raise TableError("%s line %d: %s %s is negative" % (path, number, name, text))
        powers.append(value)
    parts = powers[0] + powers[1] + powers[2]
    allowed = TOTAL_ABSOLUTE_TOLERANCE_W + TOTAL_RELATIVE_TOLERANCE * powers[3]
    if abs(powers[3] - parts) > allowed:
        raise TableError("%s line %d: total_w %s is not internal + switching + leakage (%.6g)"
                         % (path, number, fields[5], parts))
    return powers


def check_head(path, line):
    fields = line.rstrip("\n").split("\t")
    if fields != HEAD:
        raise TableError("%s line 1: head line is '%s', expected '%s'"
                         % (path, line.rstrip("\n"), "\t".join(HEAD)))


SPARE_PREFIX = "spare_g"


def read_table(path, spares=None):
    """Class sums, flip-flop sums by unit and AO32x1 counts by unit. With
    spares (a Sums), the spare cells are summed into it as well."""
    classes = {name: Sums() for name in CLASSES}
    flops = {}
    ao32 = {}
    seen = set()
    with open(path) as handle:
        head = handle.readline()
        if not head:
            raise TableError("%s: empty file, no head line" % path)
        check_head(path, head)
        number = 1
        for line in handle:
            number += 1
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEAD):
                raise TableError("%s line %d: %d fields, expected %d"
                                 % (path, number, len(fields), len(HEAD)))
            instance, cell = fields[0], fields[1]
            if not instance or not cell:
                raise TableError("%s line %d: empty instance or cell name" % (path, number))
            if instance in seen:
                raise TableError("%s line %d: instance %s is named on an earlier line"
                                 % (path, number, instance))
            seen.add(instance)
            powers = parse_powers(path, number, fields)

            name = class_of(cell, instance)
            classes[name].add(powers)
            if spares is not None and instance.lstrip("\\").startswith(SPARE_PREFIX):
                spares.add(powers)
            unit = unit_of(instance)
            if name == "flip-flop":
                flops.setdefault(unit, Sums()).add(powers)
            if is_ao32x1(cell):
                ao32[unit] = ao32.get(unit, 0) + 1
    if not seen:
        raise TableError("%s: no instance lines under the head line" % path)
    return classes, flops, ao32, number - 1


def standard_cells(classes):
    total = Sums()
    for name in CLASSES:
        if name not in NOT_STANDARD:
            total.merge(classes[name])
    return total


# -----------------------------------------------------------------------------
# Reading the report
# -----------------------------------------------------------------------------

def read_report(path):
    """power_mw and macro_power_mw from the report's figures."""
    with open(path) as handle:
        try:
            report = json.load(handle)
        except ValueError as error:
            raise TableError("%s: not JSON: %s" % (path, error))
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise TableError("%s: no \"figures\" object" % path)
    values = []
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name)
        # bool is an int in Python; a true/false figure is no power.
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise TableError("%s: figures has no number %s" % (path, name))
        values.append(float(value))
    return values


# -----------------------------------------------------------------------------
# Printing
# -----------------------------------------------------------------------------

def mw(watts):
    return watts * 1e3


def print_rules():
    print("Classes, first matching rule on the cell (master) and instance name:")
    print("  1. sram               cell starts with fakeram")
    print("  2. physical           cell starts with FILLER, TAPCELL or DECAP (not in the standard-cell total)")
    print("  3. clock gate         cell starts with ICG")
    print("  4. flip-flop          cell starts with DFF, SDF or ASYNC_DFF")
    print("  5. latch              cell starts with DHL or DLL")
    print("  6. delay cell         cell starts with HB")
    print("  7. clock-tree buffer  cell starts with BUF, INV or CKINV, instance starts with")
    print("                        clkbuf_ or sram_clock_buffer_")
    print("  8. other buffer       cell starts with BUF")
    print("  9. combinational      everything else, inverters included")
    print()


def class_row(label, sums):
    print("  %-22s %9s %10.3f %11.3f %12.3f %10.3f"
          % (label, "{:,}".format(sums.cells), mw(sums.total), mw(sums.internal),
             mw(sums.switching), mw(sums.leakage)))


def print_classes(path, lines, classes):
    print("Table %s: %s instance lines" % (path, "{:,}".format(lines)))
    print()
    print("  %-22s %9s %10s %11s %12s %10s"
          % ("class", "cells", "total mW", "internal mW", "switching mW", "leakage mW"))
    for name in CLASSES:
        class_row(name, classes[name])
    print()
    class_row("standard cells", standard_cells(classes))
    class_row("SRAMs (table)", classes["sram"])
    print()


def signed(value, places):
    """The value for a %+ format; zero, not -0, when it rounds to zero."""
    if round(value, places) == 0.0:
        return 0.0
    return value


def figure_row(label, value_mw, note=""):
    print("  %-52s %10.3f mW%s" % (label, value_mw, note))


def print_report_check(path, classes, power_mw, macro_mw):
    """Compare the table's sums with the report's; a list of failures."""
    table_std = mw(standard_cells(classes).total)
    table_sram = mw(classes["sram"].total)
    report_std = power_mw - macro_mw
    fails = []

    print("Report %s:" % path)
    figure_row("power_mw (report, whole block)", power_mw)
    figure_row("macro_power_mw (report, SRAM macros)", macro_mw)
    figure_row("standard cells (report, power_mw - macro_power_mw)", report_std)
    figure_row("standard cells (table sum)", table_std)
    if report_std <= 0.0:
        fails.append("the report's power_mw %.3f mW is not above its macro_power_mw %.3f mW"
                     % (power_mw, macro_mw))
    else:
        gap_pct = 100.0 * (table_std - report_std) / report_std
        print("  %-52s %+10.3f mW (%+.4f%%, limit %.1f%%)"
              % ("standard cells, table less report", signed(table_std - report_std, 3),
                 signed(gap_pct, 4), AGREEMENT_PCT))
        if abs(gap_pct) > AGREEMENT_PCT:
            fails.append("the table's standard cells %.3f mW and the report's %.3f mW differ by %.3f%%"
                         % (table_std, report_std, gap_pct))

    # The report's macro power is the table's SRAM power plus what the
    # limits state for the macros, so it is at least the table's SRAM sum.
    added = macro_mw - table_sram
    figure_row("SRAMs (table sum)", table_sram)
    figure_row("table total, standard cells + SRAMs", table_std + table_sram)
    figure_row("power_mw (report) less table total", power_mw - table_std - table_sram)
    figure_row("macro_power_mw (report) less SRAMs (table)", added,
               "  (macro power that the report adds on top of the table)")
    if added < -AGREEMENT_PCT / 100.0 * macro_mw:
        fails.append("the table's SRAMs %.3f mW exceed the report's macro_power_mw %.3f mW"
                     % (table_sram, macro_mw))
    print()
    return fails


def print_units(flops, ao32):
    units = sorted(set(flops) | set(ao32),
                   key=lambda unit: (-flops.get(unit, Sums()).total, unit))
    print("Flip-flops and AO32x1 cells by unit:")
    print("  %-12s %10s %10s %11s %12s %12s"
          % ("unit", "flip-flops", "total mW", "internal mW", "switching mW", "AO32x1 cells"))
    all_flops = Sums()
    for unit in units:
        sums = flops.get(unit, Sums())
        all_flops.merge(sums)
        print("  %-12s %10s %10.3f %11.3f %12.3f %12s"
              % (unit, "{:,}".format(sums.cells), mw(sums.total), mw(sums.internal),
                 mw(sums.switching), "{:,}".format(ao32.get(unit, 0))))
    print("  %-12s %10s %10.3f %11.3f %12.3f %12s"
          % ("all units", "{:,}".format(all_flops.cells), mw(all_flops.total),
             mw(all_flops.internal), mw(all_flops.switching), "{:,}".format(sum(ao32.values()))))
    print()


# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Power by cell class from sign-off's per-instance power table.")
    parser.add_argument("table", metavar="TABLE", help="sign-off's power/instances.tsv")
    parser.add_argument("--report", metavar="REPORT_JSON", help="sign-off's report.json, to check the sums against")
    parser.add_argument("--units", action="store_true",
                        help="flip-flops and AO32x1 cells by unit")
    parser.add_argument("--spares", action="store_true",
                        help="the spare cells (spare_g*) summed apart")
    args = parser.parse_args()

    spares = Sums() if args.spares else None
    try:
        classes, flops, ao32, lines = read_table(args.table, spares)
        report = read_report(args.report) if args.report else None
    except (OSError, UnicodeDecodeError, TableError) as error:
        print("power breakdown: FAIL: %s" % error)
        return 1

    print_rules()
    print_classes(args.table, lines, classes)
    fails = []
    if report:
        fails = print_report_check(args.report, classes, *report)
    if args.units:
        print_units(flops, ao32)
    if spares is not None:
        if spares.cells == 0:
            fails.append("--spares: the table has no instance named %s*" % SPARE_PREFIX)
        print("")
        print("Spare cells (%s*): %d instances; internal %.3f uW, switching %.3f uW, leakage %.3f uW, total %.3f uW"
              % (SPARE_PREFIX, spares.cells, spares.internal * 1e6, spares.switching * 1e6,
                 spares.leakage * 1e6, spares.total * 1e6))
    if fails:
        print("power breakdown: FAIL: " + "; ".join(fails))
        return 1
    if report:
        print("power breakdown: PASS: the table's standard cells equal the report's"
              " power_mw - macro_power_mw within %.1f%%" % AGREEMENT_PCT)
    return 0


if __name__ == "__main__":
    sys.exit(main())
