#!/usr/bin/env python3
"""Runs scripts/flow_gate.py on small reports made here."""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
GATE = ROOT / "scripts" / "flow_gate.py"


def run(report_text, pending_text, *extra):
    with tempfile.TemporaryDirectory() as folder:
        report = pathlib.Path(folder) / "stage.rpt"
        pending = pathlib.Path(folder) / "pending"
        report.write_text(report_text)
        pending.write_text(pending_text)
        result = subprocess.run([sys.executable, str(GATE), str(report), "--stage", "place",
                                 "--pending", str(pending), *extra],
                                capture_output=True, text=True)
        return result.returncode, result.stdout


def test_clean_report_passes():
    code, out = run("setup_wns_ps 3.5\noverflow_M2 0\n", "")
    assert code == 0, out


def test_negative_slack_fails_without_row():
    code, out = run("setup_wns_ps -16.0\n", "")
    assert code == 1 and "flow_setup_place" in out, out


def test_negative_slack_passes_with_row():
    code, out = run("setup_wns_ps -16.0\n", "flow_setup_place  16 ps short into the banks\n")
    assert code == 0, out


def test_stale_row_fails():
    code, out = run("setup_wns_ps 2.0\n", "flow_setup_place  no longer true\n")
    assert code == 1 and "remove it" in out, out


def test_another_stage_row_is_not_stale():
    code, out = run("setup_wns_ps 2.0\n", "flow_setup_fast_place  the grade's placement\n")
    assert code == 0, out


def test_corner_keys_are_held():
    code, out = run("setup_wns_ss_ps 3.0\nhold_wns_ff_ps -2.0\n", "")
    assert code == 1 and "flow_hold_place" in out, out


def test_before_figures_are_not_held():
    code, out = run("before_hold_wns_ss_ps -40.0\nhold_wns_ss_ps 1.0\n", "")
    assert code == 0, out


def test_skipped_bar_is_not_held():
    code, out = run("hold_wns_ss_ps -40.0\n", "", "--skip", "hold")
    assert code == 0, out


def test_router_shorts_fail():
    code, out = run("router_violations 0\nshorts 3\n", "")
    assert code == 1 and "flow_drc_place" in out, out


def test_overflow_fails():
    code, out = run("setup_wns_ps 2.0\noverflow_M4 12\n", "")
    assert code == 1 and "overflow" in out, out


def test_unparsed_line_fails():
    code, out = run("setup_wns_ps\n", "")
    assert code == 1 and "unparsed" in out, out


def test_text_in_a_held_figure_fails():
    code, out = run("setup_wns_ss_ps none\n", "")
    assert code == 1 and "not a number" in out, out


def test_missing_figure_fails():
    code, out = run("overflow_M2 0\n", "", "--require", "setup_wns_ps")
    assert code == 1 and "missing" in out, out


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
