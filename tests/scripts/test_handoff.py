# =============================================================================
# test_handoff.py : the final layout's report scripts on good and bad inputs
# =============================================================================

import os
import re
import sys
import unittest

from test_reports import ScriptCase, make_def, run, LOGIC, REGIONS

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "scripts"))
import liberty  # noqa: E402


# =============================================================================
# Path reports as the timer prints them
# =============================================================================

def path_text(start, end, slack, check="setup", group="clk", capture=673.4, start_master="SDFHx1_ASAP7_75t_L"):
    """One full path report between two flops."""
    if check == "hold":
        capture = 0.0
    kind = "max" if check == "setup" else "min"
    state = "MET" if slack >= 0 else "VIOLATED"
    return "\n".join([
        "Startpoint: %s (rising edge-triggered flip-flop clocked by clk)" % start,
        "Endpoint: %s (rising edge-triggered flip-flop clocked by clk)" % end,
        "Path Group: %s" % group,
        "Path Type: %s" % kind,
        "",
        " Delay   Time   Description",
        "-------------------------------------------------------",
        "   0.0    0.0   clock clk (rise edge)",
        " 343.9  343.9   clock network delay (propagated)",
        "   0.0  343.9 ^ %s/CLK (%s)" % (start, start_master),
        " 106.5  450.4 v %s/QN (%s)" % (start, start_master),
        "  78.8  529.2 v rebuffer997/Y (BUFx4_ASAP7_75t_L)",
        "   0.0  529.2 ^ %s/D (SDFHx1_ASAP7_75t_L)" % end,
        "        529.2   data arrival time",
        "",
        " %.1f  %.1f   clock clk (rise edge)" % (capture, capture),
        " 311.3  984.7   clock network delay (propagated)",
        " -20.0  964.7   clock uncertainty",
        "  13.8  978.5   clock reconvergence pessimism",
        "        978.5 ^ %s/CLK (SDFHx1_ASAP7_75t_L)" % end,
        " -23.5  955.1   library %s time" % check,
        "        955.1   data required time",
        "-------------------------------------------------------",
        "        955.1   data required time",
        "       -529.2   data arrival time",
        "-------------------------------------------------------",
        "        %.1f   slack (%s)" % (slack, state),
        "", "", ""])


def port_paths(corner, ports, database="layout/final.odb"):
    """A report of scripts/port_paths.tcl: ports as (name, [path text])."""
    delay = "max" if corner == "SS" else "min"
    lines = ["# tenaya_npu register-file port paths", "# database %s" % database,
             "# corner %s, path delay %s, mode func, wires extracted" % (corner, delay),
             "# clock clk period 673.400000"]
    for name, paths in ports:
        lines.append("")
        lines.append("## port %s: 18 start registers, 72 end pins" % name)
        lines.extend(paths or ["No paths found."])
    return "\n".join(lines) + "\n"


def good_ports(check, lanes=2, slack=50.0):
    ports = []
    for lane in range(lanes):
        start = "u_orf.g_port[%d].g_entry[8].g_used.select_low$_SDFF_PP0_" % lane
        end = "g_lane[%d].u_lane.in_operand[33]$_DFF_P_" % lane
        ports.append(("read %d" % lane, [path_text(start, end, slack + lane, check)]))
    for name, row in (("write top", 2), ("write middle", 5), ("write new", 8)):
        start = "u_lbc.u_store_l2.value_top[14]$_DFFE_PP_"
        end = "u_orf.window_l2[%d][14]$_DFF_P_" % row
        ports.append((name, [path_text(start, end, slack + 100, check)]))
    return ports


CONGESTION_HEAD = "# global route congestion of layout/final.odb, from its marker category 'Global route'\n"
GCELL = """violation type: Horizontal congestion
\tsrcs: net:a net:b
\tcomment: capacity:24 usage:%d congestion:%d
\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer -
"""


class PortReportTest(ScriptCase):
    def setUp(self):
        super().setUp()
        self.def_file = self.write("regions.def", make_def(LOGIC, regions=REGIONS))
        self.congestion = self.write("c.rpt", CONGESTION_HEAD + GCELL % (24, 1, 1.0, 1.0, 1.5, 1.5))

    def report(self, setup=None, hold=None, congestion=None, lanes="2", extra=()):
        setup_file = self.write("ss.rpt", setup or port_paths("SS", good_ports("setup")))
        hold_file = self.write("ff.rpt", hold or port_paths("FF", good_ports("hold")))
        return run("port_report.py", "--setup", setup_file, "--hold", hold_file, "--def", self.def_file,
                   "--congestion", congestion or self.congestion, "--lanes", lanes,
                   "--out", os.path.join(self.folder.name, "out.txt"), *extra)

    def test_congestion_of_a_named_database_passes(self):
        other = self.write("c_other.rpt", CONGESTION_HEAD.replace("layout/final.odb", "other/final.odb")
                           + GCELL % (24, 1, 1.0, 1.0, 1.5, 1.5))
        code, text = self.report(congestion=other, extra=("--congestion-database", "other/final.odb"))
        self.assertEqual(code, 0, text)
        self.assertIn("other/final.odb", text)

    def test_passes(self):
        code, text = self.report()
        self.assertEqual(code, 0, text)
        self.assertIn("tenaya_npu port report", text)
        self.assertIn("port report: PASS", text)

    def test_fails_on_negative_slack(self):
        ports = good_ports("setup")
        ports[1] = ("read 1", [path_text("u_orf.g_port[1].x", "g_lane[1].u_lane.in_operand[0]$_DFF_P_", -3.0)])
        code, text = self.report(setup=port_paths("SS", ports))
        self.assertEqual(code, 1, text)
        self.assertIn("read 1 misses setup by 3.0 ps", text)

    def test_fails_on_a_port_without_path(self):
        ports = good_ports("hold")
        ports[0] = ("read 0", [])
        code, text = self.report(hold=port_paths("FF", ports))
        self.assertEqual(code, 1, text)
        self.assertIn("read 0 has no hold path", text)

    def test_fails_on_a_missing_section(self):
        ports = [port for port in good_ports("setup") if port[0] != "write middle"]
        code, text = self.report(setup=port_paths("SS", ports))
        self.assertEqual(code, 1, text)
        self.assertIn("no section for write middle", text)

    def test_fails_on_too_few_lanes(self):
        code, text = self.report(lanes="3")
        self.assertEqual(code, 1, text)
        self.assertIn("no section for read 2", text)

    def test_fails_on_an_unparsed_line(self):
        code, text = self.report(setup=port_paths("SS", good_ports("setup")) + "time borrowed 3.0\n")
        self.assertEqual(code, 1, text)
        self.assertIn("unparsed line", text)

    def test_fails_on_a_cut_path(self):
        text = port_paths("SS", good_ports("setup"))
        cut = text[:text.rindex("slack (MET)") - 20] + "\n"
        code, output = self.report(setup=cut)
        self.assertEqual(code, 1, output)
        self.assertIn("cut short", output)

    def test_fails_on_an_exception(self):
        ports = good_ports("setup")
        ports[0] = ("read 0", [path_text("a", "b", 10.0, group="path delay")])
        code, text = self.report(setup=port_paths("SS", ports))
        self.assertEqual(code, 1, text)
        self.assertIn("not a plain clk path", text)

    def test_fails_on_a_two_cycle_path(self):
        ports = good_ports("setup")
        ports[0] = ("read 0", [path_text("a", "b", 10.0, capture=1346.8)])
        code, text = self.report(setup=port_paths("SS", ports))
        self.assertEqual(code, 1, text)

    def test_fails_on_swapped_corners(self):
        code, text = self.report(setup=port_paths("FF", good_ports("hold")))
        self.assertEqual(code, 1, text)

    def test_fails_on_overflow_over_the_register_file(self):
        congestion = self.write("c2.rpt", CONGESTION_HEAD + GCELL % (25, 2, 15.0, 15.0, 15.5, 15.5))
        code, text = self.report(congestion=congestion)
        self.assertEqual(code, 1, text)
        self.assertIn("2 tracks over capacity over u_orf and the lanes", text)

    def test_fails_on_congestion_of_another_database(self):
        congestion = self.write("c3.rpt", CONGESTION_HEAD.replace("layout/", "other/"))
        code, text = self.report(congestion=congestion)
        self.assertEqual(code, 1, text)
        self.assertIn("not from the database", text)

    def test_fails_on_a_missing_report(self):
        code, text = self.report(congestion=os.path.join(self.folder.name, "none.rpt"))
        self.assertEqual(code, 1, text)

    def test_marks_a_path_through_an_sram_as_an_estimate(self):
        ports = good_ports("setup")
        ports[2] = ("write top", [path_text("u_lbc.u_lb_l2_0.u_macro", "u_orf.window_l2[2][0]$_DFF_P_", 30.0,
                                            start_master="fakeram7_256x256")])
        code, text = self.report(setup=port_paths("SS", ports))
        self.assertEqual(code, 0, text)
        self.assertIn("30.0 (estimate)", text)


# =============================================================================
# Port-register skew
# =============================================================================

def clock_report(corner="SS", clk_offset=-20.0, misses=(), database="layout/final.odb"):
    lines = ["# clock report: stage final, corner %s, extracted wires" % corner,
             "# database %s" % database,
             "# times in ps; port offsets against the mean arrival at the clock's flops", "",
             "clock clk      period   673.4  flops  17435  srams 11",
             "  insertion  min  229.5  mean  270.2  max  309.4  spread   79.9",
             "  clock-pin slew  worst  30.6 at u_wgt.u_wmem1.u_macro/clk; over 60 ps: 0 pins",
             "  sram u_wgt.u_wmem1.u_macro/clk        arrival  262.7  offset   -7.6  slew  30.6",
             "  port registers  164  worst offset %+6.1f at u_d2s.a/CLK; over 33.7 ps: %d" % (clk_offset, len(misses))]
    for offset in misses:
        lines.append("  port register over  offset %+6.1f at u_d2s.b/CLK" % offset)
    lines += ["", "clock ring_clk period  5000.0  flops    330  srams  0",
              "  insertion  min  116.5  mean  118.3  max  119.5  spread    3.0",
              "  clock-pin slew  worst  16.5 at u_ring.x/CLK; over 60 ps: 0 pins",
              "  port registers   20  worst offset   -1.5 at u_ring.y/CLK; over 250.0 ps: 0", "",
              "# skew as the timer reports it", "Clock clk",
              "  288.7 source latency u_lbc.slot_pulse$_SDFF_PP0_/CLK ^",
              " -109.4 target latency u_orf.u_window_gate.u_icg/CLK ^",
              "   20.0 clock uncertainty", "  -10.2 CRPR", "--------------", "  189.2 setup skew", ""]
    return "\n".join(lines) + "\n"


class PortSkewTest(ScriptCase):
    def test_passes(self):
        code, text = run("port_skew.py", self.write("ss.rpt", clock_report()), self.write("ff.rpt", clock_report("FF")))
        self.assertEqual(code, 0, text)

    def test_fails_over_the_limit(self):
        code, text = run("port_skew.py", self.write("ss.rpt", clock_report(clk_offset=-39.6, misses=[-39.6])))
        self.assertEqual(code, 1, text)
        self.assertIn("1 port registers over 33.7 ps", text)

    def test_fails_on_an_unparsed_line(self):
        code, text = run("port_skew.py", self.write("ss.rpt", clock_report() + "odd line\n"))
        self.assertEqual(code, 1, text)

    def test_fails_without_a_clock(self):
        text = clock_report().replace("clock ring_clk", "clock other_clk")
        code, output = run("port_skew.py", self.write("ss.rpt", text))
        self.assertEqual(code, 1, output)

    def test_fails_on_two_databases(self):
        code, text = run("port_skew.py", self.write("ss.rpt", clock_report()),
                         self.write("ff.rpt", clock_report("FF", database="other.odb")))
        self.assertEqual(code, 1, text)

    def test_fails_on_a_missing_report(self):
        code, text = run("port_skew.py", os.path.join(self.folder.name, "none.rpt"))
        self.assertEqual(code, 1, text)


# =============================================================================
# Utilization with fill
# =============================================================================

class UtilizationFillTest(ScriptCase):
    def final_utilization(self, parts):
        start = self.write("start.def", make_def(LOGIC))
        _, text = run("utilization.py", start, self.write("final.def", make_def(parts)))
        return re.search(r"utilization with taps ([\d.]+)%", text).group(1)

    def test_leaves_fill_out_of_the_final_utilization(self):
        fill = [("fill_%d" % index, "FILLER_ASAP7_75t_L", 6000, 1000, "N") for index in range(50)]
        self.assertEqual(self.final_utilization(LOGIC + fill), self.final_utilization(LOGIC))

    def test_fails_on_a_missing_final(self):
        start = make_def(LOGIC, die=(0, 0, 16000, 10000))
        code, text = run("utilization.py", self.write("start.def", start), os.path.join(self.folder.name, "none.def"))
        self.assertEqual(code, 1, text)


# =============================================================================
# Boundary timing
# =============================================================================

LIBERTY = """library (tenaya_npu_ss) {
  time_unit : "1ps";
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0,20");
  }
  cell (tenaya_npu) {
%s
  }
}
"""

INPUT_PIN = """    pin("%s") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "%s";
        timing_type : setup_rising;
        rise_constraint(constraint) {
 values("10,20",\\
 "30,40");
        }
      }
      timing() {
        related_pin : "%s";
        timing_type : hold_rising;
        fall_constraint(constraint) {
 values("5,5", "5,5");
        }
      }
    }"""

OUTPUT_PIN = """    pin("%s") {
      direction : output;
      timing() {
        related_pin : "%s";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
 values("100,200", "100,200");
        }
      }
      timing() {
        related_pin : "%s";
        timing_type : rising_edge;
        cell_rise(delay) {
 values("110,210", "110,210");
        }
      }
    }"""


def boundary_liberty(skip=""):
    pins = []
    for name, clock in (("s_axis_tvalid", "clk"), ("ring_in_valid", "ring_clk"), ("scan_in[0]", "clk")):
        if name != skip:
            pins.append(INPUT_PIN % (name, clock, clock))
    for name, clock in (("m_axis_tvalid", "clk"), ("ring_out_valid", "ring_clk"), ("scan_out[0]", "clk")):
        if name != skip:
            pins.append(OUTPUT_PIN % (name, clock, clock))
    return LIBERTY % "\n".join(pins)


def boundary_paths(corner):
    delay = "max" if corner == "SS" else "min"
    check = "setup" if corner == "SS" else "hold"
    lines = ["# tenaya_npu boundary paths", "# database layout/final.odb",
             "# corner %s, path delay %s, mode func, wires extracted" % (corner, delay)]
    for name in ("s_axis inputs", "m_axis outputs", "ring inputs", "ring outputs", "scan inputs", "scan outputs"):
        lines += ["", "## interface %s: 9 ports" % name, path_text("a", "b", 20.0, check)]
    return "\n".join(lines) + "\n"


class BoundaryReportTest(ScriptCase):
    def report(self, library):
        lib = self.write("v.lib", library)
        return run("boundary_report.py", "--lib-ss", lib, "--lib-ff", lib,
                   "--paths-ss", self.write("ss.rpt", boundary_paths("SS")),
                   "--paths-ff", self.write("ff.rpt", boundary_paths("FF")))

    def test_passes(self):
        code, text = self.report(boundary_liberty())
        self.assertEqual(code, 0, text)
        # setup at 20 ps on both axes: the middle of the 10 to 40 table
        self.assertRegex(text, r"s_axis inputs\s+clk\s+25\.0\s+5\.0")
        # clock-to-output at the SDC's loads: 10 fF on m_axis, 4 fF on the ring
        self.assertRegex(text, r"m_axis outputs\s+clk\s+150\.0 to 160\.0")
        self.assertRegex(text, r"ring outputs\s+ring_clk\s+120\.0 to 130\.0")

    def test_fails_without_an_interface(self):
        code, text = self.report(boundary_liberty(skip="ring_out_valid"))
        self.assertEqual(code, 1, text)
        self.assertIn("ring outputs", text)

    def test_fails_on_an_unreadable_view(self):
        code, text = self.report(boundary_liberty()[:-40])
        self.assertEqual(code, 1, text)


class LibertyLookUpTest(unittest.TestCase):
    def test_interpolates_on_two_axes(self):
        library = liberty.parse(LIBERTY % (INPUT_PIN % ("a", "clk", "clk")))
        templates = {group.args[0]: group for group in library.find("lu_table_template")}
        table = library.find("cell")[0].find("pin")[0].find("timing")[0].groups[0]
        point = {"related_pin_transition": 20.0, "constrained_pin_transition": 40.0}
        self.assertAlmostEqual(liberty.look_up(table, templates, point), 30.0)


# =============================================================================
# GDS cells and the manifest
# =============================================================================

class GdsCellsTest(ScriptCase):
    def gds(self, count):
        import klayout.db
        layout = klayout.db.Layout()
        top = layout.create_cell("tenaya_npu")
        inverter = layout.create_cell("INVx1_ASAP7_75t_L")
        via = layout.create_cell("VIA_VIA12")
        for index in range(count):
            top.insert(klayout.db.CellInstArray(inverter.cell_index(), klayout.db.Trans(index * 100, 0)))
        top.insert(klayout.db.CellInstArray(via.cell_index(), klayout.db.Trans(0, 0)))
        path = os.path.join(self.folder.name, "top.gds")
        layout.write(path)
        return path

    def test_passes_on_equal_counts(self):
        parts = [("u_a.i%d" % index, "INVx1_ASAP7_75t_L", 1000 * index, 1000, "N") for index in range(3)]
        code, text = run("gds_cells.py", self.gds(3), self.write("top.def", make_def(parts)))
        self.assertEqual(code, 0, text)

    def test_fails_on_a_cell_missing_from_the_gds(self):
        parts = [("u_a.i%d" % index, "INVx1_ASAP7_75t_L", 1000 * index, 1000, "N") for index in range(3)]
        code, text = run("gds_cells.py", self.gds(2), self.write("top.def", make_def(parts)))
        self.assertEqual(code, 1, text)
        self.assertIn("INVx1_ASAP7_75t_L: 2 in the GDS, 3 in the DEF", text)


ABSTRACT = """MACRO tenaya_npu
  SIZE 304.56 BY 190.35 ;
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.0 85.34 0.084 85.37 ;
    END
  END s_axis_tvalid
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  %s 54.53 %s 54.55 ;
    END
  END m_axis_tvalid
  PIN VDD
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  6.128 1.071 7.728 189.279 ;
    END
  END VDD
END tenaya_npu
"""


class PinSidesTest(ScriptCase):
    def test_passes_on_edge_pins(self):
        code, text = run("pin_sides.py", self.write("a.lef", ABSTRACT % ("304.476", "304.56")))
        self.assertEqual(code, 0, text)
        self.assertRegex(text, r"m_axis_tvalid\s+1\s+east\s+M4")

    def test_fails_on_a_pin_inside(self):
        code, text = run("pin_sides.py", self.write("a.lef", ABSTRACT % ("150.0", "150.1")))
        self.assertEqual(code, 1, text)
        self.assertIn("m_axis_tvalid", text)

    def test_fails_on_a_missing_abstract(self):
        code, text = run("pin_sides.py", os.path.join(self.folder.name, "none.lef"))
        self.assertEqual(code, 1, text)


class ManifestTest(ScriptCase):
    def test_fails_on_a_missing_view(self):
        folder = os.path.join(self.folder.name, "handoff")
        os.mkdir(folder)
        self.write("handoff/tenaya_npu.gds", "x")
        code, text = run("handoff_manifest.py", folder, "--layout", "layout", "--out", os.path.join(folder, "README.txt"))
        self.assertEqual(code, 1, text)
        self.assertIn("tenaya_npu.lef", text)


if __name__ == "__main__":
    unittest.main()
