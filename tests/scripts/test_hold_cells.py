# =============================================================================
# test_hold_cells.py : the hold-cell report on good and bad netlists
# =============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "hold_cells.py")

# Two flops in a scan chain with one delay cell on the shift path, and a
# D path through logic with one delay cell.
GOOD = """module top (clk, a, y);
 input clk;
 input a;
 output y;
 SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(a), .SE(a), .SI(a), .QN(q0));
 HB1xp67_ASAP7_75t_L hold1 (.A(q0), .Y(d1));
 SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(n1), .SE(a), .SI(d1), .QN(y));
 NAND2x1_ASAP7_75t_L gate (.A(q0), .B(a), .Y(n0));
 HB2xp67_ASAP7_75t_L hold2 (.A(n0), .Y(n1));
endmodule
"""


def run(text):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "netlist.v")
        with open(path, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class HoldCellsTest(unittest.TestCase):
    def test_counts_each_class(self):
        code, text = run(GOOD)
        self.assertEqual(code, 0, text)
        self.assertIn("Delay cells 2 in 2 chains", text)
        self.assertRegex(text, r"scan shift\s+1 chains")
        self.assertRegex(text, r"register, logic\s+1 chains")

    def test_fails_on_an_undriven_chain(self):
        code, text = run(GOOD.replace(".Y(n0)", ".Y(n9)"))
        self.assertEqual(code, 1, text)
        self.assertIn("have no driver", text)

    def test_fails_on_an_unparsed_line(self):
        code, text = run(GOOD.replace("endmodule", "this line is no Verilog;\nendmodule"))
        self.assertEqual(code, 1, text)
        self.assertIn("unparsed statement", text)

    def test_fails_on_an_empty_netlist(self):
        code, text = run("module top (a);\n input a;\nendmodule\n")
        self.assertEqual(code, 1, text)


if __name__ == "__main__":
    unittest.main()
