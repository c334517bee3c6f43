#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_topmetal2_check.py  TopMetal2 rule check on small layouts
# ----------------------------------------------------------------------------

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "topmetal2_check.py"
CASES = ROOT / "tests" / "cases" / "topmetal2"


def write_gds(case, path, layer=(134, 0)):
    """A GDS whose cell holds the boxes of a case, in um, on the given layer
    or on the layer that a fifth column names."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chip")
    child = layout.create_cell("ring")
    for line in (CASES / case).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            words = line.split()
            target = tuple(int(part) for part in words[4].split("/")) if len(words) > 4 else layer
            box = db.DBox(*[float(word) for word in words[:4]])
            child.shapes(layout.layer(*target)).insert(box)
    top.insert(db.CellInstArray(child.cell_index(), db.Trans()))
    layout.write(str(path))


def run_check(gds, run_dir):
    result = subprocess.run([sys.executable, str(SCRIPT), str(gds), str(run_dir)],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout


class CaseTest(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.work = Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def check(self, case, **options):
        gds = self.work / f"{Path(case).stem}.gds"
        write_gds(case, gds, **options)
        return run_check(gds, self.work / "run")

    def test_rings_of_release_1_1_1_fail_where_found(self):
        code, output = self.check("ring_1_1_1.txt")
        self.assertEqual(code, 1, output)
        self.assertIn("(TM2.bR): 2 places at (1339.92, 347.38), (1339.92, 2585.90)", output)
        self.assertIn("FAIL 2 places of 1 rules", output)

    def test_rings_five_um_apart_pass(self):
        code, output = self.check("ring.txt")
        self.assertEqual(code, 0, output)
        self.assertIn("6 TopMetal2 shapes", output)
        self.assertIn("PASS", output)

    def test_run_under_fifty_um_passes(self):
        code, output = self.check("short_run.txt")
        self.assertEqual(code, 0, output)

    def test_narrow_straps_pass(self):
        code, output = self.check("narrow.txt")
        self.assertEqual(code, 0, output)

    def test_space_under_two_um_fails(self):
        code, output = self.check("tight.txt")
        self.assertEqual(code, 1, output)
        self.assertIn("(TM2.b): 1 places", output)

    def test_bond_pad_with_opening_passes(self):
        code, output = self.check("pad.txt")
        self.assertEqual(code, 0, output)
        self.assertIn("1 TopMetal2 shapes of chip, 1 Passiv and 1 dfpad", output)

    def test_wide_metal_without_opening_fails(self):
        code, output = self.check("pad_unopened.txt")
        self.assertEqual(code, 1, output)
        self.assertIn("(Slt.c): 1 places", output)

    def test_layout_without_topmetal2_fails(self):
        code, output = self.check("ring.txt", layer=(126, 0))
        self.assertEqual(code, 1, output)
        self.assertIn("no TopMetal2", output)

    def test_missing_file_fails(self):
        code, output = run_check(self.work / "absent.gds", self.work / "run")
        self.assertEqual(code, 1, output)
        self.assertIn("no such file", output)

    def test_foreign_run_folder_refused(self):
        (self.work / "run").mkdir()
        (self.work / "run" / "other.txt").write_text("kept\n")
        gds = self.work / "ring.gds"
        write_gds("ring.txt", gds)
        code, output = run_check(gds, self.work / "run")
        self.assertEqual(code, 1, output)
        self.assertTrue((self.work / "run" / "other.txt").is_file())


if __name__ == "__main__":
    unittest.main()
