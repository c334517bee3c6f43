#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_sram_power.py  SRAM access power on small sign-off folders
# ----------------------------------------------------------------------------

import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "sram_power.py"
CASES = ROOT / "tests" / "cases" / "sram_power"


def run_power(case):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), str(CASES / case), "--config", str(CASES / case / "config.toml")],
        capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


class PassingFolderTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.code, cls.output = run_power("pass")

    def test_passes(self):
        self.assertEqual(self.code, 0, self.output)
        self.assertEqual(self.output.splitlines()[-1], "SRAM POWER PASS")

    def test_counted_and_priced(self):
        # 11.75 reads and writes in 1 us; duties 0.2, 0.1 and 0.1 weighed as independent
        line = next(line for line in self.output.splitlines() if line.startswith("u_core/u_acc0/"))
        self.assertEqual(line.split()[1:], ["11.8", "11.8", "0.0", "1.435", "0.287", "1.148"])

    def test_toml_lines(self):
        self.assertIn("RM_IHPSG13_1P_512x64_c2_bm_bist = 1.148", self.output)
        self.assertIn("RM_IHPSG13_2P_512x16_c2_bm_bist = 0.391", self.output)


class FailingInputTest(unittest.TestCase):

    def assert_fails(self, case, message):
        code, output = run_power(case)
        self.assertEqual(code, 1, output)
        self.assertEqual(output.splitlines()[-1], "SRAM POWER FAIL")
        self.assertIn(message, output)

    def test_enable_duties_that_are_no_or(self):
        self.assert_fails("men_duty", "A_MEN duty 0.05 is not that of A_REN or A_WEN")

    def test_missing_pin(self):
        self.assert_fails("missing_pin", "no activity for 1 SRAM pins")

    def test_bist_in_the_window(self):
        self.assert_fails("bist_active", "so BIST runs in the workload")


if __name__ == "__main__":
    unittest.main()
