# =============================================================================
# test_eco_changes.py : an ECO's figures and its M8/M9 check on small DEFs
# =============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "eco_changes.py")

# A start layout: two cells, a filler, one routed net, a strap on M8 and
# M9 with a via between them, and a via from M7 to M8.
START = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 2 ;
    - via7_8_a + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ROWCOL 1 1  ;
    - via8_9_a + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ROWCOL 1 1  ;
END VIAS
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_b BUFx2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3000 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 500 0 ) ( 500 10000 )
      NEW M9 1600 + SHAPE STRIPE ( 0 500 ) ( 10000 500 )
      NEW M8 0 + SHAPE STRIPE ( 500 500 ) via8_9_a
      NEW M7 0 + SHAPE STRIPE ( 500 900 ) via7_8_a ;
END SPECIALNETS
NETS 1 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1200 ) ( 2000 * )
      NEW M1 ( 1000 1200 ) VIA12 ;
END NETS
END DESIGN
"""


def run(*arguments, files):
    with tempfile.TemporaryDirectory() as folder:
        paths = []
        for name, text in files.items():
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write(text)
        args = [os.path.join(folder, a) if a in files else a for a in arguments]
        result = subprocess.run([sys.executable, SCRIPT] + args, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def eco_layout():
    """The start with one cell added, one resized, one net rerouted and
    the fill laid again elsewhere: an ECO that passes."""
    text = START.replace("COMPONENTS 3 ;", "COMPONENTS 4 ;")
    text = text.replace("    - u_b BUFx2_ASAP7_75t_L", "    - u_c HB1xp67_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;\n"
                                                     "    - u_b BUFx4f_ASAP7_75t_L")
    text = text.replace("( 3000 1080 )", "( 5000 1080 )")
    text = text.replace("( 1000 1200 ) ( 2000 * )", "( 1000 1350 ) ( 2000 * )")
    return text


class UpperLayersTest(unittest.TestCase):
    def test_same_straps_pass(self):
        code, text = run("upper-layers", "start.def", "eco.def", files={"start.def": START, "eco.def": eco_layout()})
        self.assertEqual(code, 0, text)
        self.assertIn("M8/M9 PASS", text)
        self.assertIn("4 wiring statements", text)

    def test_a_moved_m9_strap_fails(self):
        bad = eco_layout().replace("( 0 500 ) ( 10000 500 )", "( 0 600 ) ( 10000 600 )")
        code, text = run("upper-layers", "start.def", "eco.def", files={"start.def": START, "eco.def": bad})
        self.assertEqual(code, 1, text)
        self.assertIn("M8/M9 FAIL", text)

    def test_a_lost_via_from_m7_fails(self):
        bad = eco_layout().replace("\n      NEW M7 0 + SHAPE STRIPE ( 500 900 ) via7_8_a ;", " ;")
        code, text = run("upper-layers", "start.def", "eco.def", files={"start.def": START, "eco.def": bad})
        self.assertEqual(code, 1, text)

    def test_a_signal_wire_on_m8_fails(self):
        bad = eco_layout().replace("NEW M1 ( 1000 1200 ) VIA12 ;", "NEW M1 ( 1000 1200 ) VIA12\n      NEW M8 ( 10 10 ) ( 20 * ) ;")
        code, text = run("upper-layers", "start.def", "eco.def", files={"start.def": START, "eco.def": bad})
        self.assertEqual(code, 1, text)

    def test_a_start_without_straps_fails(self):
        bare = START.replace("M8 1600", "M4 1600").replace("M9 1600", "M5 1600")
        bare = bare.replace("NEW M8 0", "NEW M4 0").replace("NEW M7 0", "NEW M4 0")
        bare = bare.replace(") via8_9_a", ") VIA45").replace(") via7_8_a", ") VIA45")
        code, text = run("upper-layers", "start.def", "eco.def", files={"start.def": bare, "eco.def": bare})
        self.assertEqual(code, 1, text)
        self.assertIn("nothing to judge", text)


class FiguresTest(unittest.TestCase):
    def test_counts_each_change(self):
        code, text = run("figures", "start.def", "eco.def", files={"start.def": START, "eco.def": eco_layout()})
        self.assertEqual(code, 0, text)
        self.assertRegex(text, r"cells_added\s+1")
        self.assertRegex(text, r"delay cell\s+1")
        self.assertRegex(text, r"cells_removed\s+0")
        self.assertRegex(text, r"cells_resized\s+1")
        self.assertRegex(text, r"cells_moved\s+0")
        self.assertRegex(text, r"nets_rerouted\s+1")
        self.assertIn("fill           1 cells at the start, 1 in the ECO", text)

    def test_a_moved_start_cell_fails(self):
        bad = eco_layout().replace("u_a INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N", "u_a INVx1_ASAP7_75t_L + PLACED ( 1054 1080 ) N")
        code, text = run("figures", "start.def", "eco.def", files={"start.def": START, "eco.def": bad})
        self.assertEqual(code, 1, text)
        self.assertRegex(text, r"cells_moved\s+1")
        self.assertIn("start cells moved", text)

    def test_a_flipped_start_cell_fails(self):
        bad = eco_layout().replace("( 1000 1080 ) N", "( 1000 1080 ) FN")
        code, text = run("figures", "start.def", "eco.def", files={"start.def": START, "eco.def": bad})
        self.assertEqual(code, 1, text)

    def test_a_removed_cell_needs_a_reason(self):
        swept = eco_layout().replace("COMPONENTS 4 ;", "COMPONENTS 3 ;")
        swept = swept.replace("    - u_a INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;\n", "")
        files = {"start.def": START, "eco.def": swept, "reasons.txt": "u_x\tdead: drives nothing\n"}
        code, text = run("figures", "start.def", "eco.def", "--removed-reasons", "reasons.txt", files=files)
        self.assertEqual(code, 1, text)
        self.assertIn("removed cell u_a has no reason", text)
        files["reasons.txt"] = "# cell master reason\nu_a\tINVx1_ASAP7_75t_L\tdead: drives nothing\n"
        code, text = run("figures", "start.def", "eco.def", "--removed-reasons", "reasons.txt", files=files)
        self.assertEqual(code, 0, text)
        self.assertRegex(text, r"cells_removed\s+1")

    def test_fails_on_an_unread_component(self):
        bad = eco_layout().replace("    - u_a INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;", "    this is no component ;")
        code, text = run("figures", "start.def", "eco.def", files={"start.def": START, "eco.def": bad})
        self.assertEqual(code, 1, text)
        self.assertIn("unread component", text)

    def test_fails_on_a_missing_section(self):
        bad = eco_layout().replace("NETS 1 ;", "NOTS 1 ;")
        code, text = run("figures", "start.def", "eco.def", files={"start.def": START, "eco.def": bad})
        self.assertEqual(code, 1, text)

    def test_fails_on_a_missing_file(self):
        code, text = run("figures", "start.def", "absent.def", files={"start.def": START})
        self.assertEqual(code, 1, text)
        self.assertIn("no DEF", text)


if __name__ == "__main__":
    unittest.main()
