# =============================================================================
# test_spares_stage.py : the spare stages' own checks on small inputs
# =============================================================================
#
# scripts/spares_changes.py (only spares and ties added, no wire of the
# start changed), scripts/spare_splice.py (only tie nets taken from the
# scratch route) and scripts/spares_frozen_except.py (the except list names
# exactly the spare flops). Each is seen to pass on a good input and to
# fail on a bad one.

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPTS = os.path.join(ROOT, "scripts")

# A start layout: two cells, a filler, one routed net, straps on M8 and M9
START = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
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
      NEW M8 0 + SHAPE STRIPE ( 500 500 ) via8_9_a ;
END SPECIALNETS
NETS 1 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1200 ) ( 2000 * )
      NEW M1 ( 1000 1200 ) VIA12 ;
END NETS
END DESIGN
"""

# The spare group as the placement stage leaves it: unrouted tie net
SPARE_CELLS = """    - spare_g1_inv_1 INVx1_ASAP7_75t_L + FIXED ( 5000 1080 ) N ;
    - spare_g1_tielo_1 TIELOx1_ASAP7_75t_L + FIXED ( 6000 1080 ) N ;
"""
TIE_UNROUTED = """    - spare_g1_lo ( spare_g1_tielo_1 L ) ( spare_g1_inv_1 A ) + USE SIGNAL ;
"""
TIE_ROUTED = """    - spare_g1_lo ( spare_g1_tielo_1 L ) ( spare_g1_inv_1 A ) + USE SIGNAL
      + ROUTED M2 ( 5100 1200 ) ( 6100 * )
      NEW M1 ( 5100 1200 ) VIA12 ;
"""


def with_spares(text, tie, components=SPARE_CELLS):
    text = text.replace("COMPONENTS 3 ;", "COMPONENTS 5 ;")
    text = text.replace("END COMPONENTS", components + "END COMPONENTS")
    text = text.replace("NETS 1 ;\n    - n1", "NETS 2 ;\n    - n1")
    text = text.replace("END NETS", tie + "END NETS")
    return text


TECH_LEF = """VERSION 5.8 ;
VIA VIA12 DEFAULT
  LAYER M1 ; RECT -0.009 -0.009 0.009 0.009 ;
END VIA12
END LIBRARY
"""


def run(script, *arguments, files):
    with tempfile.TemporaryDirectory() as folder:
        for name, text in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)
        args = [os.path.join(folder, a) if a in files or a.endswith(".out") else a for a in arguments]
        result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script)] + args,
                                capture_output=True, text=True)
        output = {}
        for name in os.listdir(folder):
            if name.endswith(".out"):
                with open(os.path.join(folder, name)) as handle:
                    output[name] = handle.read()
    return result.returncode, result.stdout + result.stderr, output


class SparesChangesTest(unittest.TestCase):
    def test_spares_only_pass(self):
        code, text, _ = run("spares_changes.py", "start.def", "spares.def",
                            files={"start.def": START, "spares.def": with_spares(START, TIE_ROUTED)})
        self.assertEqual(code, 0, text)
        self.assertIn("PASS", text)

    def test_a_changed_wire_of_the_start_fails(self):
        bad = with_spares(START, TIE_ROUTED).replace("( 1000 1200 ) ( 2000 * )", "( 1000 1350 ) ( 2000 * )")
        code, text, _ = run("spares_changes.py", "start.def", "spares.def",
                            files={"start.def": START, "spares.def": bad})
        self.assertEqual(code, 1, text)
        self.assertIn("have other wiring", text)

    def test_an_added_cell_that_is_no_spare_fails(self):
        bad = with_spares(START, TIE_ROUTED, SPARE_CELLS + "    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;\n")
        code, text, _ = run("spares_changes.py", "start.def", "spares.def",
                            files={"start.def": START, "spares.def": bad})
        self.assertEqual(code, 1, text)
        self.assertIn("are not spares", text)

    def test_a_moved_start_cell_fails(self):
        bad = with_spares(START, TIE_ROUTED).replace("u_b BUFx2_ASAP7_75t_L + PLACED ( 2000 1080 )",
                                                     "u_b BUFx2_ASAP7_75t_L + PLACED ( 2054 1080 )")
        code, text, _ = run("spares_changes.py", "start.def", "spares.def",
                            files={"start.def": START, "spares.def": bad})
        self.assertEqual(code, 1, text)
        self.assertIn("moved", text)


class SpliceTest(unittest.TestCase):
    def test_tie_wiring_spliced(self):
        placed = with_spares(START, TIE_UNROUTED)
        scratch = with_spares(START, TIE_ROUTED).replace("    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL\n"
                                                         "      + ROUTED M2 ( 1000 1200 ) ( 2000 * )\n"
                                                         "      NEW M1 ( 1000 1200 ) VIA12 ;\n", "")
        code, text, output = run("spare_splice.py", "placed.def", "scratch.def", "--lef", "tech.lef",
                                 "-o", "routed.out",
                                 files={"placed.def": placed, "scratch.def": scratch, "tech.lef": TECH_LEF})
        self.assertEqual(code, 0, text)
        self.assertEqual(output["routed.out"], with_spares(START, TIE_ROUTED))

    def test_another_routed_net_in_the_scratch_fails(self):
        placed = with_spares(START, TIE_UNROUTED)
        scratch = with_spares(START, TIE_ROUTED)
        code, text, _ = run("spare_splice.py", "placed.def", "scratch.def", "--lef", "tech.lef", "-o", "routed.out",
                            files={"placed.def": placed, "scratch.def": scratch, "tech.lef": TECH_LEF})
        self.assertEqual(code, 1, text)
        self.assertIn("other than tie nets", text)

    def test_an_unknown_via_fails(self):
        placed = with_spares(START, TIE_UNROUTED)
        scratch = with_spares(START, TIE_ROUTED.replace("( 5100 1200 ) VIA12", "( 5100 1200 ) VIA99"))
        scratch = scratch.replace("    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL\n"
                                  "      + ROUTED M2 ( 1000 1200 ) ( 2000 * )\n"
                                  "      NEW M1 ( 1000 1200 ) VIA12 ;\n", "")
        code, text, _ = run("spare_splice.py", "placed.def", "scratch.def", "--lef", "tech.lef", "-o", "routed.out",
                            files={"placed.def": placed, "scratch.def": scratch, "tech.lef": TECH_LEF})
        self.assertEqual(code, 1, text)
        self.assertIn("VIA99", text)


CELLS = """# generated by flow/eco_spares/place.tcl
spare_g1_sdfh_1\tSDFHx1_ASAP7_75t_L\t1000\t1080\tR0
spare_g1_inv_1\tINVx1_ASAP7_75t_L\t3000\t1080\tR0
spare_g2_sdfh_1\tSDFHx1_ASAP7_75t_L\t5000\t1080\tR0
"""
CONFIG = """[frozen]
except = [
    # begin: written by scripts/spares_frozen_except.py
    # end: written by scripts/spares_frozen_except.py
]
"""


class FrozenExceptTest(unittest.TestCase):
    def test_written_list_then_compares(self):
        with tempfile.TemporaryDirectory() as folder:
            cells = os.path.join(folder, "cells.txt")
            config = os.path.join(folder, "config.toml")
            with open(cells, "w") as handle:
                handle.write(CELLS)
            with open(config, "w") as handle:
                handle.write(CONFIG)
            script = os.path.join(SCRIPTS, "spares_frozen_except.py")
            before = subprocess.run([sys.executable, script, cells, config], capture_output=True, text=True)
            self.assertEqual(before.returncode, 1, before.stdout + before.stderr)
            subprocess.run([sys.executable, script, cells, config, "--write"], check=True, capture_output=True)
            after = subprocess.run([sys.executable, script, cells, config], capture_output=True, text=True)
            self.assertEqual(after.returncode, 0, after.stdout + after.stderr)
            with open(config) as handle:
                text = handle.read()
            self.assertIn('"spare_g1_sdfh_1"', text)
            self.assertIn('"spare_g2_sdfh_1"', text)
            self.assertNotIn("spare_g1_inv_1", text)


if __name__ == "__main__":
    unittest.main()
