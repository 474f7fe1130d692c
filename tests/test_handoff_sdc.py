# The hand-off SDC writer: resolved budgets, the cross-check with the sign-off run, and the
# lines that it refuses

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "handoff_sdc.py"

SDC = """# small level, functional mode
create_clock -name core_clk -period 952 [get_ports clk]
source [file join [file dirname [info script]] rxv_common.sdc]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 470 [get_ports a]
"""
PIN = "u_q.count[6]$_DFF_P_/CLK"
RECORD = f"level small\ncorner SS\nsdc {{sdc}}\nbudget core_clk pin {PIN} 222.413\nend\n"
EFFECTIVE = ("set_input_delay 0.470000 -clock [get_clocks {core_clk}] -max -add_delay "
             "-reference_pin [get_pins {%s}] [get_ports {a}]\n")


def write(tmp_path, sdc=SDC, signed=PIN, record=RECORD):
    (tmp_path / "small_func.sdc").write_text(sdc)
    (tmp_path / "record.txt").write_text(record.format(sdc=tmp_path / "small_func.sdc"))
    (tmp_path / "effective.sdc").write_text(EFFECTIVE % signed)
    return subprocess.run([sys.executable, SCRIPT, "--level", "small", "--mode", "func", "--corner", "SS",
                           "--commit", "0123abc", "--sdc", tmp_path / "small_func.sdc",
                           "--record", tmp_path / "record.txt", "--effective", tmp_path / "effective.sdc",
                           "--layout", "final.odb sha256 00", "--out", tmp_path / "out" / "small_func_SS.sdc"],
                          capture_output=True, text=True, cwd=ROOT)


def test_budget_resolved_to_the_pin(tmp_path):
    result = write(tmp_path)
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "out" / "small_func_SS.sdc").read_text()
    assert f"set core [list -clock core_clk -reference_pin [get_pins {{{PIN}}}]]" in text
    commands = [line for line in text.splitlines() if not line.startswith("#")]
    assert not [line for line in commands if "at_mean_arrival" in line or "/opt/signoff" in line]
    assert "# Commit 0123abc" in text
    assert "set_input_delay {*}$core -max 470 [get_ports a]" in text


def test_pin_other_than_signoff_fails(tmp_path):
    result = write(tmp_path, signed="u_q.count[5]$_DFF_P_/CLK")
    assert result.returncode == 1
    assert "the sign-off run used u_q.count[5]$_DFF_P_/CLK" in result.stderr
    assert not (tmp_path / "out" / "small_func_SS.sdc").exists()


def test_file_from_elsewhere_fails(tmp_path):
    result = write(tmp_path, sdc=SDC + "source /home/someone/extra.tcl\n")
    assert result.returncode == 1
    assert "sources a file outside the level's folder" in result.stderr


def test_unfinished_record_fails(tmp_path):
    result = write(tmp_path, record=RECORD.replace("end\n", ""))
    assert result.returncode == 1
    assert "did not end" in result.stderr
