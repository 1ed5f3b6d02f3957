# =============================================================================
# test_idle_ratio.py           Idle power check on hand-written reports
# =============================================================================

import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "checks" / "power" / "idle_ratio.py"
CASES = pathlib.Path(__file__).resolve().parent / "cases"


def run(sustained, idle):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / sustained), str(CASES / idle)],
                          capture_output=True, text=True)


class IdleRatio(unittest.TestCase):

    def test_low_idle_passes(self):
        result = run("power_sustained.json", "power_idle_low.json")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("IDLE POWER PASS 8.4%", result.stdout)

    def test_high_idle_fails(self):
        result = run("power_sustained.json", "power_idle_high.json")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("IDLE POWER FAIL 16.0%", result.stdout)

    def test_missing_power_check_fails(self):
        result = run("power_sustained.json", "power_not_run.json")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("the power check did not run", result.stdout)

    def test_missing_report_fails(self):
        result = run("power_sustained.json", "no_such_report.json")
        self.assertEqual(result.returncode, 1, result.stdout)


if __name__ == "__main__":
    unittest.main()
