#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_power_split.py  power split on a small sign-off table
# ----------------------------------------------------------------------------

import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_split.py"
CASES = ROOT / "tests" / "cases" / "power_split"


def run_split(instances, clock, hold):
    result = subprocess.run([sys.executable, str(SCRIPT), str(instances), str(clock), str(hold)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout, result.stderr


class SplitTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.code, cls.output, cls.errors = run_split(
            CASES / "instances.tsv", CASES / "clock_cells.tsv", CASES / "hold_cells.tsv")

    def row(self, name):
        return next(line.split() for line in self.output.splitlines()
                    if line.startswith(name + " "))

    def test_passes(self):
        self.assertEqual(self.code, 0, self.errors)
        self.assertIn("sum of the parts 6.800 mW, total of the table 6.800 mW", self.output)

    def test_escaped_names_match(self):
        # clkbuf_1_u_core\/u_a\/gclk is spelt with escapes in both files
        self.assertEqual(self.row("tree buffer")[2:], ["2", "1.200", "2.400", "0.0000", "3.600"])

    def test_hold_and_delay_cells(self):
        self.assertEqual(self.row("clock balance delay")[3:], ["1", "0.100", "0.100", "0.0000", "0.200"])
        self.assertEqual(self.row("port hold: result port")[4:], ["1", "0.050", "0.050", "0.0000", "0.100"])

    def test_switching_by_capacitance(self):
        # 2.0 mW over 10 fF of cell pins and 10 fF of wire, 0.4 mW over
        # 2 fF of register pins and 2 fF of wire, and the gate and the delay
        # cell 0.1 mW each over 1 fF of cell pins and 1 fF of wire
        lines = self.output.splitlines()
        self.assertIn("  register and SRAM clock pins         0.200", lines)
        self.assertIn("  tree cell input pins                 1.100", lines)
        self.assertIn("  wire                                 1.300", lines)


class BadInputTest(unittest.TestCase):

    def test_unknown_survey_name_fails(self):
        code, _, errors = run_split(CASES / "instances.tsv", CASES / "bad" / "clock_cells_unknown.tsv",
                                    CASES / "hold_cells.tsv")
        self.assertEqual(code, 1)
        self.assertIn("clock_delay8: in the clock survey, not in the power table", errors)

    def test_unparsed_line_fails(self):
        code, _, errors = run_split(CASES / "bad" / "instances_unparsed.tsv", CASES / "clock_cells.tsv",
                                    CASES / "hold_cells.tsv")
        self.assertEqual(code, 1)
        self.assertIn("unparsed line", errors)


if __name__ == "__main__":
    unittest.main()
