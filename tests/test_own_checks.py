#!/usr/bin/env python3
"""Scan shift, reset and clock checks against hand-written good and bad inputs."""

import json
import shutil
import subprocess
import sys
import tempfile
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"
WORK = Path(tempfile.mkdtemp(prefix="test_own_checks_"))


def make(target, **variables):
    words = ["make", "--no-print-directory", target, "OWN_THREADS=1"]
    words += [f"{name}={value}" for name, value in variables.items()]
    result = subprocess.run(words, cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def run(script, *words):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, words)],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def scan_shift(netlist, chains, name):
    return make("own-scan-shift", SCAN_NETLIST=netlist, SCAN_CHAINS=chains, SCAN_DIR=WORK / name)


def clock_check(*reports, windows=(), budgets=("30",)):
    words = [f"--report={report}" for report in reports] + [f"--macro-offset={window}" for window in windows]
    words += [f"--skew-budget={budget}" for budget in budgets]
    return run("check_clocks.py", *words, "--clocks", "clk", "reg_clk", "--port-budget", "30")


def test_scan_shift_good():
    code, output = scan_shift(CASES / "scan_good.v", CASES / "scan_chains_good.json", "scan_good")
    assert code == 0, output
    assert "scan shift: 16 chains, 33 flops, 70 cycles, pass" in output, output
    assert "    3      clk       3        3      yes  ok" in output, output


def test_scan_trace_through_clock_inverter():
    # Repair may put a clock inverter cell on a scan link; it counts as one inversion.
    sys.path.insert(0, str(SCRIPTS))
    import scan_shift
    cells = {"f0": "SDFHx1_ASAP7_75t_R", "f1": "SDFHx1_ASAP7_75t_R", "i0": "CKINVDCx20_ASAP7_75t_L",
             "x0": "NAND2x1_ASAP7_75t_R"}
    pins = {"f0": {"SI": "scan_in[0]", "QN": "n0"}, "i0": {"A": "n0", "Y": "n1"},
            "f1": {"SI": "n1", "QN": "scan_out[0]"}, "x0": {"A": "n0", "B": "n0", "Y": "n2"}}
    drivers = {"n0": ("f0", "QN"), "n1": ("i0", "Y"), "scan_out[0]": ("f1", "QN"), "n2": ("x0", "Y")}
    flops, inversions, links = scan_shift.trace_chain(0, cells, pins, drivers)
    assert flops == ["f0", "f1"] and inversions == 3 and links == 1, (flops, inversions, links)
    pins["f1"]["SI"] = "n2"
    try:
        scan_shift.trace_chain(0, cells, pins, drivers)
    except ValueError as error:
        assert "driven by x0 (NAND2x1_ASAP7_75t_R)" in str(error), error
    else:
        raise AssertionError("a chain through a NAND gate was traced")


def test_scan_shift_broken_link_fails():
    code, output = scan_shift(CASES / "scan_broken_link.v", CASES / "scan_chains_good.json", "scan_broken")
    assert code != 0, output
    assert "FAIL chain 7: first mismatch at cycle 2" in output, output
    assert "FAIL chain 7: net 1'b0 has no driver" in output, output


def test_scan_shift_open_link_fails():
    text = (CASES / "scan_good.v").read_text()
    netlist = WORK / "scan_open_link.v"
    netlist.write_text(text.replace(".SI(link12)", ".SI()"))
    code, output = scan_shift(netlist, CASES / "scan_chains_good.json", "scan_open")
    assert code != 0, output
    assert "FAIL chain 12: unknown output 'x' at cycle 2" in output, output


def test_scan_shift_wrong_length_fails():
    code, output = scan_shift(CASES / "scan_good.v", CASES / "scan_chains_wrong_length.json", "scan_length")
    assert code != 0, output
    assert "FAIL chain 4: length 3 but 2 flops listed" in output, output
    assert "FAIL chain 4: first mismatch" in output, output


def test_scan_shift_missing_chain_fails():
    data = json.loads((CASES / "scan_chains_good.json").read_text())
    data["chains"] = data["chains"][:-1]
    chains = WORK / "scan_chains_missing.json"
    chains.write_text(json.dumps(data))
    code, output = scan_shift(CASES / "scan_good.v", chains, "scan_missing")
    assert code != 0, output
    assert "expected 0 to 15" in output, output
    assert "scan flop chain15_first is in no chain" in output, output


def test_scan_shift_unfinished_log_fails():
    log = WORK / "unfinished.log"
    log.write_text("SHIFT 0 0000000000000000 xxxxxxxxxxxxxxxx\nSHIFT 1 1111111111111111 xxxxxxxxxxxxxxxx\n")
    code, output = run("scan_shift.py", "check", "--chains", CASES / "scan_chains_good.json",
                       "--netlist", CASES / "scan_good.v", "--log", log)
    assert code == 2, output
    assert "the shift did not reach its end" in output, output


def test_scan_shift_without_netlist_fails():
    code, output = scan_shift(WORK / "missing.v", CASES / "scan_chains_good.json", "scan_no_netlist")
    assert code != 0, output
    assert "cell models:" in output, output


def test_reset_good():
    code, output = make("own-reset-check", RESET_FILES=CASES / "reset_good.sv", RESET_DIR=WORK / "reset_good")
    assert code == 0, output
    assert "RESET CHECK PASS" in output, output


def test_reset_unreset_output_fails():
    code, output = make("own-reset-check", RESET_FILES=CASES / "reset_unreset_output.sv",
                        RESET_DIR=WORK / "reset_unreset")
    assert code != 0, output
    assert "pk_out_valid is x" in output, output
    assert "RESET CHECK FAIL" in output, output


def test_clock_good():
    code, output = clock_check(f"ss={CASES / 'clock_good.rpt'}")
    assert code == 0, output
    assert "pass" in output.splitlines()[-1], output


def test_clock_over_budget_fails():
    code, output = clock_check(f"ss={CASES / 'clock_over_budget.rpt'}")
    assert code == 1, output
    assert "FAIL clk ss: setup skew 42.0 ps over 30 ps" in output, output
    assert "FAIL reg_clk ss: port register u_ack$_DFF_P_/CLK -35.0 ps from the mean" in output, output


def test_clock_corner_budgets():
    # The derived budget is given for each corner; a corner's own budget stands
    # before the general one.
    good = CASES / "clock_good.rpt"
    code, output = clock_check(f"ss={good}", budgets=["ss=52.5", "ff=35"])
    assert code == 2, output
    assert "a skew budget for ff, which no report has" in output, output
    code, output = clock_check(f"ss={good}", budgets=["ss=52.5"])
    assert code == 0, output
    assert "skew budget ss 52.5 ps" in output.splitlines()[-1], output
    # A budget 5 ps under the measured setup skew (24.5 ps) fails, at that corner only.
    code, output = clock_check(f"ss={good}", budgets=["ss=19.5", "20"])
    assert code == 1, output
    assert "FAIL clk ss: setup skew 24.5 ps over 19.5 ps" in output, output
    assert "FAIL clk ss: hold skew 21.0 ps over 19.5 ps" in output, output
    code, output = clock_check(f"ss={good}", budgets=["ff=19.5", "52.5"])
    assert code == 2, output
    code, output = clock_check(f"ss={good}", budgets=["ff=10"])
    assert code == 2, output
    assert "no skew budget for corner ss" in output, output
    for bad in (["ss=fast"], ["ss=30", "ss=40"]):
        code, output = clock_check(f"ss={good}", budgets=bad)
        assert code == 2, (bad, output)


def test_clock_macro_offset():
    report = f"ss={CASES / 'clock_macro_early.rpt'}"
    code, output = clock_check(report, windows=["clk:ss=-55:-25"])
    assert code == 0, output
    assert "pass" in output.splitlines()[-1], output

    code, output = clock_check(report, windows=["clk:ss=-30:-10"])
    assert code == 1, output
    assert "FAIL clk ss: macro clock offset -40.0 ps outside the planned -30 to -10 ps" in output, output

    # An early macro clock that no window plans counts as skew.
    code, output = clock_check(report)
    assert code == 1, output
    assert "FAIL clk ss: macro clock offset -40.0 ps is unplanned and over 30 ps" in output, output

    code, output = clock_check(f"ss={CASES / 'clock_good.rpt'}", windows=["clk:ss=-55:-25"])
    assert code == 2, output
    assert "no macro offset of clk, which has a planned window" in output, output

    code, output = clock_check(report, windows=["clk:ff=-40:-10"])
    assert code == 2, output
    assert "no report for the planned macro offset of clk at ff" in output, output


def test_clock_unreadable_reports_fail():
    lines = (CASES / "clock_good.rpt").read_text().splitlines()
    missing = WORK / "clock_missing.rpt"
    missing.write_text("\n".join(line for line in lines if not line.startswith("port_offset_reg_clk")) + "\n")
    code, output = clock_check(f"ss={missing}")
    assert code == 2, output
    assert "no 'port_offset' figure of reg_clk" in output, output

    unparsed = WORK / "clock_unparsed.rpt"
    unparsed.write_text("\n".join(lines + ["skew_setup_clk_ps n/a"]) + "\n")
    code, output = clock_check(f"ss={unparsed}")
    assert code == 2, output
    assert "unparsed line 'skew_setup_clk_ps n/a'" in output, output

    code, output = clock_check(f"ff={CASES / 'clock_good.rpt'}")
    assert code == 2, output
    assert "does not start with 'corner ff'" in output, output

    code, output = clock_check(f"ss={WORK / 'absent.rpt'}")
    assert code == 2, output


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    shutil.rmtree(WORK, ignore_errors=True)
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
