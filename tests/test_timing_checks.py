# Verdicts of the flat timing and partition budget checks on kept summaries

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"


def flat_verdict(tmp_path, summary_name, status="0"):
    run = tmp_path / "func_SS"
    run.mkdir()
    (run / "status").write_text(status + "\n")
    summary = CASES / summary_name
    if summary.exists():
        (run / "summary.txt").write_text(summary.read_text())
    return subprocess.run([sys.executable, SCRIPTS / "flat_timing.py", "--run", "func_SS", run],
                          capture_output=True, text=True, cwd=ROOT)


def budget_verdict(budget, summary_name="timing_summary_small.txt"):
    return subprocess.run([sys.executable, SCRIPTS / "budgets.py", "--summary", CASES / summary_name,
                           "--budgets", "u_slice0", budget,
                           "--unbudgeted", "scan_*", "test_mode", "rst_n", "ring_rst_n"],
                          capture_output=True, text=True, cwd=ROOT)


# Flat timing

def test_flat_passes_positive_slack(tmp_path):
    result = flat_verdict(tmp_path, "timing_summary_small.txt")
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "PASS"
    assert "Inputs: placed, parasitics: rxv_slice:estimate" in result.stdout


@pytest.mark.parametrize("summary, fault", [
    ("timing_summary_negative.txt", "FAIL  func_SS: setup WNS -12.5 ps, TNS -40.2 ps, 4 endpoints"),
    ("timing_summary_unparsed.txt", "unparsed line: hold_wns_ps 10.5 ps"),
    ("timing_summary_cut.txt", "no 'end' line"),
    ("timing_summary_empty_macro.txt", "6 instances of fakeram_256x128 have no timing model"),
    ("timing_summary_absent.txt", "missing"),
])
def test_flat_fails_bad_summary(tmp_path, summary, fault):
    result = flat_verdict(tmp_path, summary)
    assert result.returncode == 1
    assert fault in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL"


@pytest.mark.parametrize("status, fault", [("124", "timed out"), ("1", "exit code 1")])
def test_flat_fails_broken_session(tmp_path, status, fault):
    result = flat_verdict(tmp_path, "timing_summary_small.txt", status)
    assert result.returncode == 1
    assert fault in result.stdout


def test_flat_fails_missing_input(tmp_path):
    run = tmp_path / "func_SS"
    run.mkdir()
    (run / "status").write_text("2\n")
    (run / "missing").write_text("build/rxv_hub/layout/final.spef\n")
    result = subprocess.run([sys.executable, SCRIPTS / "flat_timing.py", "--run", "func_SS", run],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1
    assert "FAIL  func_SS: missing input build/rxv_hub/layout/final.spef" in result.stdout


# Partition budgets

def test_budgets_pass_within_budget():
    result = budget_verdict(ROOT / "signoff" / "rxv_slice.toml")
    assert result.returncode == 0, result.stdout
    assert "u_slice0 (" in result.stdout and "5 pins judged" in result.stdout


def test_budgets_fail_tight_budget():
    result = budget_verdict(CASES / "timing_slice_budget.toml")
    assert result.returncode == 1
    assert ("FAIL  u_slice0/res_dma_ready (input): the top takes 450.1 ps on core_clk, "
            "the budget in " + str(CASES / "timing_slice_budget.toml") + " is 100.0 ps") in result.stdout
    assert "u_slice0/ring_in[3]" not in result.stdout.split("FAIL  ", 1)[1]


def test_budgets_fail_without_port_section():
    result = budget_verdict(CASES / "timing_no_ports.toml")
    assert result.returncode == 1
    assert "no [[timing.port]] section" in result.stdout


def test_budgets_fail_unparsed_summary():
    result = budget_verdict(ROOT / "signoff" / "rxv_slice.toml", "timing_summary_unparsed.txt")
    assert result.returncode == 1
    assert "unparsed line" in result.stdout
