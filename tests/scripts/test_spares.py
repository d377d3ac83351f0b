# =============================================================================
# test_spares.py : the spare-cell report on small DEFs, good and bad
# =============================================================================

# Each DEF is written by the test: two spare groups, a logic cell in each
# unit class, a tap and a fill cell, a lane fence and the register-file
# region. The masters' pins are read from the kit's L cell LEF.

import csv
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "spares.py")
CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7sc7p5t_28_L_1x_220121a.lef")

# A group: (type, n, master, inputs on the _lo net, inputs on the _hi net)
GROUP = [
    ("inv",   1, "INVx1",   ["A"], []),
    ("inv",   2, "INVx1",   [], ["A"]),
    ("buf",   1, "BUFx2",   ["A"], []),
    ("nand2", 1, "NAND2x1", ["A", "B"], []),
    ("nand2", 2, "NAND2x1", [], ["A", "B"]),
    ("nor2",  1, "NOR2x1",  ["A", "B"], []),
    ("nor2",  2, "NOR2x1",  [], ["A", "B"]),
    ("ao32",  1, "AO32x1",  ["A1", "A2", "A3", "B1", "B2"], []),
    ("oa332", 1, "OA332x1", [], ["A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2"]),
    ("xor2",  1, "XOR2x2",  ["A"], ["B"]),
    ("sdfh",  1, "SDFHx1",  ["CLK", "D", "SE", "SI"], []),
    ("tielo", 1, "TIELOx1", [], []),
    ("tiehi", 1, "TIEHIx1", [], []),
]

# Group origins in um: a group's cells stand 0.5 um apart on one row,
# from its origin to 6 um right of it
GROUP_ORIGINS = {1: (30.0, 20.0), 2: (130.0, 20.0)}

# One logic cell of each unit class near a group, as (name, master, x, y) in um
LOGIC = [
    ("u_reset.a", "INVx1", 32.0, 22.0),
    ("u_ring.a", "NAND2x1", 34.0, 22.0),
    ("u_lbc.a", "INVx1", 36.0, 22.0),
    ("u_mask.a", "INVx1", 38.0, 22.0),
    ("eco_glare_u_mask.b", "INVx1", 38.0, 23.0),
    ("u_orf.a", "INVx1", 132.0, 22.0),
    ("u_wgt.a", "INVx1", 134.0, 22.0),
    ("u_scale.a", "INVx1", 136.0, 22.0),
    ("u_seq.a", "SDFHx1", 138.0, 22.0),
    ("g_lane\\[0\\].u_lane.a", "INVx1", 40.0, 20.0),
    ("g_rnq\\[1\\].u_rnq.a", "INVx1", 140.0, 20.0),
    ("u_d2s.a", "INVx1", 33.0, 18.0),
    ("clkbuf_0", "BUFx2", 133.0, 18.0),
]
TAP = ("TAP_TAPCELL_ROW_1", "TAPCELL", 10.0, 20.0)
FILL = ("FILLER_0_1", "FILLER", 11.0, 20.0)

# Regions in um: a lane fence right of group 1 and the register file
REGIONS = [("lane_0", (60.0, 10.0, 80.0, 40.0)), ("orf", (90.0, 50.0, 120.0, 70.0))]


def um(value):
    return int(round(value * 1000))


class Design:
    """Components and nets of a small DEF, to be changed by a test."""

    def __init__(self, groups=(1, 2)):
        self.components = []      # (name, master, x_um, y_um)
        self.nets = {}            # name -> [(instance, pin)]
        for group in groups:
            self.add_group(group)
        for name, base, x, y in LOGIC + [TAP, FILL]:
            self.components.append((name, base + "_ASAP7_75t_L", x, y))
        self.nets["clk"] = [("PIN", "clk"), ("u_seq.a", "CLK")]
        self.nets["n1"] = [("u_seq.a", "QN"), ("u_ring.a", "A")]

    def add_group(self, group):
        x0, y0 = GROUP_ORIGINS[group]
        low = [("spare_g%d_tielo_1" % group, "L")]
        high = [("spare_g%d_tiehi_1" % group, "H")]
        for index, (kind, number, base, on_low, on_high) in enumerate(GROUP):
            name = "spare_g%d_%s_%d" % (group, kind, number)
            self.components.append((name, base + "_ASAP7_75t_L", x0 + 0.5 * index, y0))
            low += [(name, pin) for pin in on_low]
            high += [(name, pin) for pin in on_high]
        self.nets["spare_g%d_lo" % group] = low
        self.nets["spare_g%d_hi" % group] = high
        # One spare output alone on a net of its own
        self.nets["spare_g%d_inv_1_y" % group] = [("spare_g%d_inv_1" % group, "Y")]

    def remove_cell(self, name):
        self.components = [part for part in self.components if part[0] != name]
        for net in self.nets:
            self.nets[net] = [terminal for terminal in self.nets[net] if terminal[0] != name]

    def remove_terminal(self, net, terminal):
        self.nets[net].remove(terminal)

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tenaya_npu ;",
                 "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 170000 80000 ) ;"]
        for row in range(4):
            lines.append("ROW ROW_%d asap7sc7p5t 1080 %d N DO 3000 BY 1 STEP 54 0 ;" % (row, 19710 + 270 * row))
        lines.append("REGIONS %d ;" % len(REGIONS))
        for name, box in REGIONS:
            lines.append("    - %s ( %d %d ) ( %d %d ) + TYPE FENCE ;" % ((name,) + tuple(um(v) for v in box)))
        lines.append("END REGIONS")
        lines.append("COMPONENTS %d ;" % len(self.components))
        for name, master, x, y in self.components:
            lines.append("    - %s %s + PLACED ( %d %d ) N ;" % (name, master, um(x), um(y)))
        lines.append("END COMPONENTS")
        lines.append("PINS 1 ;")
        lines.append("    - clk + NET clk + DIRECTION INPUT + USE SIGNAL")
        lines.append("      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 0 40000 ) N ;")
        lines.append("END PINS")
        lines.append("SPECIALNETS 1 ;")
        lines.append("    - VSS ( * VSS ) + USE GROUND")
        lines.append("      + ROUTED M1 90 + SHAPE FOLLOWPIN ( 1080 19710 ) ( 163080 19710 ) ;")
        lines.append("END SPECIALNETS")
        lines.append("NETS %d ;" % len(self.nets))
        for name, terminals in self.nets.items():
            # Connections over two lines, then wiring, as a router writes them
            first = " ".join("( %s %s )" % pair for pair in terminals[:2])
            rest = " ".join("( %s %s )" % pair for pair in terminals[2:])
            lines.append("    - %s %s" % (name, first))
            if rest:
                lines.append("      %s" % rest)
            lines.append("      + USE SIGNAL")
            lines.append("      + ROUTED M2 ( 30000 20000 ) ( 31000 * )")
            lines.append("      NEW M1 ( 30000 20000 ) VIA12 ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


class SparesTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def run_script(self, design, *extra):
        path = os.path.join(self.folder.name, "final.def")
        with open(path, "w") as handle:
            handle.write(design.text() if isinstance(design, Design) else design)
        result = subprocess.run([sys.executable, SCRIPT, "--def", path, "--lef", CELL_LEF] + list(extra),
                                capture_output=True, text=True, cwd=ROOT)
        return result.returncode, result.stdout + result.stderr

    def assert_fails(self, design, check, words):
        code, text = self.run_script(design)
        self.assertEqual(code, 1, text)
        self.assertIn("FAIL: %s" % check, text)
        self.assertIn(words, text)
        return text

    # -- the good layout ---------------------------------------------------

    def test_good_layout_passes(self):
        csv_path = os.path.join(self.folder.name, "spares.csv")
        report_path = os.path.join(self.folder.name, "spares.txt")
        code, text = self.run_script(Design(), "--csv", csv_path, "--report", report_path)
        self.assertEqual(code, 0, text)
        for check in ("read", "groups", "ties", "outputs", "units", "bounds"):
            self.assertIn("PASS: %s" % check, text)
        self.assertIn("spares: PASS", text)
        # The ECO cell counts in u_mask; the tap in the top level
        self.assertRegex(text, r"u_mask\s+2\s")
        self.assertRegex(text, r"top level\s+2\s")
        with open(csv_path) as handle:
            rows = list(csv.reader(handle))
        self.assertEqual(rows[0], ["name", "master", "x_um", "y_um", "unit"])
        self.assertEqual(len(rows), 1 + 2 * len(GROUP))
        self.assertEqual(rows[1][0], "spare_g1_ao32_1")
        self.assertTrue(rows[-1][0].startswith("spare_g2_"))
        # spare_g1_ao32_1 is the group's eighth cell: 3.5 um right of the origin
        self.assertEqual(rows[1][1:4], ["AO32x1_ASAP7_75t_L", "33.500", "20.000"])
        self.assertTrue(all(row[4] for row in rows[1:]))
        self.assertTrue(os.path.getsize(report_path) > 0)

    def test_lane_cell_at_30um_passes(self):
        design = Design()
        design.components.append(("g_lane\\[0\\].u_lane.far", "INVx1_ASAP7_75t_L", 66.0, 20.0))
        code, text = self.run_script(design)
        self.assertEqual(code, 0, text)

    # -- each check fails once -----------------------------------------------

    def test_open_input_fails(self):
        design = Design()
        design.remove_terminal("spare_g1_lo", ("spare_g1_nand2_1", "B"))
        self.assert_fails(design, "ties", "spare_g1_nand2_1/B: open input")

    def test_loaded_output_fails(self):
        design = Design()
        design.nets["live"] = [("spare_g2_inv_1", "Y"), ("u_seq.a", "D")]
        self.assert_fails(design, "outputs", "loaded output spare_g2_inv_1/Y")

    def test_misspelled_unit_fails(self):
        design = Design()
        design.components.append(("u_rq.x", "INVx1_ASAP7_75t_L", 36.0, 24.0))
        self.assert_fails(design, "units", "u_rq.x: a cell in no class")

    def test_class_without_cells_fails(self):
        design = Design()
        design.remove_cell("u_d2s.a")
        self.assert_fails(design, "units", "u_d2s: a name that matches nothing")

    def test_far_cell_fails(self):
        # About 30 um from group 1 and outside every region
        design = Design()
        design.components.append(("u_seq.far", "INVx1_ASAP7_75t_L", 0.5, 20.0))
        self.assert_fails(design, "bounds", "u_seq.far at ")

    def test_group_missing_a_type_fails(self):
        design = Design()
        design.remove_cell("spare_g2_xor2_1")
        self.assert_fails(design, "groups", "group 2 has 0 xor2, not 1")

    def test_master_of_another_family_fails(self):
        design = Design()
        design.components = [(name, "NOR2x1_ASAP7_75t_L" if name == "spare_g1_nand2_1" else master, x, y)
                             for name, master, x, y in design.components]
        self.assert_fails(design, "groups", "master NOR2x1_ASAP7_75t_L is not a NAND2*")

    def test_tie_net_reaching_logic_fails(self):
        design = Design()
        design.nets["spare_g1_lo"].append(("u_mask.a", "A"))
        self.assert_fails(design, "ties", "spare_g1_lo reaches u_mask.a/A, not a pin of a spare")

    def test_flop_pin_on_high_fails(self):
        design = Design()
        design.remove_terminal("spare_g1_lo", ("spare_g1_sdfh_1", "SE"))
        design.nets["spare_g1_hi"].append(("spare_g1_sdfh_1", "SE"))
        self.assert_fails(design, "ties", "spare_g1_sdfh_1/SE is on spare_g1_hi, not on spare_g1_lo")

    def test_layout_without_spares_fails(self):
        self.assert_fails(Design(groups=()), "groups", "no spare cells")

    def test_unread_statement_fails(self):
        text = Design().text().replace("COMPONENTS 41 ;", "COMPONENTS 42 ;")
        self.assert_fails(text, "read", "COMPONENTS declares 42 statements, 41 read")


if __name__ == "__main__":
    unittest.main()
