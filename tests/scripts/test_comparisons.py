# =============================================================================
# test_comparisons.py : the comparison scripts on good and bad inputs
# =============================================================================

# scripts/spef_caps.py compares two extractions of one layout;
# scripts/drc_windows.py counts the DRC windows that sign-off's draws ran.

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPTS = os.path.join(ROOT, "scripts")


def run(python, script, *args):
    result = subprocess.run([python, os.path.join(SCRIPTS, script)] + list(args),
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def spef(nets):
    """A small SPEF: nets as (name, total capacitance in pF)."""
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "test"', '*C_UNIT 1 PF', '', '*NAME_MAP']
    for index, (name, _) in enumerate(nets, start=1):
        lines.append("*%d %s" % (index, name))
    lines.append("")
    for index, (_, cap) in enumerate(nets, start=1):
        lines += ["*D_NET *%d %g" % (index, cap), "*END", ""]
    return "\n".join(lines) + "\n"


class Case(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()

    def tearDown(self):
        shutil.rmtree(self.folder)

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path


class SpefCapsTest(Case):
    def test_ratio_of_two_extractions(self):
        first = self.write("a.spef", spef([("n1", 0.0022), ("clk_leaf", 0.0011)]))
        second = self.write("b.spef", spef([("n1", 0.0020), ("clk_leaf", 0.0010)]))
        code, text = run(sys.executable, "spef_caps.py", first, second)
        self.assertEqual(code, 0, text)
        self.assertIn("all nets: 2 nets", text)
        self.assertIn("ratio 1.1000", text)
        self.assertIn("clock nets: 1 nets", text)

    def test_fails_on_an_unparsed_net_line(self):
        first = self.write("a.spef", "*D_NET x\n")
        second = self.write("b.spef", spef([("n1", 0.002)]))
        code, text = run(sys.executable, "spef_caps.py", first, second)
        self.assertNotEqual(code, 0, text)
        self.assertIn("unparsed line", text)

    def test_fails_with_no_clock_net(self):
        first = self.write("a.spef", spef([("n1", 0.002)]))
        second = self.write("b.spef", spef([("n1", 0.002)]))
        code, text = run(sys.executable, "spef_caps.py", first, second)
        self.assertNotEqual(code, 0, text)
        self.assertIn("no common net in class clock nets", text)


class DrcWindowsTest(Case):
    def test_fails_on_a_folder_without_windows(self):
        # The machine's Python with the klayout module; the test's own
        # interpreter when PYTHON_EXE is not set.
        python = os.environ.get("PYTHON_EXE") or sys.executable
        code, text = run(python, "drc_windows.py", "304.56", "190.35", "31", "20", self.folder)
        self.assertNotEqual(code, 0, text)
        self.assertIn("no window*.gds", text)

    def test_fails_on_a_layout_without_the_macros(self):
        python = os.environ.get("PYTHON_EXE") or sys.executable
        windows = os.path.join(self.folder, "drc")
        os.mkdir(windows)
        layout = self.write("final.def", "UNITS DISTANCE MICRONS 1000 ;\n"
                            "    - u_logic INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;\n")
        lef = self.write("ram.lef", "MACRO ram\n  SIZE 30.0 BY 20.0 ;\nEND ram\n")
        self.write_window(python, os.path.join(windows, "window0.gds"))
        code, text = run(python, "drc_windows.py", "--def", layout, "--lef", lef,
                         "100", "100", "10", "10", windows)
        self.assertNotEqual(code, 0, text)
        self.assertIn("no macro of the LEF files is placed", text)

    def write_window(self, python, path):
        """A window file with one small shape, written by klayout."""
        script = ("import klayout.db as db, sys\n"
                  "layout = db.Layout(); layout.dbu = 0.001\n"
                  "top = layout.create_cell('test')\n"
                  "layer = layout.layer(19, 0)\n"
                  "top.shapes(layer).insert(db.DBox(45, 45, 46, 46))\n"
                  "layout.write(sys.argv[1])\n")
        subprocess.run([python, "-c", script, path], check=True)


if __name__ == "__main__":
    unittest.main()
