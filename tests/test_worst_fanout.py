#!/usr/bin/env python3
"""Runs scripts/worst_fanout.py on small DEF files written here."""

import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "worst_fanout.py"

HEADER = """VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) ( u1 VDD ) ( u2 VDD ) ( u3 VDD ) ( u4 VDD ) ( u5 VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) ;
END SPECIALNETS
"""

NETS = [
    "    - wide ( drv Y ) ( u1 A ) ( u2 A )\n      ( u3 A ) ( PIN out_wide ) + USE SIGNAL\n"
    "      + ROUTED M2 ( 100 200 ) ( 900 * )\n      NEW M1 ( 100 200 ) VIA12 ;\n",
    "    - narrow ( PIN in_a ) ( u4 B ) + USE SIGNAL ;\n",
    "    - clk ( PIN clk ) ( buf A ) ( buf2 A ) + USE CLOCK ;\n",
    "    - clk_leaf ( buf Y ) ( u1 CLK ) ( u2 CLK ) ( u3 CLK ) ( u5 CLK ) ( u6 CLK ) ( u7 CLK ) + USE CLOCK\n"
    "      + ROUTED M3 ( 10 10 ) ( * 500 ) ;\n",
    "    - VSS ( u1 VSS ) ( u2 VSS ) ( u3 VSS ) ( u4 VSS ) ( u5 VSS ) ( u6 VSS ) ( u7 VSS ) ( u8 VSS ) + USE GROUND ;\n",
]


def write_def(folder, nets=NETS, declared=None, end=True):
    count = len(nets) if declared is None else declared
    text = HEADER + f"NETS {count} ;\n" + "".join(nets) + ("END NETS\n" if end else "") + "END DESIGN\n"
    path = pathlib.Path(folder) / "tiny.def"
    path.write_text(text)
    return path


def run(path, *options):
    return subprocess.run([sys.executable, str(SCRIPT), *options, str(path)], capture_output=True, text=True)


class WorstFanout(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def test_signal_and_clock_apart(self):
        result = run(write_def(self.folder.name))
        self.assertEqual(result.returncode, 0, result.stderr)
        lines = result.stdout.splitlines()
        self.assertIn("5 nets, 2 signal, 2 clock, 1 supply left out", lines[0])
        self.assertEqual(lines[1].split(), ["signal", "4", "sinks", "wide"])
        self.assertEqual(lines[2].split(), ["clock", "6", "sinks", "clk_leaf"])

    def test_top_lists_more_nets(self):
        result = run(write_def(self.folder.name), "--top", "2")
        self.assertEqual(result.returncode, 0, result.stderr)
        names = [line.split()[-1] for line in result.stdout.splitlines()[1:]]
        self.assertEqual(names, ["wide", "narrow", "clk_leaf", "clk"])

    def test_count_mismatch_fails(self):
        result = run(write_def(self.folder.name, declared=len(NETS) + 1))
        self.assertEqual(result.returncode, 2)
        self.assertIn("declares 6 nets, 5 were read", result.stderr)

    def test_missing_end_fails(self):
        result = run(write_def(self.folder.name, end=False))
        self.assertEqual(result.returncode, 2)
        self.assertIn("no END NETS", result.stderr)

    def test_unterminated_net_fails(self):
        nets = list(NETS)
        nets[1] = nets[1].replace(" ;", "")
        result = run(write_def(self.folder.name, nets=nets))
        self.assertEqual(result.returncode, 2)

    def test_unparsed_pins_fail(self):
        nets = list(NETS)
        nets[1] = "    - narrow ( PIN in_a ) u4 B + USE SIGNAL ;\n"
        result = run(write_def(self.folder.name, nets=nets))
        self.assertEqual(result.returncode, 2)
        self.assertIn("among the pins", result.stderr)

    def test_def_without_nets_fails(self):
        path = pathlib.Path(self.folder.name) / "empty.def"
        path.write_text(HEADER + "END DESIGN\n")
        result = run(path)
        self.assertEqual(result.returncode, 2)
        self.assertIn("no NETS section", result.stderr)


if __name__ == "__main__":
    unittest.main()
