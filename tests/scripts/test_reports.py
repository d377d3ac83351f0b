# =============================================================================
# test_reports.py : the flow's report scripts on good and bad inputs
# =============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPTS = os.path.join(ROOT, "scripts")


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script)] + list(args),
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def make_def(components, pins=(), nets=(), regions=(), die=(0, 0, 16000, 10000)):
    """A small DEF: components as (name, master, x, y, orient)."""
    lines = ["VERSION 5.8 ;", "DESIGN test ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( %d %d ) ( %d %d ) ;" % die]
    for row in range(4):
        lines.append("ROW ROW_%d asap7sc7p5t 1000 %d N DO 200 BY 1 STEP 54 0 ;" % (row, 1000 + 270 * row))
    lines.append("COMPONENTS %d ;" % len(components))
    for name, master, x, y, orient in components:
        lines.append("    - %s %s + PLACED ( %d %d ) %s ;" % (name, master, x, y, orient))
    lines.append("END COMPONENTS")
    lines.append("PINS %d ;" % len(pins))
    for name, layer, x, y in pins:
        lines.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL" % (name, name))
        lines.append("      + PORT + LAYER %s ( -12 -42 ) ( 12 42 ) + PLACED ( %d %d ) N ;" % (layer, x, y))
    lines.append("END PINS")
    lines.append("NETS %d ;" % len(nets))
    for name, terminals in nets:
        lines.append("    - %s %s + USE SIGNAL ;" % (name, " ".join("( %s %s )" % pair for pair in terminals)))
    lines.append("END NETS")
    if regions:
        lines.append("REGIONS %d ;" % len(regions))
        for name, box in regions:
            lines.append("    - %s ( %d %d ) ( %d %d ) ;" % ((name,) + box))
        lines.append("END REGIONS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


class ScriptCase(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def write(self, name, text):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path


# =============================================================================
# Cell count and Vt mix
# =============================================================================

LOGIC = [("u_orf.a", "NAND2x1_ASAP7_75t_L", 1000, 1000, "N"),
         ("g_lane[0].u_lane.b", "INVx1_ASAP7_75t_SL", 2000, 1000, "N"),
         ("u_lbc.c", "INVx1_ASAP7_75t_L", 3000, 1000, "N"),
         ("u_lbc.d", "INVx1_ASAP7_75t_L", 4000, 1000, "N"),
         ("tap_1", "TAPCELL_ASAP7_75t_L", 5000, 1000, "N")]


class CellCountTest(ScriptCase):
    def test_passes_within_budget(self):
        code, text = run("cell_count.py", self.write("good.def", make_def(LOGIC)))
        self.assertEqual(code, 0, text)
        self.assertIn("PASS: 4 instances", text)

    def test_fails_over_budget(self):
        code, text = run("cell_count.py", self.write("big.def", make_def(LOGIC)), "--budget", "3")
        self.assertEqual(code, 1, text)

    def test_fails_without_components(self):
        code, text = run("cell_count.py", self.write("empty.def", "VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1 1 ) ;\n"))
        self.assertEqual(code, 1, text)

    def test_fails_on_missing_file(self):
        code, text = run("cell_count.py", os.path.join(self.folder.name, "none.def"))
        self.assertEqual(code, 1, text)


class VtMixTest(ScriptCase):
    def test_passes_at_a_quarter(self):
        code, text = run("vt_mix.py", self.write("good.def", make_def(LOGIC)))
        self.assertEqual(code, 0, text)

    def test_fails_over_a_quarter(self):
        parts = LOGIC + [("u_seq.e", "INVx1_ASAP7_75t_SL", 6000, 1000, "N")]
        code, text = run("vt_mix.py", self.write("slvt.def", make_def(parts)))
        self.assertEqual(code, 1, text)

    def test_fails_on_rvt(self):
        parts = LOGIC + [("u_seq.e", "INVx1_ASAP7_75t_R", 6000, 1000, "N")]
        code, text = run("vt_mix.py", self.write("rvt.def", make_def(parts)))
        self.assertEqual(code, 1, text)


# =============================================================================
# Utilization
# =============================================================================

class UtilizationTest(ScriptCase):
    def test_fails_on_aspect_and_fill(self):
        bad = make_def(LOGIC, die=(0, 0, 20000, 10000))
        code, text = run("utilization.py", self.write("bad.def", bad))
        self.assertEqual(code, 1, text)
        self.assertIn("aspect", text)
        self.assertIn("fixed outline", text)

    def test_fails_over_the_sized_utilization(self):
        # The fixed outline, with rows far too small for an SRAM macro
        parts = LOGIC + [("u_big", "fakeram7_256x256", 2000, 2000, "N")]
        full = make_def(parts, die=(0, 0, 304560, 190350))
        code, text = run("utilization.py", self.write("full.def", full))
        self.assertEqual(code, 1, text)
        self.assertIn("over the 62% that the outline was sized for", text)
        self.assertNotIn("fixed outline 304.56", text)


# =============================================================================
# Register-file ports
# =============================================================================

def port_report(slacks):
    lines = ["max_delay/setup group clk", "", "                                     Required  Actual",
             "Endpoint                               Delay   Delay   Slack",
             "------------------------------------------------------------"]
    for register, slack in slacks:
        state = "MET" if slack >= 0 else "VIOLATED"
        lines.append("%s/D (SDFHx1_ASAP7_75t_L)  600.00  %.2f  %.2f (%s)" % (register, 600.0 - slack, slack, state))
    return "\n".join(lines) + "\n"


GOOD_PORTS = [("g_lane[%d].u_lane.in_operand[3]$_DFF_P_" % lane, 50.0 + lane) for lane in range(2)] + [
    ("u_orf.window_l2[2][1]$_DFF_P_", 10.0),
    ("u_orf.window_h[5][1]$_DFF_P_", 12.0),
    ("u_orf.staged_l3[4]$_DFF_P_", 14.0),
]


class OrfPortsTest(ScriptCase):
    def test_passes(self):
        code, text = run("orf_ports.py", self.write("good.rpt", port_report(GOOD_PORTS)), "--lanes", "2")
        self.assertEqual(code, 0, text)

    def test_fails_on_negative_slack(self):
        ports = GOOD_PORTS + [("g_lane[1].u_lane.in_operand[7]$_DFF_P_", -3.0)]
        code, text = run("orf_ports.py", self.write("late.rpt", port_report(ports)), "--lanes", "2")
        self.assertEqual(code, 1, text)
        self.assertIn("read 1 misses", text)

    def test_fails_on_missing_port(self):
        code, text = run("orf_ports.py", self.write("short.rpt", port_report(GOOD_PORTS)), "--lanes", "3")
        self.assertEqual(code, 1, text)

    def test_fails_on_unparsed_line(self):
        text = port_report(GOOD_PORTS) + "something else\n"
        code, output = run("orf_ports.py", self.write("odd.rpt", text), "--lanes", "2")
        self.assertEqual(code, 1, output)


# =============================================================================
# Global-route overflow
# =============================================================================

REGIONS = [("orf", (10000, 10000, 20000, 20000)), ("lane_0", (10000, 20000, 12000, 30000))]
GCELL = """violation type: Horizontal congestion
	srcs: net:a net:b
	comment: capacity:10 usage:12 congestion:2
	bbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer -
"""


class OverflowTest(ScriptCase):
    def setUp(self):
        super().setUp()
        self.def_file = self.write("regions.def", make_def(LOGIC, regions=REGIONS))

    def test_passes_with_overflow_elsewhere(self):
        report = "# global route congestion after placement\n" + GCELL % (1.0, 1.0, 1.5, 1.5)
        code, text = run("orf_overflow.py", self.def_file, self.write("c.rpt", report))
        self.assertEqual(code, 0, text)

    def test_fails_on_overflow_over_the_register_file(self):
        report = "# global route congestion after placement\n" + GCELL % (15.0, 15.0, 15.5, 15.5)
        code, text = run("orf_overflow.py", self.def_file, self.write("c.rpt", report))
        self.assertEqual(code, 1, text)

    def test_fails_without_head(self):
        code, text = run("orf_overflow.py", self.def_file, self.write("c.rpt", GCELL % (1, 1, 2, 2)))
        self.assertEqual(code, 1, text)

    def test_fails_without_regions(self):
        plain = self.write("plain.def", make_def(LOGIC))
        report = self.write("c.rpt", "# global route congestion after placement\n")
        code, text = run("orf_overflow.py", plain, report)
        self.assertEqual(code, 1, text)


# =============================================================================
# Floorplan and scan check
# =============================================================================

class FloorplanCheckTest(ScriptCase):
    def test_fails_on_a_layout_without_chains_or_macros(self):
        pins = [("s_axis_tvalid", "M4", 16000, 5000), ("scan_in[0]", "M5", 8000, 10000)]
        design = make_def(LOGIC, pins=pins, nets=[("scan_in[0]", [("PIN", "scan_in[0]")])])
        code, text = run("floorplan_check.py", self.write("bad.def", design))
        self.assertEqual(code, 1, text)
        self.assertIn("pin s_axis_tvalid is on the east edge, not west", text)
        self.assertIn("SRAM macros", text)

    def test_fails_on_abutted_macros(self):
        macros = [("u_lbc.u_lb_l2_0.u_macro", "fakeram7_256x256", 2000, 1000, "N"),
                  ("u_lbc.u_lb_l3_0.u_macro", "fakeram7_256x256", 35250, 1000, "FN")]
        design = make_def(LOGIC + macros, die=(0, 0, 80000, 90000))
        code, text = run("floorplan_check.py", self.write("bad.def", design))
        self.assertEqual(code, 1, text)
        self.assertIn("stand 0.000 um apart, 2.16 needed", text)

    def test_fails_on_an_unreadable_layout(self):
        code, text = run("floorplan_check.py", self.write("bad.def", "VERSION 5.8 ;\n"))
        self.assertEqual(code, 1, text)

    # One chain of one flop, and one flop on no chain with D, SI, SE and
    # CLK tied low, as release 1.3's spare flops are. The layout fails
    # other checks (outline, macros, pins), so each case reads the chain
    # check's own lines.
    def chain_layout(self, unchained):
        parts = LOGIC + [("u_seq.r", "SDFHx1_ASAP7_75t_L", 6000, 1000, "N"),
                         (unchained, "SDFHx1_ASAP7_75t_L", 7000, 1000, "N"),
                         ("spare_g1_tielo_1", "TIELOx1_ASAP7_75t_L", 8000, 1000, "N")]
        pins = [("clk", "M5", 4000, 10000), ("scan_in[0]", "M5", 8000, 10000),
                ("scan_out[0]", "M5", 12000, 10000)]
        nets = [("clk", [("PIN", "clk"), ("u_seq.r", "CLK")]),
                ("scan_in[0]", [("PIN", "scan_in[0]"), ("u_seq.r", "SI")]),
                ("scan_out[0]", [("u_seq.r", "QN"), ("PIN", "scan_out[0]")]),
                ("spare_g1_lo", [("spare_g1_tielo_1", "L")]
                 + [(unchained, pin) for pin in ("D", "SI", "SE", "CLK")])]
        return self.write("chain.def", make_def(parts, pins=pins, nets=nets))

    def test_passes_an_unchained_spare_flop(self):
        _code, text = run("floorplan_check.py", self.chain_layout("spare_g1_sdfh_1"))
        self.assertIn("Chain  0:     1 flops, clock clk", text)
        self.assertIn("Scan flops 1, chained 1", text)
        self.assertNotIn("in no chain", text)

    def test_fails_on_an_unchained_scan_flop(self):
        code, text = run("floorplan_check.py", self.chain_layout("u_seq.s"))
        self.assertEqual(code, 1, text)
        self.assertIn("Scan flops 2, chained 1", text)
        self.assertIn("1 scan flops in no chain", text)


if __name__ == "__main__":
    unittest.main()
