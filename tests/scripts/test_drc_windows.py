# =============================================================================
# test_drc_windows.py : the DRC window count on small window files and lists
# =============================================================================

# The grid is 3 x 2 windows over a 30 x 20 um die. Each window file holds
# one 1 um box; the script places the file on the grid by that box's
# centre. Window files are written and read by the machine's Python with
# the klayout module (PYTHON_EXE), or by the test's own interpreter when
# that is not set.

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "drc_windows.py")
GRID = ["30", "20", "3", "2"]
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable


def write_window(path, x, y):
    script = ("import klayout.db as db, sys\n"
              "x, y = float(sys.argv[2]), float(sys.argv[3])\n"
              "layout = db.Layout(); layout.dbu = 0.001\n"
              "top = layout.create_cell('window')\n"
              "layer = layout.layer(1, 0)\n"
              "top.shapes(layer).insert(db.DBox(x - 0.5, y - 0.5, x + 0.5, y + 0.5))\n"
              "layout.write(sys.argv[1])\n")
    subprocess.run([PYTHON, "-c", script, path, str(x), str(y)], check=True)


def write_text(path, text):
    with open(path, "w") as handle:
        handle.write(text)


class DrcWindowsTest(unittest.TestCase):
    def setUp(self):
        self.work = tempfile.TemporaryDirectory()
        self.dir = self.work.name
        self.draw = os.path.join(self.dir, "drc")
        os.mkdir(self.draw)
        # Windows (0, 0) and (2, 1)
        write_window(os.path.join(self.draw, "window0.gds"), 5.0, 5.0)
        write_window(os.path.join(self.draw, "window1.gds"), 25.0, 15.0)

    def tearDown(self):
        self.work.cleanup()

    def run_script(self, *args):
        return subprocess.run([PYTHON, SCRIPT, *args], capture_output=True, text=True)

    def test_save_writes_the_folder_windows(self):
        saved = os.path.join(self.dir, "draw.txt")
        result = self.run_script("--save", saved, *GRID, self.draw)
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(saved) as handle:
            lines = [line.strip() for line in handle if not line.startswith("#")]
        self.assertEqual(lines, ["0 0", "2 1"])

    def test_saved_list_stands_in_for_its_folder(self):
        saved = os.path.join(self.dir, "draw.txt")
        self.run_script("--save", saved, *GRID, self.draw)
        other = os.path.join(self.dir, "other.txt")
        write_text(other, "1 0\n2 1\n")
        result = self.run_script("--min-windows", "3", *GRID, saved, other)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("all folders: 3 of 6 windows", result.stdout)

    def test_too_few_windows_fail(self):
        result = self.run_script("--min-windows", "3", *GRID, self.draw)
        self.assertEqual(result.returncode, 1)
        self.assertIn("2 windows run, fewer than 3", result.stderr)

    def assert_list_refused(self, text, message):
        bad = os.path.join(self.dir, "bad.txt")
        write_text(bad, text)
        result = self.run_script(*GRID, bad)
        self.assertEqual(result.returncode, 1)
        self.assertIn(message, result.stderr)

    def test_unread_line_fails(self):
        self.assert_list_refused("1 x\n", "unread line")

    def test_window_off_the_grid_fails(self):
        self.assert_list_refused("3 0\n", "off the grid")

    def test_missing_list_fails(self):
        result = self.run_script(*GRID, os.path.join(self.dir, "missing.txt"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("neither a DRC folder nor a saved list", result.stderr)

    def test_save_refuses_a_list(self):
        listed = os.path.join(self.dir, "listed.txt")
        write_text(listed, "0 0\n")
        result = self.run_script("--save", os.path.join(self.dir, "out.txt"), *GRID, listed)
        self.assertEqual(result.returncode, 2)


if __name__ == "__main__":
    unittest.main()
