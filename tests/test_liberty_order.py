"""Tests of scripts/liberty_order.py on the hand-written cases in tests/cases/liberty_order."""
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "liberty_order.py")
CASES = os.path.join(ROOT, "tests", "cases", "liberty_order")


def run(path):
    return subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)


class LibertyOrderTest(unittest.TestCase):
    def setUp(self):
        self.work = tempfile.mkdtemp()

    def tearDown(self):
        shutil.rmtree(self.work)

    def copy(self, name):
        path = os.path.join(self.work, name)
        shutil.copy(os.path.join(CASES, name), path)
        return path

    def test_two_orders_give_one_file(self):
        first, second = self.copy("order_a.lib"), self.copy("order_b.lib")
        for path in (first, second):
            result = run(path)
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        with open(first) as a, open(second) as b:
            self.assertEqual(a.read(), b.read())

    def test_order_is_by_timing_type(self):
        path = self.copy("order_a.lib")
        run(path)
        with open(path) as handle:
            text = handle.read()
        self.assertLess(text.index("falling_edge"), text.index("rising_edge"))

    def test_unbalanced_file_fails(self):
        path = self.copy("unbalanced.lib")
        with open(path) as handle:
            before = handle.read()
        result = run(path)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL", result.stdout)
        with open(path) as handle:
            self.assertEqual(handle.read(), before)

    def test_missing_file_fails(self):
        result = run(os.path.join(self.work, "none.lib"))
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
