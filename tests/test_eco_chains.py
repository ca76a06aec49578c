#!/usr/bin/env python3
"""Runs scripts/eco_chains.py on small chain lists made here."""

import json
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_chains.py"

CHAINS = {
    "design": "dsplane",
    "inverting": True,
    "chains": [
        {"index": 0, "clock": "clk", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]", "length": 3,
         "flops": ["u_a.q\\[0\\]$_DFF_P_", "u_a.q\\[1\\]$_DFF_P_", "u_b.state$_DFF_P_"]},
        {"index": 1, "clock": "reg_clk", "scan_in": "scan_in[1]", "scan_out": "scan_out[1]", "length": 1,
         "flops": ["u_reg.request$_DFF_P_"]},
    ],
}


def run(command, record_text=None, chains=CHAINS):
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        (folder / "chains.json").write_text(json.dumps(chains))
        out = folder / "out"
        arguments = [sys.executable, str(SCRIPT), command, "--chains", str(folder / "chains.json"),
                     "-o", str(out)]
        if record_text is not None:
            (folder / "record.txt").write_text(record_text)
            arguments += ["--record", str(folder / "record.txt")]
        result = subprocess.run(arguments, capture_output=True, text=True)
        text = out.read_text() if out.exists() else ""
        return result.returncode, result.stdout + result.stderr, text


def test_flops_on_clk_only():
    code, log, text = run("flops")
    assert code == 0, log
    assert text.splitlines() == ["0 u_a.q[0]$_DFF_P_", "0 u_a.q[1]$_DFF_P_", "0 u_b.state$_DFF_P_"], text


def test_insert_before_flop():
    code, log, text = run("insert", "insert u_reg_port.new$_DFF_P_ before u_a.q[1]$_DFF_P_\n")
    assert code == 0, log
    chain = json.loads(text)["chains"][0]
    assert chain["flops"][1] == "u_reg_port.new$_DFF_P_", chain
    assert chain["flops"][2] == "u_a.q\\[1\\]$_DFF_P_", chain
    assert chain["length"] == 4, chain


def test_unknown_flop_fails():
    code, log, _ = run("insert", "insert u_new$_DFF_P_ before u_c.q$_DFF_P_\n")
    assert code != 0 and "in 0 chains" in log, log


def test_flop_already_chained_fails():
    code, log, _ = run("insert", "insert u_b.state$_DFF_P_ before u_a.q[0]$_DFF_P_\n")
    assert code != 0 and "in a chain already" in log, log


def test_unparsed_line_fails():
    code, log, _ = run("insert", "append u_new$_DFF_P_ after u_a.q[0]$_DFF_P_\n")
    assert code != 0 and "not an insertion" in log, log


def test_empty_record_fails():
    code, log, _ = run("insert", "\n")
    assert code != 0 and "no insertion" in log, log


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
