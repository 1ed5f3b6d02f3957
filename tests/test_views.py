# ==============================================================================
# test_views.py  The read-back's port comparison and the minimum-view generator
# ==============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PORTS = os.path.join(ROOT, "checks", "views", "ports.py")
MIN_MODEL = os.path.join(ROOT, "flow", "views_min_model.py")

BLOCK = """\
ri_valid core_clk input 858.35 866.21 -281.49 -294.35 - - - -
pt_valid core_clk output 190.99 191.50 300.10 301.20 560.0 540.0 561.0 541.0
scan_en core_clk input const
s_axi_bresp[0] core_clk output const
"""

LIBERTY = """\
library (dunedin_ime_func_FF) {
  comment                        : "";
  cell (dunedin_ime) {
    pin("pt_valid") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.0, 2.0");
          values("100.00000,110.00000");
        }
        rise_transition(template_1) {
          index_1("1.0, 2.0");
          values("5.00000,6.00000");
        }
        cell_fall(template_1) {
          index_1("1.0, 2.0");
          values("90.00000,95.00000");
        }
      }
    }
    pin("ri_valid") {
      direction : input;
    }
  }
}
"""


def run(script, *arguments):
    return subprocess.run([sys.executable, script, *arguments], capture_output=True, text=True)


class PortsTest(unittest.TestCase):
    def compare(self, view, tolerance="5"):
        with tempfile.TemporaryDirectory() as folder:
            block_path = os.path.join(folder, "block.ports")
            view_path = os.path.join(folder, "view.ports")
            with open(block_path, "w") as stream:
                stream.write(BLOCK)
            with open(view_path, "w") as stream:
                stream.write(view)
            return run(PORTS, block_path, view_path, "--tolerance", tolerance)

    def test_equal_views_pass(self):
        result = self.compare(BLOCK)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("COMPARE PASS", result.stdout)

    def test_constant_port_matches_no_path(self):
        view = BLOCK.replace("s_axi_bresp[0] core_clk output const", "s_axi_bresp[0] core_clk output - - - - - - - -")
        self.assertEqual(self.compare(view).returncode, 0)

    def test_output_minimum_off_fails(self):
        view = BLOCK.replace("300.10 301.20", "300.10 309.20")
        result = self.compare(view)
        self.assertEqual(result.returncode, 1)
        self.assertIn("min: 1 beyond, worst pt_valid fall", result.stdout)

    def test_path_in_one_only_fails(self):
        view = BLOCK.replace("858.35 866.21 -281.49", "858.35 866.21 -")
        result = self.compare(view)
        self.assertEqual(result.returncode, 1)
        self.assertIn("path: 1", result.stdout)

    def test_missing_port_fails(self):
        view = "\n".join(line for line in BLOCK.splitlines() if not line.startswith("ri_valid")) + "\n"
        result = self.compare(view)
        self.assertEqual(result.returncode, 1)
        self.assertIn("missing: 1", result.stdout)

    def test_unparsed_line_fails(self):
        result = self.compare(BLOCK + "pt_error core_clk output 1.0\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("unparsed line", result.stdout)


class MinimumViewTest(unittest.TestCase):
    def generate(self, c2o):
        folder = tempfile.mkdtemp()
        model = os.path.join(folder, "model.lib")
        c2o_path = os.path.join(folder, "c2o.txt")
        target = os.path.join(folder, "min.lib")
        with open(model, "w") as stream:
            stream.write(LIBERTY)
        with open(c2o_path, "w") as stream:
            stream.write("# port max_rise min_rise max_fall min_fall\n" + c2o)
        result = run(MIN_MODEL, model, c2o_path, target)
        text = ""
        if os.path.exists(target):
            with open(target) as stream:
                text = stream.read()
        return result, text

    def test_tables_move_by_the_spread(self):
        result, text = self.generate("pt_valid 120.0 100.0 118.0 110.0\nsbresp - - - -\n")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("library (dunedin_ime_func_FF_min) {", text)
        self.assertIn('values("80.00000,90.00000")', text)
        self.assertIn('values("82.00000,87.00000")', text)
        self.assertIn('values("5.00000,6.00000")', text)

    def test_output_without_measurement_is_refused(self):
        result, _ = self.generate("sbresp - - - -\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("pt_valid has an arc but no measured clock-to-output", result.stderr)

    def test_earliest_after_latest_is_refused(self):
        result, _ = self.generate("pt_valid 100.0 120.0 118.0 110.0\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("earliest arrival after its latest", result.stderr)


if __name__ == "__main__":
    unittest.main()
