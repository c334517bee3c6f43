#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_em_check.py  electromigration check on small grids
# ----------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "em_check.py"
CASES = ROOT / "tests" / "cases" / "em"
TECH_LEF = Path(os.environ.get("PDK_ROOT", "$PDK_ROOT")) / "ihp-sg13g2" / "libs.ref" / \
    "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"


def run_check(case, lef=TECH_LEF, def_path=CASES / "grid.def", sram_power=None):
    command = [sys.executable, str(SCRIPT), str(case), "--def", str(def_path), "--lef", str(lef),
               "--cell-lefs", str(CASES / "macro.lef")]
    if sram_power:
        command += ["--sram-power", str(sram_power)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def row(output, net, item):
    """Count, use, current, limit and size of one item."""
    for line in output.splitlines():
        words = line.split()
        if words[:2] == [net, item] and "judged" not in line:
            return words[2:]
    return None


class TechLefTest(unittest.TestCase):

    def test_kit_lef_present(self):
        self.assertTrue(TECH_LEF.is_file(), f"{TECH_LEF} missing, so every case below fails")


class PassingGridTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.code, cls.output = run_check(CASES / "pass")

    def test_passes(self):
        self.assertEqual(self.code, 0, self.output)
        self.assertEqual(self.output.splitlines()[-1], "EM PASS")

    def test_rail_use_includes_load_scale(self):
        # 0.24 mA x 1.25 in a 0.44 um rail at 1 mA/um, the worst of two rail segments
        self.assertEqual(row(self.output, "VDD", "Metal1")[:5], ["2", "68.2", "0.3000", "0.440", "0.440"])

    def test_via_row_shares_all_cuts_of_its_via(self):
        # 0.22 mA x 1.25 over the ten cuts of the rail stack's Via1 array
        self.assertEqual(row(self.output, "VDD", "Via1:via1_2_4000_440_1_10_410_410"),
                         ["1", "6.9", "0.2750", "4.000", "10", "of", "10", "cuts", "(50.000,", "10.000)"])
        self.assertEqual(row(self.output, "VDD", "TopVia2:via6_7_4000_4000_2_2_1960_1960")[:5],
                         ["1", "6.2", "2.5000", "40.000", "4"])

    def test_via_row_without_via_is_one_cut(self):
        self.assertEqual(row(self.output, "VSS", "Via2:none")[:6], ["1", "3.1", "0.0125", "0.400", "1", "cut"])

    def test_macro_pin_width_after_rotation(self):
        self.assertEqual(row(self.output, "VDD", "Metal4")[1:5], ["44.5", "2.5000", "5.620", "2.810"])

    def test_strap_in_two_pieces_takes_the_narrower(self):
        self.assertEqual(row(self.output, "VSS", "TopMetal1")[1:5], ["41.7", "12.5000", "30.000", "2.000"])

    def test_via_landing_width(self):
        self.assertEqual(row(self.output, "VSS", "Metal2")[4], "0.290")

    def test_counts_of_judged_items(self):
        self.assertIn("VDD    7 of 10 segments and vias judged", self.output)
        self.assertIn("VSS    5 of 5 segments and vias judged", self.output)

    def test_segments_outside_wiring_are_listed(self):
        for layer in ("Metal1", "Metal4", "Metal5"):
            self.assertIn(f"VDD    {layer:<38} not judged: 1 segment outside", self.output)


class FailingInputTest(unittest.TestCase):

    def assert_fails(self, case, message, **options):
        code, output = run_check(CASES / case if isinstance(case, str) else case, **options)
        self.assertEqual(code, 1, output)
        self.assertEqual(output.splitlines()[-1], "EM FAIL")
        self.assertIn(message, output)

    def test_wire_over_limit(self):
        self.assert_fails("over_wire", "71.0    0.3125     0.440  0.440 um wide    "
                                       "(45.000, 10.000) to (50.000, 10.000)  OVER")

    def test_via_over_limit(self):
        self.assert_fails("over_via", "71.9    2.8750     4.000  10 of 10 cuts    "
                                      "(50.000, 10.000)  OVER")

    def test_via_at_limit(self):
        # 2.24 mA x 1.25 on ten 0.4 mA cuts is exactly 70%
        self.assert_fails("at_limit", "70.0    2.8000     4.000  10 of 10 cuts    "
                                      "(50.000, 10.000)  OVER")

    def test_negative_current_over_limit(self):
        self.assert_fails("negative", "71.9    2.8750     4.000  10 of 10 cuts")

    def test_via_in_two_rows_takes_one_cut_each(self):
        self.assert_fails("split_via", "Via1:via1_2_4000_440_1_10_410_410            2    71.9    "
                                       "0.2875     0.400  1 of 10 cuts")

    def test_sram_power_scales_outline_and_chip(self):
        # The rail outside the SRAM takes the chip's 12/10, the pin inside it its own 3/1
        code, output = run_check(CASES / "pass", sram_power=CASES / "sram_power.csv")
        self.assertEqual(code, 1, output)
        self.assertEqual(row(output, "VDD", "Metal1")[1:3], ["81.8", "0.3600"])
        self.assertEqual(row(output, "VDD", "Metal4")[1:3], ["133.5", "7.5000"])
        self.assertEqual(output.splitlines()[-1], "EM FAIL")

    def test_sram_power_of_unknown_macro(self):
        self.assert_fails("pass", "no em_macro u_nowhere in the DEF",
                          sram_power=CASES / "sram_power_unknown.csv")

    def test_unknown_layer(self):
        self.assert_fails("unknown_layer", "layer Metal9 has no DC current limit")

    def test_via_row_across_two_cuts(self):
        self.assert_fails("skipped_cut", "Metal1 and Metal3 are not joined by one cut layer")

    def test_segment_within_cut_layer(self):
        self.assert_fails("cut_segment", "runs within cut layer Via1")

    def test_garbled_line(self):
        self.assert_fails("garbled", "VDD.current.csv:5: unparsed line")

    def test_other_header(self):
        self.assert_fails("bad_header", "VDD.current.csv: header")

    def test_empty_file(self):
        self.assert_fails("empty", "VDD.current.csv: empty")

    def test_missing_net(self):
        self.assert_fails("missing_net", "VSS.current.csv missing")

    def test_no_supply_net(self):
        with tempfile.TemporaryDirectory() as folder:
            self.assert_fails(Path(folder), "no supply net")

    def test_missing_def(self):
        self.assert_fails("pass", "missing", def_path=CASES / "absent.def")

    def test_def_of_another_layout(self):
        self.assert_fails("pass", "so the DEF is not this run's", def_path=CASES / "other.def")

    def test_cut_layer_without_limit(self):
        self.assert_fails("pass", "cut layer Via1 has no DC current limit",
                          lef=CASES / "via_without_limit.lef")

    def test_width_table_is_refused(self):
        self.assert_fails("pass", "is not one AVERAGE value", lef=CASES / "width_table.lef")


if __name__ == "__main__":
    unittest.main()
