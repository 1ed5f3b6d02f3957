# ==============================================================================
# test_eco.py  Routing comparison and path slack of the ECO record
# ==============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROUTE_DIFF = os.path.join(ROOT, "eco", "route_diff.py")
ECO_PATHS = os.path.join(ROOT, "eco", "eco_paths.py")

DEF = """\
VERSION 5.8 ;
DESIGN top ;
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M3 ( 100 200 ) ( * 400 )
      NEW M2 ( 100 200 ) VIA23
      NEW M2 ( 100 400 ) VIA23 ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 500 200 ) ( 700 * )
      NEW M1 ( 700 200 ) VIA12 ;
END NETS
END DESIGN
"""


class RouteDiffTests(unittest.TestCase):

    def run_diff(self, before, after):
        with tempfile.TemporaryDirectory() as folder:
            paths = []
            for name, text in (("before.def", before), ("after.def", after)):
                path = os.path.join(folder, name)
                with open(path, "w") as out:
                    out.write(text)
                paths.append(path)
            listing = os.path.join(folder, "nets.txt")
            result = subprocess.run([sys.executable, ROUTE_DIFF, *paths, "--nets", listing],
                                    capture_output=True, text=True)
            nets = None
            if os.path.exists(listing):
                with open(listing) as stream:
                    nets = stream.read().split()
        return result, nets

    def test_same_routing(self):
        result, nets = self.run_diff(DEF, DEF)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("changed nets  0", result.stdout)
        self.assertEqual(nets, [])

    def test_moved_wire(self):
        after = DEF.replace("( * 400 )", "( * 420 )").replace("( 100 400 ) VIA23", "( 100 420 ) VIA23")
        result, nets = self.run_diff(DEF, after)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("changed nets  1", result.stdout)
        self.assertIn("layer M3", result.stdout)
        self.assertIn("layer V2", result.stdout)
        self.assertNotIn("layer M2 ", result.stdout)
        self.assertEqual(nets, ["a"])

    def test_new_pin(self):
        after = DEF.replace("( u3 A )", "( u3 A ) ( u4 B )")
        result, nets = self.run_diff(DEF, after)
        self.assertIn("changed nets  1", result.stdout)
        self.assertEqual(nets, ["b"])

    def test_no_nets_section(self):
        result, _ = self.run_diff(DEF, "VERSION 5.8 ;\nEND DESIGN\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("has no NETS section", result.stderr)

    def test_cut_short(self):
        result, _ = self.run_diff(DEF, DEF.split("    - b")[0])
        self.assertNotEqual(result.returncode, 0)


class EcoPathsTests(unittest.TestCase):

    def run_paths(self, after_hold="12.00", drop=None, text=None):
        with tempfile.TemporaryDirectory() as folder:
            with open(os.path.join(folder, "nets.txt"), "w") as out:
                out.write("a\ntie\n")
            for side in ("before", "after"):
                for mode in ("func", "shift"):
                    for corner in ("SS", "TT", "FF"):
                        name = f"{side}_{mode}_{corner}.txt"
                        if name == drop:
                            continue
                        hold = after_hold if side == "after" and corner == "FF" else "14.00"
                        body = text if text and side == "after" else f"a\t150.00\t{hold}\ntie\t-\t-\n"
                        with open(os.path.join(folder, name), "w") as out:
                            out.write(f"# net\tsetup_ps\thold_ps ({mode} {corner})\n" + body)
            result = subprocess.run([sys.executable, ECO_PATHS, folder, os.path.join(folder, "nets.txt"),
                                     os.path.join(folder, "table.txt")], capture_output=True, text=True)
        return result

    def test_pass(self):
        result = self.run_paths()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("ECO PATHS PASS", result.stdout)
        self.assertIn("largest loss -2.00", result.stdout)

    def test_negative_hold(self):
        result = self.run_paths(after_hold="-0.40")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  a hold -0.40 ps (func FF)", result.stdout)

    def test_missing_run(self):
        result = self.run_paths(drop="after_shift_TT.txt")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("after_shift_TT.txt is missing", result.stderr)

    def test_unread_line(self):
        result = self.run_paths(text="a\t150.00\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("cannot read", result.stderr)

    def test_net_without_figures(self):
        result = self.run_paths(text="tie\t-\t-\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("a has no slack after the ECO", result.stdout)


if __name__ == "__main__":
    unittest.main()
