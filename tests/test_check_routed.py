import subprocess
import sys
from pathlib import Path

CASES = Path(__file__).parent / "cases"
SCRIPT = Path(__file__).parent.parent / "scripts" / "check_routed.py"


def run(summary, drc):
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--level", "small", "--summary", str(CASES / summary),
         "--drc", str(CASES / drc), "--pending", str(CASES / "routed_pending.txt")],
        capture_output=True, text=True)


def test_clean_layout_passes():
    result = run("routed_clean.txt", "routed_no_violation.rpt")
    assert result.returncode == 0, result.stdout


def test_negative_setup_fails():
    result = run("routed_negative_setup.txt", "routed_no_violation.rpt")
    assert result.returncode == 1
    assert "setup slack -12.5" in result.stdout


def test_router_violation_fails():
    result = run("routed_clean.txt", "routed_one_violation.rpt")
    assert result.returncode == 1
    assert "1 router violations" in result.stdout


def test_unread_line_fails():
    result = run("routed_unread_line.txt", "routed_no_violation.rpt")
    assert result.returncode == 1
    assert "unread line" in result.stdout


def test_missing_report_fails():
    result = run("routed_clean.txt", "routed_absent.rpt")
    assert result.returncode == 1


def test_clock_out_lag_within_allowance_passes():
    result = run("routed_clock_out_lag.txt", "routed_no_violation.rpt")
    assert result.returncode == 0, result.stdout
    assert "clock_out_lag_ps_SS 18.5" in result.stdout


def test_clock_out_lag_beyond_allowance_fails():
    result = run("routed_clock_out_late.txt", "routed_no_violation.rpt")
    assert result.returncode == 1
    assert "core_clk_out lags the registers by 64.7 ps at SS, beyond the allowance of 60.0 ps" in result.stdout
