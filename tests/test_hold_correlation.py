#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_hold_correlation.py  hold readings compared on small tables
# ----------------------------------------------------------------------------

import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "hold_correlation.py"
CASES = ROOT / "tests" / "cases" / "hold_correlation"


def run_correlation(*tables):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, tables)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout, result.stderr


class CorrelationTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.code, cls.output, cls.errors = run_correlation(
            CASES / "eco.tsv", CASES / "func.tsv", CASES / "shift.tsv")

    def row(self, group):
        line = next(line for line in self.output.splitlines() if line.startswith(group + " "))
        return line[len(group):].split()

    def test_passes(self):
        self.assertEqual(self.code, 0, self.errors)

    def test_offset_against_worst_mode(self):
        # s_reg/D: 0.200 read by the ECO against 0.210 in func and 0.300 in shift
        self.assertEqual(self.row("other: u_a"), ["1", "0.2000", "0.2100", "-0.0100", "-0.0100",
                                                  "-0.0100", "0.020"])

    def test_aim_is_bar_plus_largest_offset(self):
        self.assertEqual(self.row("SRAM inputs")[-1], "0.045")
        self.assertEqual(self.row("scan inputs")[-1], "0.030")

    def test_signoff_only_endpoints_listed(self):
        self.assertIn("endpoints read by sign-off alone: 1", self.output)


class BadInputTest(unittest.TestCase):

    def test_unparsed_slack_fails(self):
        code, _, errors = run_correlation(CASES / "eco.tsv", CASES / "bad" / "shift_unparsed.tsv")
        self.assertEqual(code, 1)
        self.assertIn("slack '0.08ns'", errors)

    def test_missing_table_fails(self):
        code, _, _ = run_correlation(CASES / "eco.tsv", CASES / "none.tsv")
        self.assertEqual(code, 1)


if __name__ == "__main__":
    unittest.main()
