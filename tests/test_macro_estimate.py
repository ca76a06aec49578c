#!/usr/bin/env python3
"""Runs scripts/macro_estimate.py on small views and reports written here."""

import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "macro_estimate.py"

# Typical, SS and FF means of the reference flop's tables, in ps
KIT = {
    "TT": {"delay": 100.0, "transition": 80.0, "setup": 10.0, "hold": 20.0},
    "SS": {"delay": 150.0, "transition": 130.0, "setup": 16.0, "hold": 30.0},
    "FF": {"delay": 70.0, "transition": 56.0, "setup": 7.0, "hold": 15.0},
}


def table(kind, value):
    return f"""        {kind} (t) {{
          index_1 ("1, 2");
          values ( \\
            "{value}, {value}" \\
          );
        }}
"""


def kit_library(corner, suffix, scale):
    figures = {name: value * scale for name, value in KIT[corner].items()}
    return f"""library (seq) {{
  cell (DFFHQNx1_ASAP7_75t_{suffix}) {{
    pin (QN) {{
      timing () {{
        related_pin : "CLK";
        timing_type : rising_edge;
{table("cell_rise", figures["delay"])}{table("cell_fall", figures["delay"])}{table("rise_transition", figures["transition"])}{table("fall_transition", figures["transition"])}      }}
    }}
    pin (D) {{
      timing () {{
        related_pin : "CLK";
        timing_type : hold_rising;
{table("rise_constraint", -3)}{table("fall_constraint", figures["hold"])}      }}
      timing () {{
        related_pin : "CLK";
        timing_type : setup_rising;
{table("rise_constraint", figures["setup"])}{table("fall_constraint", -1)}      }}
    }}
  }}
}}
"""


MACRO = """library(ram) {
    pin(clk) {
    }
    bus(rd_out) {
        timing() {
            related_pin : "clk" ;
            timing_type : rising_edge;
            cell_rise(delay_template) {
                index_1 ("0.009, 0.227");
                values ( \\
                  "0.200, 0.200", \\
                  "0.200, 0.200" \\
                )
            }
            rise_transition(slew_template) {
                index_1 ("0.005, 0.500");
                values ("0.010, 0.100")
            }
        }
    }
    pin(we_in){
        timing() {
            related_pin : clk;
            timing_type : setup_rising ;
            rise_constraint(constraint_template) {
                values ( \\
                  "0.050, 0.050" \\
                )
            }
        }
        timing() {
            related_pin : clk;
            timing_type : hold_rising ;
            fall_constraint(constraint_template) {
                values ("0.040, 0.040")
            }
        }
        internal_power(){
            rise_power(energy_template) {
                values ("0.013, 0.013")
            }
        }
    }
}
"""


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                          capture_output=True, text=True)


def expect(result, status, what):
    if result.returncode != status:
        raise SystemExit(f"{what}: exit {result.returncode}, expected {status}\n{result.stdout}{result.stderr}")


def test_views(folder):
    kit = folder / "kit"
    kit.mkdir()
    # The SRAM flavour slows 10% more than RVT at SS, and speeds 10% less at FF.
    for flavour, suffix, extra in (("RVT", "R", {"SS": 1.0, "FF": 1.0}), ("SRAM", "SRAM", {"SS": 1.1, "FF": 1.1})):
        for corner in ("TT", "SS", "FF"):
            scale = 1.0 if corner == "TT" else extra[corner]
            (kit / f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib").write_text(
                kit_library(corner, suffix, scale))
    macro = folder / "ram.lib"
    macro.write_text(MACRO)

    result = run("views", "--kit-dir", kit, "--corner", "ss", "--out", folder / "ss", macro)
    expect(result, 0, "SS views")
    scaled = (folder / "ss" / "ram.lib").read_text()
    # SS: every ratio from the slower SRAM flavour
    for value in ("0.3300", "0.0179", "0.0880", "0.0660"):
        if value not in scaled:
            raise SystemExit(f"SS view lacks {value}:\n{scaled}")
    if '"0.013, 0.013"' not in scaled or 'index_1 ("0.009, 0.227")' not in scaled:
        raise SystemExit("SS view changed a power table or an index")

    result = run("views", "--kit-dir", kit, "--corner", "ff", "--out", folder / "ff", macro)
    expect(result, 0, "FF views")
    scaled = (folder / "ff" / "ram.lib").read_text()
    # FF: the faster RVT clock to output, the longer SRAM setup and hold
    for value in ("0.1400", "0.0385", "0.0330"):
        if value not in scaled:
            raise SystemExit(f"FF view lacks {value}:\n{scaled}")

    # A copy read beside the kit's view takes a library name of its own.
    result = run("views", "--kit-dir", kit, "--corner", "ss", "--library-suffix", "_ss_estimate",
                 "--out", folder / "renamed", macro)
    expect(result, 0, "SS views with a library suffix")
    renamed = (folder / "renamed" / "ram.lib").read_text()
    if "library(ram_ss_estimate)" not in renamed.replace(" ", "") or "0.3300" not in renamed:
        raise SystemExit(f"renamed SS view lacks its library name or its tables:\n{renamed[:400]}")
    nameless = folder / "nameless.lib"
    nameless.write_text(re.sub(r"library\s*\(\s*ram\s*\)", "group(ram)", MACRO))
    expect(run("views", "--kit-dir", kit, "--corner", "ss", "--library-suffix", "_x",
               "--out", folder / "nameless", nameless), 2, "a library suffix on a view with no library name")

    bad = folder / "bad.lib"
    bad.write_text(MACRO.replace("timing_type : setup_rising", "timing_type : recovery_rising"))
    expect(run("views", "--kit-dir", kit, "--corner", "ss", "--out", folder / "bad", bad), 2,
           "a constraint of an unknown timing type")

    (kit / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib").write_text(
        re.sub(r'"20\.0, 20\.0"', '"1.0, 1.0"', kit_library("TT", "R", 1.0)))
    expect(run("views", "--kit-dir", kit, "--corner", "ss", "--out", folder / "small", macro), 2,
           "a typical hold too small for a ratio")


def reports(folder, slacks):
    paths = []
    for corner, check in (("ss", "setup"), ("ff", "hold")):
        for view in ("typical", "estimate"):
            path = folder / f"{corner}_{view}.txt"
            lines = []
            for derate in ("macro10", "macro5"):
                for group in ("to_macro", "from_macro"):
                    slack = slacks.get((corner, view, derate, group), 12.0)
                    lines.append(f"{corner} {view} {derate} {group} {check} {slack:.1f} u_ram/addr_in[1]")
            path.write_text("\n".join(lines) + "\n")
            paths.append(path)
    return [argument for path in paths for argument in ("--report", path)]


def test_check(folder):
    expect(run("check", *reports(folder, {})), 0, "every slack positive")
    expect(run("check", *reports(folder, {("ss", "typical", "macro10", "to_macro"): -3.0})), 0,
           "a negative slack on the typical view, which is not judged")
    expect(run("check", *reports(folder, {("ss", "estimate", "macro5", "to_macro"): -0.1})), 1,
           "a negative slack on the estimate")
    expect(run("check", *reports(folder, {("ff", "estimate", "macro5", "from_macro"): -2.0})), 1,
           "a negative hold slack on the estimate")

    arguments = reports(folder, {})
    lines = (folder / "ff_estimate.txt").read_text().splitlines()
    (folder / "ff_estimate.txt").write_text("\n".join(lines[:-1]) + "\n")
    expect(run("check", *arguments), 1, "a missing figure")

    (folder / "ff_estimate.txt").write_text("\n".join(lines[:-1] + ["ff estimate macro5 from_macro hold n/a x"]) + "\n")
    expect(run("check", *arguments), 2, "an unparsed line")

    expect(run("check", *arguments[:-2], "--report", folder / "none.txt"), 2, "a missing report")


def main():
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        test_views(folder)
        test_check(folder)
    print("macro estimate tests pass")


if __name__ == "__main__":
    main()
