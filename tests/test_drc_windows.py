#!/usr/bin/env python3
"""Runs scripts/drc_windows.py --targets-from-def and --targets-from-eco on small DEFs and a LEF made here."""

import pathlib
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "drc_windows.py"

LEF = """MACRO testram
  CLASS BLOCK ;
  SIZE 8.000 BY 20.000 ;
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 5.000 0.024 5.024 ;
    END
  END rd_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.048 2.000 7.952 2.096 ;
    END
  END VDD
END testram
"""

# A 40 um die, a 4 x 4 grid of 10 um windows, core from 1 um, one macro with
# its pins on the west edge. Core straps stand 0.42 um from the core's edge
# on a 2.7 um step, and the macro grid has its own strap at 20.54 um.
HEADER = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 site 1000 1000 N DO 100 BY 1 STEP 54 0 ;
"""

COMPONENTS = """COMPONENTS 2 ;
    - u_ram testram + FIXED ( 20000 10000 ) {orientation} ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
END COMPONENTS
"""

STRAPS = """SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 17620 1000 ) ( 17620 39000 )
      NEW M5 120 + SHAPE STRIPE ( 28420 1000 ) ( 28420 9500 )
      NEW M5 120 + SHAPE STRIPE ( 28420 30500 ) ( 28420 39000 )
      NEW M5 120 + SHAPE STRIPE ( 20540 10100 ) ( 20540 29900 )
      NEW M5 0 + SHAPE STRIPE ( 17620 20000 ) VIA45_1_2_58_58 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
"""


def run(folder, orientation="N", extra=(), straps=STRAPS, die=("40", "40"), windows="16"):
    folder = pathlib.Path(folder)
    (folder / "lef").mkdir(exist_ok=True)
    (folder / "lef" / "testram.lef").write_text(LEF)
    path = folder / "top.def"
    path.write_text(HEADER + COMPONENTS.format(orientation=orientation) + straps)
    command = [sys.executable, str(SCRIPT), "--die", *die, "--windows", windows, "--window", "10",
               "--targets-from-def", str(path), "--lef-dir", str(folder / "lef"), "--strap-offset", "0.42",
               *extra]
    return subprocess.run(command, capture_output=True, text=True)


def targets(text):
    found = set()
    for line in text.splitlines():
        match = re.match(r"\s*(\d+)\s+(\d+)\s+[\d.]+-[\d.]+\s+[\d.]+-[\d.]+\s", line)
        if match:
            found.add((int(match.group(1)), int(match.group(2))))
    return found


class TargetsFromDef(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def test_channel_and_edges(self):
        result = run(self.folder.name)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(targets(result.stdout), {(1, 1), (1, 2), (2, 0), (2, 3)})
        self.assertIn("target windows: 4, covered 0", result.stdout)
        self.assertIn("u_ram pin channel", result.stdout)

    def test_mirrored_macro_keeps_the_channel_on_its_pin_side(self):
        result = run(self.folder.name, orientation="FN")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertNotIn("pin channel", result.stdout)
        self.assertEqual(targets(result.stdout), {(2, 0), (2, 3)})

    def test_narrow_channel_misses_the_strap(self):
        result = run(self.folder.name, extra=("--pin-channel", "2"))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertNotIn("VDD 17.62", result.stdout)
        self.assertEqual(targets(result.stdout), {(2, 0), (2, 3)})

    def test_straps_at_another_offset_fail(self):
        result = run(self.folder.name, extra=("--strap-offset", "1.35"))
        self.assertEqual(result.returncode, 2)
        self.assertIn("no M5 strap at 1.35 um", result.stderr)

    def test_no_strap_near_a_macro_fails(self):
        straps = STRAPS.replace("17620 1000 ) ( 17620 39000", "4120 1000 ) ( 4120 39000")
        straps = straps.replace("28420", "36520")
        result = run(self.folder.name, straps=straps)
        self.assertEqual(result.returncode, 2)
        self.assertIn("meets a macro", result.stderr)

    def test_die_other_than_the_def_fails(self):
        result = run(self.folder.name, die=("40", "50"), windows="20")
        self.assertEqual(result.returncode, 2)
        self.assertIn("DEF's die", result.stderr)

    def test_rotated_macro_fails(self):
        result = run(self.folder.name, orientation="E")
        self.assertEqual(result.returncode, 2)
        self.assertIn("orientation E", result.stderr)

    def test_def_without_macro_lef_fails(self):
        result = run(self.folder.name)
        (pathlib.Path(self.folder.name) / "lef" / "testram.lef").unlink()
        command = [sys.executable, str(SCRIPT), "--die", "40", "40", "--windows", "16", "--window", "10",
                   "--targets-from-def", str(pathlib.Path(self.folder.name) / "top.def"),
                   "--lef-dir", str(pathlib.Path(self.folder.name) / "lef")]
        result = subprocess.run(command, capture_output=True, text=True)
        self.assertEqual(result.returncode, 2)
        self.assertIn("no placed macro", result.stderr)

    def test_no_runs_and_no_def_fails(self):
        result = subprocess.run([sys.executable, str(SCRIPT), "--die", "40", "40", "--windows", "16",
                                 "--window", "10"], capture_output=True, text=True)
        self.assertEqual(result.returncode, 2)


def make_run(folder, centres):
    """A finished sign-off drc folder whose cuts hold a few small shapes at each centre."""
    import json
    import klayout.db as db
    folder = pathlib.Path(folder)
    (folder / "drc").mkdir(parents=True)
    for index, (x, y) in enumerate(centres):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("top")
        layer = layout.layer(1, 0)
        for step in range(3):
            top.shapes(layer).insert(db.DBox(x - 0.1 + step * 0.05, y - 0.1, x + 0.1 + step * 0.05, y + 0.1))
        layout.write(str(folder / "drc" / f"window{index}.gds"))
    figures = {"drc_violations": {"value": 0}, "drc_stock_markers": {"value": 7}}
    (folder / "report.json").write_text(json.dumps({"checks": {"drc": {"status": "pass", "figures": figures}}}))


# An earlier output: (0, 0) covered and target (1, 1) covered, indented as in a record
EARLIER_MAP = """   map, north at the top: # covered, . not covered, * target covered, o target not covered
   ..o.
   .o..
   .*..
   #.o.
"""


class EarlierMap(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        base = pathlib.Path(self.folder.name)
        make_run(base / "run", [(25.0, 5.0)])
        self.earlier = base / "earlier.rst"

    def tearDown(self):
        self.folder.cleanup()

    def test_earlier_windows_count_as_covered(self):
        self.earlier.write_text("Coverage so far\n\n.. code-block:: text\n\n" + EARLIER_MAP + "\nText after.\n")
        result = run(self.folder.name, extra=("--earlier", f"OLD={self.earlier}",
                                              f"NEW={pathlib.Path(self.folder.name) / 'run'}"))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("target windows: 4, covered 2", result.stdout)
        self.assertIn("covered by at least one run: 3 of 16", result.stdout)
        self.assertRegex(result.stdout, r"OLD\s+2\s+\(earlier map\)")
        self.assertRegex(result.stdout, r"NEW\s+1\s+1\s+0\s+7\s+pass")
        self.assertRegex(result.stdout, r"\n\s+1\s+1\s+\S+\s+\S+\s+OLD\s")
        self.assertRegex(result.stdout, r"\n\s+2\s+0\s+\S+\s+\S+\s+NEW\s")

    def test_map_of_another_grid_fails(self):
        self.earlier.write_text(EARLIER_MAP.replace("..o.\n", "..o..\n"))
        result = run(self.folder.name, extra=("--earlier", f"OLD={self.earlier}",
                                              f"NEW={pathlib.Path(self.folder.name) / 'run'}"))
        self.assertEqual(result.returncode, 2)
        self.assertIn("not a 4 x 4 grid", result.stderr)

    def test_file_without_a_map_fails(self):
        self.earlier.write_text("no map here\n")
        result = run(self.folder.name, extra=("--earlier", f"OLD={self.earlier}",
                                              f"NEW={pathlib.Path(self.folder.name) / 'run'}"))
        self.assertEqual(result.returncode, 2)
        self.assertIn("0 maps", result.stderr)


# An ECO's start and result on the 40 um die: net n1 keeps its wiring, n2 is
# rerouted from (0, 0) up through (0, 1) and across into (1, 1), n3 is new and
# ends on a via in (3, 3), and cell u_new is added in (2, 2).
ECO_START = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 2 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 32000 2000 ) FS ;
END COMPONENTS
NETS 2 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 2000 2100 ) ( 32000 * )
      NEW M1 ( 2000 2100 ) VIA12 ;
    - n2 ( u_b Y ) ( u_a A ) + USE SIGNAL
      + ROUTED M3 ( 5000 2000 ) ( * 8000 ) ;
END NETS
END DESIGN
"""

ECO_RESULT = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 32000 2000 ) FS ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
    - u_new BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 25000 25000 ) N ;
END COMPONENTS
NETS 3 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M1 ( 2000 2100 ) VIA12
      NEW M2 ( 2000 2100 ) ( 32000 * ) ;
    - n2 ( u_b Y ) ( u_a A ) + USE SIGNAL
      + ROUTED M3 ( 5000 2000 ) ( * 15000 )
      NEW M4 ( 5000 15000 ) ( 12000 * )
      NEW M4 ( 12000 15000 ) RECT ( -20 -10 20 10 ) ;
    - n3 ( u_new Y ) + USE SIGNAL
      + ROUTED M2 ( 35000 35000 ) VIA23 ;
END NETS
END DESIGN
"""


def run_eco(folder, start=ECO_START, result=ECO_RESULT, die=("40", "40"), windows="16"):
    folder = pathlib.Path(folder)
    (folder / "start.def").write_text(start)
    (folder / "eco.def").write_text(result)
    command = [sys.executable, str(SCRIPT), "--die", *die, "--windows", windows, "--window", "10",
               "--targets-from-eco", str(folder / "start.def"), str(folder / "eco.def")]
    return subprocess.run(command, capture_output=True, text=True)


class TargetsFromEco(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def test_rerouted_and_new_nets_and_new_cells(self):
        result = run_eco(self.folder.name)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(targets(result.stdout), {(0, 0), (0, 1), (1, 1), (2, 2), (3, 3)})
        self.assertIn("ECO: 2 nets with new wiring, 1 cells new or changed, 0 removed", result.stdout)
        self.assertNotIn("n1", result.stdout)
        self.assertRegex(result.stdout, r"\n\s+2\s+2\s.*1 cells \(u_new \(BUFx2_ASAP7_75t_R\)\)")

    def test_moved_cell_and_removed_cell(self):
        moved = ECO_RESULT.replace("( 32000 2000 ) FS", "( 32000 12000 ) FS")
        moved = moved.replace("    - u_a INVx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;\n", "")
        result = run_eco(self.folder.name, result=moved)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn((3, 1), targets(result.stdout))
        self.assertIn("2 cells new or changed, 1 removed", result.stdout)

    def test_no_change_fails(self):
        result = run_eco(self.folder.name, result=ECO_START)
        self.assertEqual(result.returncode, 2)
        self.assertIn("no net or cell that differs", result.stderr)

    def test_unparsed_wiring_fails(self):
        result = run_eco(self.folder.name, result=ECO_RESULT.replace("( 35000 35000 )", "( 35000 35000 7 9 1 )"))
        self.assertEqual(result.returncode, 2)
        self.assertIn("unparsed wiring", result.stderr)

    def test_other_die_fails(self):
        result = run_eco(self.folder.name, result=ECO_RESULT.replace("( 40000 40000 )", "( 40000 50000 )"))
        self.assertEqual(result.returncode, 2)
        self.assertIn("die differ", result.stderr)

    def test_both_target_modes_fail(self):
        folder = pathlib.Path(self.folder.name)
        run_eco(folder)
        command = [sys.executable, str(SCRIPT), "--die", "40", "40", "--windows", "16", "--window", "10",
                   "--targets-from-eco", str(folder / "start.def"), str(folder / "eco.def"),
                   "--targets-from-def", str(folder / "start.def"), "--lef-dir", str(folder)]
        result = subprocess.run(command, capture_output=True, text=True)
        self.assertEqual(result.returncode, 2)
        self.assertIn("not both", result.stderr)


if __name__ == "__main__":
    unittest.main()
