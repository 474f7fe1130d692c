# Directed tests of the scan shift and reset checks' own logic, without a simulator

import random
import re
import sys
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

import gate_sim  # noqa: E402
import reset_sim  # noqa: E402
import scan_shift  # noqa: E402


def shifted(sent, latency, extra_inversion=False):
    invert = (latency % 2) ^ extra_inversion
    return ["x"] * latency + [str(int(bit) ^ invert) for bit in sent[:len(sent) - latency]]


@pytest.fixture
def sent():
    generator = random.Random(7)
    return "".join(str(bit) for bit in scan_shift.stream(3, 200, generator))


# Latency

@pytest.mark.parametrize("latency", [0, 1, 6, 7, 100])
def test_latency_found(sent, latency):
    assert scan_shift.measure(sent, shifted(sent, latency)) == latency


def test_extra_inversion_matches_no_latency(sent):
    assert scan_shift.measure(sent, shifted(sent, 7, extra_inversion=True)) is None


def test_unknown_sample_after_the_chain_matches_no_latency(sent):
    seen = shifted(sent, 7)
    seen[150] = "x"
    assert scan_shift.measure(sent, seen) is None


# Chain report

def test_report_read():
    chains = scan_shift.read_report(CASES / "scan_small_chains.tsv")
    assert [len(chains[0]), len(chains[1])] == [5, 4]
    assert chains[1][0] == ("ring_reg_0", "ring_clk")


def test_report_unparsed_line():
    with pytest.raises(gate_sim.CheckError, match="unparsed line"):
        scan_shift.read_report(CASES / "scan_unparsed_chains.tsv")


def test_report_positions_out_of_order(tmp_path):
    lines = (CASES / "scan_small_chains.tsv").read_text().splitlines()
    lines[2], lines[3] = lines[3], lines[2]
    report = tmp_path / "chains.tsv"
    report.write_text("\n".join(lines) + "\n")
    with pytest.raises(gate_sim.CheckError, match="out of order"):
        scan_shift.read_report(report)


def test_report_missing(tmp_path):
    with pytest.raises(gate_sim.CheckError, match="missing chain report"):
        scan_shift.read_report(tmp_path / "none.tsv")


def test_flop_off_the_chains():
    module = gate_sim.read_modules(CASES / "scan_small.v")["scan_small"]
    chains = scan_shift.read_report(CASES / "scan_small_chains.tsv")
    chains[1] = chains[1][:-1]
    with pytest.raises(gate_sim.CheckError, match="1 scan flops are on no chain"):
        scan_shift.check_members("scan_small", module, chains, 2)


# Top port map from the RTL

def test_top_port_map():
    constants = scan_shift.package_constants(ROOT / "rtl" / "rxv_pkg.sv")
    mapping = scan_shift.partition_map(ROOT / "rtl" / "rxv_top.sv", constants, {"rxv_hub": {}, "rxv_slice": {}})
    own = constants["OWN_SCAN_CHAINS"]
    assert mapping[own] == ("u_hub", "rxv_hub", 0)
    last = constants["TOP_SCAN_CHAINS"] - 1
    assert mapping[last] == ("u_slice3", "rxv_slice", constants["SLICE_SCAN_CHAINS"] - 1)
    assert sorted(mapping) == list(range(own, last + 1))


# Clock gates

def test_closed_gate_traced():
    module = gate_sim.read_modules(CASES / "scan_gate_closed.v")["scan_small"]
    assert gate_sim.clock_gates(module) == {"core_gate": ("clk", "1'b0")}


# Reset settings

def test_every_output_listed():
    module = gate_sim.read_modules(CASES / "reset_small.v")["reset_small"]
    settings = tomllib.loads((CASES / "reset_small.toml").read_text())["reset_small"]
    reset_sim.check_cover(module, settings)
    settings["control"] = ["in_ready"]
    with pytest.raises(gate_sim.CheckError, match="out_valid"):
        reset_sim.check_cover(module, settings)


@pytest.mark.parametrize("level", ["rxv_slice", "rxv_hub", "rxv_top"])
def test_settings_name_every_rtl_output(level):
    text = (ROOT / "rtl" / f"{level}.sv").read_text()
    outputs = set(re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]+\])?\s*(\w+)", text, re.MULTILINE))
    settings = tomllib.loads((ROOT / "tb" / "reset" / "levels.toml").read_text())[level]
    listed = settings["control"] + list(settings["data"]) + list(settings.get("unchecked", {}))
    assert outputs == {item.split("[")[0] for item in listed}
