# =============================================================================
# test_power_breakdown.py : the power breakdown on good and bad tables
# =============================================================================

# scripts/power_breakdown.py sums sign-off's per-instance power table by
# cell class and by unit. One good table has every class; its sums are
# checked to the last printed digit. Each bad input must fail and name
# what is wrong.

import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "power_breakdown.py")

HEAD = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

# instance, cell, internal, switching, leakage, total (W). The comment
# after each row is the class that the script must give it.
ROWS = [
    ("u_lbc.u_lb_in0.u_macro", "fakeram_256x128", "0.004", "0.0005", "0.0001", "0.0046"),  # sram
    ("u_wgt.u_wmem0.u_macro", "fakeram7_64x256", "0.004", "0.0", "0.0001", "0.0041"),      # sram
    ("FILLER_0_2024", "FILLER_ASAP7_75t_L", "0.0", "0.0", "0.0", "0.0"),                    # physical
    ("TAP_7", "TAPCELL_ASAP7_75t_L", "0.0", "0.0", "0.0", "0.0"),                           # physical
    ("DECAP_3", "DECAPx2_ASAP7_75t_L", "0.0", "0.0", "0.0", "0.0"),                         # physical
    ("u_wgt.u_bias_gate.u_icg", "ICGx4_ASAP7_75t_SL", "0.0001", "0.0001", "0.0", "0.0002"),  # clock gate
    ("g_lane[0].u_lane.acc_carry_stored[11]$_DFFE_PP_", "SDFHx1_ASAP7_75t_L",
     "0.002", "0.0005", "0.0", "0.0025"),                                                   # flip-flop
    ("g_lane[1].u_lane.acc_carry_stored[3]$_DFFE_PP_", "SDFHx1_ASAP7_75t_L",
     "0.001", "0.0005", "0.0", "0.0015"),                                                   # flip-flop
    ("u_wgt.word_target[7]$_DFFE_PP_", "DFFHQNx1_ASAP7_75t_L", "0.003", "0.0", "0.0", "0.003"),  # flip-flop
    ("u_seq.state[0]$_DFF_PN0_", "ASYNC_DFFHx2_ASAP7_75t_L", "0.001", "0.0", "0.0", "0.001"),  # flip-flop
    ("u_lbc.hold_value", "DHLx1_ASAP7_75t_L", "0.0002", "0.0", "0.0", "0.0002"),            # latch
    ("u_lbc.open_value", "DLLx1_ASAP7_75t_L", "0.0001", "0.0", "0.0", "0.0001"),            # latch
    ("hold12", "HB1xp67_ASAP7_75t_L", "0.0001", "0.0001", "0.0", "0.0002"),                 # delay cell
    ("clkbuf_leaf_12_clk", "BUFx6f_ASAP7_75t_SL", "0.001", "0.002", "0.0", "0.003"),        # clock-tree buffer
    ("clkbuf_1_0_clk", "CKINVDCx20_ASAP7_75t_SL", "0.001", "0.0", "0.0", "0.001"),          # clock-tree buffer
    ("sram_clock_buffer_0", "BUFx6f_ASAP7_75t_SL", "0.0", "0.001", "0.0", "0.001"),         # clock-tree buffer
    ("hold13", "BUFx2_ASAP7_75t_L", "0.0001", "0.0", "0.0", "0.0001"),                      # other buffer
    ("clkbuf_9_clk", "AND2x2_ASAP7_75t_L", "0.0", "0.0001", "0.0", "0.0001"),               # combinational
    ("rebuffer5", "INVx1_ASAP7_75t_L", "0.0", "0.0002", "0.0", "0.0002"),                   # combinational
    ("u_wgt._100_", "AO32x1_ASAP7_75t_L", "0.0001", "0.0001", "0.0", "0.0002"),             # combinational
    ("g_lane[2].u_lane._5_", "AO32x1_ASAP7_75t_L", "0.0", "0.0001", "0.0", "0.0001"),       # combinational
    ("_7_", "AO32x1_ASAP7_75t_SL", "0.0", "0.0001", "0.0", "0.0001"),                       # combinational
    ("g_rnq[0].u_rnq._1_", "AO32x2_ASAP7_75t_L", "0.0", "0.0001", "0.0", "0.0001"),         # combinational
]

# The report of a table whose standard cells sum to 14.600 mW and whose
# SRAMs sum to 8.700 mW, with 3.0 mW of macro power from the limits.
REPORT = {"figures": {"power_mw": 14.6 + 8.7 + 3.0, "macro_power_mw": 8.7 + 3.0,
                      "placed_cells": 21}}


def table(rows, head=HEAD):
    lines = [head] + ["\t".join(row) for row in rows]
    return "\n".join(lines) + "\n"


def replaced(index, column, value):
    """ROWS with one field of one row replaced."""
    rows = [list(row) for row in ROWS]
    rows[index][column] = value
    return rows


class PowerBreakdownTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()

    def tearDown(self):
        shutil.rmtree(self.folder)

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def run_script(self, *args):
        result = subprocess.run([sys.executable, SCRIPT] + list(args),
                                capture_output=True, text=True, cwd=ROOT)
        return result.returncode, result.stdout + result.stderr

    def assertRow(self, text, label, *figures):
        """One printed row: the label, then the figures, spaces between."""
        pattern = r"\n  " + re.escape(label) + r"\s+" + r"\s+".join(re.escape(f) for f in figures) + r"\n"
        self.assertRegex(text, pattern)

    # ---- the good table ------------------------------------------------------

    def test_sums_by_class(self):
        path = self.write("instances.tsv", table(ROWS))
        code, text = self.run_script(path)
        self.assertEqual(code, 0, text)
        self.assertIn("23 instance lines", text)
        #                                 cells  total   internal switching leakage
        self.assertRow(text, "sram", "2", "8.700", "8.000", "0.500", "0.200")
        self.assertRow(text, "physical", "3", "0.000", "0.000", "0.000", "0.000")
        self.assertRow(text, "clock gate", "1", "0.200", "0.100", "0.100", "0.000")
        self.assertRow(text, "flip-flop", "4", "8.000", "7.000", "1.000", "0.000")
        self.assertRow(text, "latch", "2", "0.300", "0.300", "0.000", "0.000")
        self.assertRow(text, "delay cell", "1", "0.200", "0.100", "0.100", "0.000")
        self.assertRow(text, "clock-tree buffer", "3", "5.000", "2.000", "3.000", "0.000")
        self.assertRow(text, "other buffer", "1", "0.100", "0.100", "0.000", "0.000")
        self.assertRow(text, "combinational", "6", "0.800", "0.100", "0.700", "0.000")
        self.assertRow(text, "standard cells", "18", "14.600", "9.700", "4.900", "0.000")
        self.assertRow(text, "SRAMs (table)", "2", "8.700", "8.000", "0.500", "0.200")
        self.assertIn("inverters included", text)

    def test_sums_by_unit(self):
        path = self.write("instances.tsv", table(ROWS))
        code, text = self.run_script(path, "--units")
        self.assertEqual(code, 0, text)
        #                              flops  total   internal switching AO32x1
        self.assertRow(text, "g_lane[*]", "2", "4.000", "3.000", "1.000", "1")
        self.assertRow(text, "u_wgt", "1", "3.000", "3.000", "0.000", "1")
        self.assertRow(text, "u_seq", "1", "1.000", "1.000", "0.000", "0")
        self.assertRow(text, "top", "0", "0.000", "0.000", "0.000", "1")
        self.assertRow(text, "all units", "4", "8.000", "7.000", "1.000", "3")
        self.assertNotIn("g_lane[0]", text.split("by unit:")[1])

    def test_sums_the_spares_apart(self):
        rows = ROWS + [("spare_g1_inv_1", "INVx1_ASAP7_75t_L", "0.0", "0.0", "0.000002", "0.000002"),
                       ("spare_g1_sdfh_1", "SDFHx1_ASAP7_75t_L", "0.0", "0.0", "0.000003", "0.000003")]
        path = self.write("instances.tsv", table(rows))
        code, text = self.run_script(path, "--spares")
        self.assertEqual(code, 0, text)
        self.assertIn("Spare cells (spare_g*): 2 instances; internal 0.000 uW, switching 0.000 uW, "
                      "leakage 5.000 uW, total 5.000 uW", text)

    def test_fails_on_spares_asked_for_and_none_found(self):
        path = self.write("instances.tsv", table(ROWS))
        code, text = self.run_script(path, "--spares")
        self.assertEqual(code, 1, text)
        self.assertIn("no instance named spare_g*", text)

    def test_agrees_with_the_report(self):
        path = self.write("instances.tsv", table(ROWS))
        report = self.write("report.json", json.dumps(REPORT))
        code, text = self.run_script(path, "--report", report)
        self.assertEqual(code, 0, text)
        self.assertRow(text, "standard cells (report, power_mw - macro_power_mw)", "14.600", "mW")
        self.assertRow(text, "standard cells (table sum)", "14.600", "mW")
        self.assertRegex(text, r"macro_power_mw \(report\) less SRAMs \(table\)\s+3\.000 mW")
        self.assertIn("power breakdown: PASS", text)

    # ---- bad inputs ----------------------------------------------------------

    def assertFails(self, message, *args):
        code, text = self.run_script(*args)
        self.assertNotEqual(code, 0, text)
        self.assertIn("power breakdown: FAIL", text)
        self.assertIn(message, text)

    def test_fails_on_a_missing_file(self):
        self.assertFails("No such file", os.path.join(self.folder, "none.tsv"))

    def test_fails_on_a_different_head_line(self):
        head = HEAD.replace("total_w", "power_w")
        path = self.write("instances.tsv", table(ROWS, head=head))
        self.assertFails("line 1: head line is", path)

    def test_fails_on_a_missing_head_line(self):
        path = self.write("instances.tsv", table(ROWS[1:], head="\t".join(ROWS[0])))
        self.assertFails("line 1: head line is", path)

    def test_fails_on_a_line_with_too_few_fields(self):
        rows = list(ROWS)
        rows[2] = ROWS[2][:5]
        path = self.write("instances.tsv", table(rows))
        self.assertFails("line 4: 5 fields, expected 6", path)

    def test_fails_on_a_blank_line(self):
        path = self.write("instances.tsv", table(ROWS) + "\n")
        self.assertFails("line 25: 1 fields, expected 6", path)

    def test_fails_on_a_power_that_is_not_a_number(self):
        path = self.write("instances.tsv", table(replaced(6, 3, "n/a")))
        self.assertFails("line 8: switching_w 'n/a' is not a number", path)

    def test_fails_on_a_power_that_is_nan(self):
        path = self.write("instances.tsv", table(replaced(6, 2, "nan")))
        self.assertFails("line 8: internal_w 'nan' is not a number", path)

    def test_fails_on_a_negative_power(self):
        path = self.write("instances.tsv", table(replaced(6, 4, "-1e-9")))
        self.assertFails("line 8: leakage_w -1e-9 is negative", path)

    def test_fails_on_a_total_that_is_not_the_sum(self):
        path = self.write("instances.tsv", table(replaced(6, 5, "0.0035")))
        self.assertFails("line 8: total_w 0.0035 is not internal + switching + leakage", path)

    def test_fails_on_an_instance_named_twice(self):
        path = self.write("instances.tsv", table(ROWS + [ROWS[6]]))
        self.assertFails("line 25: instance g_lane[0].u_lane.acc_carry_stored[11]$_DFFE_PP_ "
                         "is named on an earlier line", path)

    def test_fails_on_an_empty_table(self):
        path = self.write("instances.tsv", table([]))
        self.assertFails("no instance lines under the head line", path)

    def test_fails_on_an_empty_file(self):
        path = self.write("instances.tsv", "")
        self.assertFails("empty file, no head line", path)

    def test_fails_on_a_report_without_the_figures(self):
        path = self.write("instances.tsv", table(ROWS))
        report = self.write("report.json", json.dumps({"figures": {"power_mw": 26.1}}))
        self.assertFails("figures has no number macro_power_mw", path, "--report", report)

    def test_fails_on_a_report_that_disagrees(self):
        path = self.write("instances.tsv", table(ROWS))
        figures = dict(REPORT["figures"])
        # 0.1 mW more standard-cell power in the report: 0.68% of 14.7 mW.
        figures["power_mw"] += 0.1
        report = self.write("report.json", json.dumps({"figures": figures}))
        self.assertFails("the table's standard cells 14.600 mW and the report's 14.700 mW differ",
                         path, "--report", report)


if __name__ == "__main__":
    unittest.main()
