#!/usr/bin/env python3
"""Standard-cell power of the idle run over that of the workload run, on the gate netlists."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

PARTITIONS = ("rxv_slice", "rxv_hub")
RUNS = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("workload_start_ns", "workload_end_ns")}
MACRO_CELLS = ("fakeram_*", "fakeregfile_*", "core_pll")
MODEL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MARGIN_NS = 1000.0
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class CheckError(Exception):
    pass


def log(text):
    print(text, flush=True)


def run(command, log_file, timeout, env=None, cwd=None):
    started = time.time()
    with open(log_file, "w") as out:
        out.write(" ".join(shlex.quote(word) for word in command) + "\n\n")
        out.flush()
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {timeout} s: {log_file}")
    if result.returncode != 0:
        raise CheckError(f"exit code {result.returncode}: {log_file}")
    return time.time() - started


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing input {path}")
    return path


# Simulation sources

def cell_models(platform):
    folder = platform / "verilog" / "stdcell"
    files = []
    for group in MODEL_GROUPS:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise CheckError(f"expected one {group} model in {folder}, found {len(found)}")
        files.append(found[0])
    files.append(need(folder / "empty.v"))
    return files


def flavour_wrappers(models, sim_dir):
    """LVT and SLVT cells, each holding the RVT model of the same function."""
    wrappers = []
    for file in models:
        text = file.read_text()
        for match in re.finditer(r"(?ms)^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", text):
            base, body = match.group(1), match.group(3)
            ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"(?m)^\s*(input|output|inout)\s+(?:reg\s+)?([^;]+);", body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            if set(ports) - set(directions):
                raise CheckError(f"{file}: no direction for a port of {base}")
            for flavor in ("L", "SL"):
                wrappers.append(f"module {base}_ASAP7_75t_{flavor} ({', '.join(ports)});")
                wrappers += [f"  {directions[port]} {port};" for port in ports]
                connections = ", ".join(f".{port}({port})" for port in ports)
                wrappers += [f"  {base}_ASAP7_75t_R core ({connections});", "endmodule", ""]
    path = sim_dir / "cell_wrappers.v"
    path.write_text("\n".join(wrappers))
    return path


# Bench runs

def bench_result(log_file):
    text = log_file.read_text(errors="replace")
    figures = {}
    for match in re.finditer(r"(?m)^FIGURE\s+(\S+)\s+(-?[\d.]+)\s*$", text):
        figures[match.group(1)] = float(match.group(2))
    failed = re.search(r"(?m)^(BENCH FAIL.*|%Error.*)$", text)
    passed = re.search(r"(?m)^BENCH PASS\s*$", text)
    return figures, (failed.group(1) if failed else None), bool(passed)


def trim_dump(dumped, window, start_ns, end_ns):
    """Copy the part of a dump between two times, with every value restated at the start."""
    text_unit = None
    values = {}
    with open(dumped, errors="replace") as source, open(window, "w") as target:
        for line in source:
            target.write(line)
            match = re.match(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)", line)
            if match:
                text_unit = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3,
                                                   "fs": 1e-6}[match.group(2)]
            if line.startswith("$enddefinitions"):
                break
        if text_unit is None:
            raise CheckError(f"{dumped}: no $timescale")
        start_tick = round(start_ns / text_unit)
        end_tick = round(end_ns / text_unit)
        first_tick = None
        inside = False
        for line in source:
            if line.startswith("#"):
                tick = int(line[1:])
                if first_tick is None:
                    first_tick = tick
                if tick >= end_tick:
                    break
                if not inside and tick >= start_tick:
                    if first_tick > start_tick:
                        raise CheckError(f"{dumped}: starts after {start_ns} ns")
                    target.write(f"#{start_tick}\n$dumpvars\n")
                    target.writelines(values.values())
                    target.write("$end\n")
                    inside = True
                if inside:
                    target.write(line)
            elif line.startswith("$dumpoff"):
                raise CheckError(f"{dumped}: dump ends before {end_ns} ns")
            elif line[0] in "01xzXZ":
                if inside:
                    target.write(line)
                else:
                    values[line[1:].strip()] = line
            elif line[0] in "brBR":
                if inside:
                    target.write(line)
                else:
                    values[line.split()[1]] = line
            elif not line.startswith("$") and line.strip():
                raise CheckError(f"{dumped}: unparsed line {line.strip()[:80]}")
        else:
            raise CheckError(f"{dumped}: ends before {end_ns} ns")
        if not inside:
            raise CheckError(f"{dumped}: nothing between {start_ns} and {end_ns} ns")
        target.write(f"#{end_tick}\n")


# Power reports

def parse_power(report, judge_coverage):
    text = report.read_text(errors="replace")
    if "end of report" not in text:
        raise CheckError(f"{report}: incomplete")
    annotation = {}
    block = re.search(r"(?ms)^activity\n(.*?)^Group\s", text)
    if not block:
        raise CheckError(f"{report}: no activity annotation section")
    for line in block.group(1).strip().splitlines():
        words = line.split()
        if len(words) != 2 or not words[1].isdigit():
            raise CheckError(f"{report}: unparsed annotation line: {line}")
        annotation[words[0]] = int(words[1])
    pins = sum(annotation.values())
    coverage = 100.0 * annotation.get("vcd", 0) / pins if pins else 0.0

    groups = {}
    tables = re.findall(r"(?ms)^Group\s+Internal.*?^Total\s+[^\n]*$", text)
    if len(tables) < 1:
        raise CheckError(f"{report}: no power table")
    for line in tables[0].splitlines():
        words = line.split()
        if words and words[0] in POWER_GROUPS:
            if len(words) < 5:
                raise CheckError(f"{report}: unparsed power row: {line}")
            groups[words[0]] = float(words[4])
    missing = [group for group in POWER_GROUPS if group not in groups]
    if missing:
        raise CheckError(f"{report}: no power rows {missing}")

    match = re.search(r"(?m)^macro_instances\s+(\d+)$", text)
    if not match:
        raise CheckError(f"{report}: no macro count")
    macro_count = int(match.group(1))
    rows = re.findall(r"(?m)^\s*([-+.\deE]+)\s+([-+.\deE]+)\s+([-+.\deE]+)\s+([-+.\deE]+)\s+(\S+)\s*$",
                      text[match.end():])
    if len(rows) != macro_count:
        raise CheckError(f"{report}: {len(rows)} macro rows for {macro_count} macros")
    macro_power = sum(float(row[3]) for row in rows)
    # Every macro must sit in the Macro group, so that the rest is standard cells alone.
    if abs(macro_power - groups["Macro"]) > 1e-3 * max(macro_power, groups["Macro"], 1e-12):
        raise CheckError(f"{report}: macros give {macro_power:.6e} W, the Macro group {groups['Macro']:.6e} W")
    cells = groups["Total"] - macro_power - groups["Pad"]
    return {"coverage": coverage, "annotation": annotation, "groups": groups, "macro_count": macro_count,
            "macro_w": macro_power, "cells_w": cells, "total_w": groups["Total"]}


def partition_instances(top_netlist):
    text = top_netlist.read_text()
    found = {}
    for partition in PARTITIONS:
        found[partition] = re.findall(rf"(?m)^\s*{partition}\s+(\\\S+|\w+)\s*\(", text)
        if not found[partition]:
            raise CheckError(f"{top_netlist}: no instance of {partition}")
    return found


def spef_for(level, corner, build, given):
    if level in given:
        return need(given[level])
    signoff = build / "signoff" / level / "parasitics"
    files = sorted(signoff.glob("*.spef")) if signoff.is_dir() else []
    # Sign-off's extraction of an older layout would not match the netlist.
    netlist = build / level / "layout" / "final.v"
    if netlist.is_file():
        files = [file for file in files if file.stat().st_mtime >= netlist.stat().st_mtime]
    if files:
        names = {"TT": ("tt", "typ"), "SS": ("ss", "slow")}[corner]
        chosen = [file for file in files if any(name in file.name.lower() for name in names)]
        if len(files) == 1:
            return files[0]
        if len(chosen) == 1:
            return chosen[0]
        raise CheckError(f"{signoff}: no single SPEF for {corner} among {[file.name for file in files]}")
    return need(build / level / "layout" / "final.spef")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--work", default="build/power_check/final", type=Path)
    parser.add_argument("--design", default="designs/rxv_top.json", type=Path)
    parser.add_argument("--sdc", default="constraints/rxv_top_func.sdc", type=Path)
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="netlist of a level; default build/LEVEL/layout/final.v")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE",
                        help="parasitics of a level; default signoff's, else build/LEVEL/layout/final.spef")
    parser.add_argument("--stage", default="final", help="which netlists were given, for the verdict")
    parser.add_argument("--simulator",
                        help="command that runs the bench: FILE_LIST BENCH DUT SEED PLUSARGS follow")
    parser.add_argument("--sta", help="command that runs a timing script")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start")
    parser.add_argument("--corners", nargs="+", default=["TT", "SS"])
    parser.add_argument("--judge", default="TT")
    parser.add_argument("--limit", type=float, default=15.0, help="idle over full load, percent")
    parser.add_argument("--coverage", type=float, default=95.0, help="pins with dumped activity, percent")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each step")
    parser.add_argument("--report", action="append", default=[], metavar="RUN:CORNER=FILE",
                        help="judge kept power reports instead of simulating")
    options = parser.parse_args()

    if options.report:
        results = {}
        for entry in options.report:
            key, _, file = entry.partition("=")
            name, _, corner = key.partition(":")
            if name not in RUNS or not corner or not file:
                raise CheckError(f"--report {entry}: expected RUN:CORNER=FILE with RUN idle or workload")
            results[(name, corner)] = parse_power(need(file), options.coverage)
        missing = [f"{name}:{corner}" for corner in options.corners for name in RUNS if (name, corner) not in results]
        if missing:
            raise CheckError(f"no report for {' '.join(missing)}")
        options.stage = "kept reports"
        log("Idle power over full-load power, standard cells, from kept reports")
        for entry in options.report:
            log(f"  {entry}")
        return judge(results, options)

    if not options.simulator or not options.sta:
        raise CheckError("--simulator and --sta are needed to simulate")
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
    design = json.loads(need(options.design).read_text())
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    work = options.work
    sim_dir = work / "sim"
    sim_dir.mkdir(parents=True, exist_ok=True)

    # Inputs
    given_netlists = dict(entry.split("=", 1) for entry in options.netlist)
    given_spefs = dict(entry.split("=", 1) for entry in options.spef)
    netlists = {level: need(given_netlists.get(level, options.build / level / "layout" / "final.v"))
                for level in ("rxv_top",) + PARTITIONS}
    spefs = {corner: {level: spef_for(level, corner, options.build, given_spefs)
                      for level in ("rxv_top",) + PARTITIONS} for corner in options.corners}

    log(f"Idle power over full-load power, standard cells (netlists: {options.stage})")
    for level, file in netlists.items():
        log(f"  netlist {level}: {file}")
    for corner in options.corners:
        for level, file in spefs[corner].items():
            log(f"  parasitics {corner} {level}: {file}")

    # The layouts may be rewritten while the check runs, so the simulation and the power
    # sessions read copies taken at the start.
    inputs = work / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    for level, file in list(netlists.items()):
        netlists[level] = inputs / f"{level}.v"
        shutil.copyfile(file, netlists[level])
    copies = {}
    for corner in options.corners:
        for level, file in spefs[corner].items():
            if file not in copies:
                copies[file] = inputs / f"{level}_{len(copies)}.spef"
                shutil.copyfile(file, copies[file])
            spefs[corner][level] = copies[file]
    instances = partition_instances(netlists["rxv_top"])
    bench_files = [need(file) for file in bench["files"]]
    package = [need(file) for file in design["files"] if file.endswith("_pkg.sv")]
    macro_models = [need(file) for file in sorted(Path("views/models").glob("*.v"))]
    pll_model = need("views/core_pll/core_pll.v")
    window_module = need(Path(__file__).resolve().parent.parent / "tb" / "power" / "rxv_power_window.sv")
    models = cell_models(platform)
    macro_libs = [need(platform / "lib" / "NLDM" / f"{name}.lib")
                  for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")]

    log(f"  partition instances: {' '.join(sum(instances.values(), []))}")

    # Simulation sources
    # The RTL run gives each window; the netlist run then dumps that window and must pass.
    wrappers = flavour_wrappers(models, sim_dir)
    library = [f"-v {file}" for file in models + [wrappers]]
    rtl = [file if file != "rtl/core_pll.sv" else str(pll_model) for file in design["files"]]
    for file in rtl:
        need(file)
    common = [str(file) for file in macro_models] + [str(window_module)] + [str(file) for file in bench_files]
    (sim_dir / "rtl.f").write_text("\n".join(rtl + common + library) + "\n")
    (sim_dir / "netlist.f").write_text("\n".join([str(file) for file in package] + [str(pll_model)]
                                               + [str(file) for file in netlists.values()] + common + library) + "\n")

    dumps = {}
    for name, (start_figure, end_figure) in RUNS.items():
        plusargs = [f"+test={name}", f"+period_ns={period_ns}"]
        base = shlex.split(options.simulator)

        rtl_log = sim_dir / f"{name}_rtl.log"
        run(base + [str(sim_dir / "rtl.f"), bench["top"], design["top"], str(options.seed)] + plusargs,
            rtl_log, options.timeout)
        figures, failure, passed = bench_result(rtl_log)
        if failure or not passed:
            raise CheckError(f"run {name} did not pass on the RTL: {failure or 'no BENCH PASS'} ({rtl_log})")
        if start_figure not in figures or end_figure not in figures:
            raise CheckError(f"run {name} printed no {start_figure} and {end_figure} ({rtl_log})")
        start, end = figures[start_figure], figures[end_figure]
        if end <= start:
            raise CheckError(f"run {name}: empty window {start} to {end} ns")

        # The netlist run dumps the RTL's window with a margin on each side, since a random start
        # can move it by a few cycles. The dump is then cut to the window the netlist run printed,
        # and the cut fails if the dump does not reach it.
        for attempt in (1, 2):
            dumped = sim_dir / f"{name}_run.vcd"
            dumped.unlink(missing_ok=True)
            run_log = sim_dir / f"{name}_netlist_{attempt}.log"
            seconds = run(base + [str(sim_dir / "netlist.f"), bench["top"], design["top"], str(options.seed)]
                          + plusargs + [f"+power_from_ns={max(0.0, start - MARGIN_NS)}",
                                        f"+power_to_ns={end + MARGIN_NS}", f"+power_dump={dumped}"],
                          run_log, options.timeout)
            figures, failure, passed = bench_result(run_log)
            if failure or not passed:
                raise CheckError(f"run {name} did not pass on the netlists: {failure or 'no BENCH PASS'} ({run_log})")
            if "POWER dump from" not in run_log.read_text(errors="replace") or not dumped.is_file():
                raise CheckError(f"run {name}: no dump ({run_log})")
            if start_figure not in figures or end_figure not in figures:
                raise CheckError(f"run {name} printed no {start_figure} and {end_figure} ({run_log})")
            inside = start - MARGIN_NS <= figures[start_figure] and figures[end_figure] <= end + MARGIN_NS
            if attempt == 1 and not inside:
                log(f"  run {name}: the netlist's window left the dump, run again over it")
            start, end = figures[start_figure], figures[end_figure]
            if inside:
                break
        vcd = sim_dir / f"{name}.vcd"
        trim_dump(dumped, vcd, start, end)
        dumped.unlink()
        dumps[name] = (vcd, start, end)
        log(f"  run {name}: BENCH PASS on the netlists in {seconds:.0f} s, window {start:.0f} to {end:.0f} ns, "
            f"dump {vcd} ({vcd.stat().st_size / 1e6:.0f} MB)")

    # Power at each corner
    results = {}
    script = need(Path(__file__).resolve().parent / "idle_power.tcl")
    for corner in options.corners:
        for name, (vcd, start, end) in dumps.items():
            spef_pairs = [("-", spefs[corner]["rxv_top"])]
            for partition, paths in instances.items():
                spef_pairs += [(path, spefs[corner][partition]) for path in paths]
            pll_lib = need(f"views/core_pll/core_pll_{corner.lower()}.lib")
            report = work / f"power_{name}_{corner}.rpt"
            report.unlink(missing_ok=True)
            env = dict(os.environ, POWER_CORNER=corner, PLATFORM_DIR=str(platform), POWER_REPORT=str(report),
                       POWER_MACRO_LIBS=" ".join(str(f) for f in macro_libs + [pll_lib]),
                       POWER_NETLISTS=" ".join(str(f) for f in netlists.values()),
                       POWER_TOP="rxv_top", POWER_SDC=str(need(options.sdc)),
                       POWER_SPEF=" ".join(f"{path} {file}" for path, file in spef_pairs),
                       POWER_SCOPE=f"{bench['top']}/dut", POWER_VCD=str(vcd),
                       POWER_MACRO_CELLS=" ".join(MACRO_CELLS))
            session_log = work / f"power_{name}_{corner}.log"
            seconds = run(shlex.split(options.sta) + [str(script)], session_log, options.timeout, env=env)
            strays = len(re.findall(r"(?m)^\[WARNING STA-1647\]", session_log.read_text(errors="replace")))
            if strays:
                raise CheckError(f"parasitics name pins that the netlists lack ({strays} warnings STA-1647 "
                                 f"or more, {session_log})")
            results[(name, corner)] = parse_power(report, options.coverage)
            log(f"  power {name} {corner}: {seconds:.0f} s, {report}")

    for name, (vcd, start, end) in dumps.items():
        log(f"window {name}: {start:.0f} to {end:.0f} ns of +test={name}, seed {options.seed}")
    return judge(results, options)

def judge(results, options):
    log("")
    log(f"{'corner':<7} {'idle mW':>10} {'full mW':>10} {'ratio %':>9} {'limit %':>8}   "
        f"{'macros idle mW':>14} {'macros full mW':>14}   pins with activity (idle, full)")
    passed = True
    for corner in options.corners:
        idle, full = results[("idle", corner)], results[("workload", corner)]
        ratio = 100.0 * idle["cells_w"] / full["cells_w"] if full["cells_w"] > 0 else float("inf")
        judged = corner == options.judge
        verdict = ""
        if judged:
            verdict = "pass" if ratio <= options.limit else "FAIL"
            passed &= ratio <= options.limit
        log(f"{corner:<7} {idle['cells_w'] * 1e3:>10.3f} {full['cells_w'] * 1e3:>10.3f} {ratio:>9.2f} "
            f"{(f'{options.limit:.0f}' if judged else '-'):>8}   {idle['macro_w'] * 1e3:>14.3f} "
            f"{full['macro_w'] * 1e3:>14.3f}   {idle['coverage']:.1f}%, {full['coverage']:.1f}%  {verdict}")
        for name in RUNS:
            result = results[(name, corner)]
            if result["coverage"] < options.coverage:
                log(f"FAIL activity of run {name} at {corner} covers {result['coverage']:.1f}% of pins, "
                    f"below {options.coverage:.0f}% ({result['annotation']})")
                passed = False
    if options.judge not in options.corners:
        log(f"FAIL no power at the judged corner {options.judge}")
        passed = False
    note = "" if options.stage == "final" else f" ({options.stage})"
    log("")
    log(("PASS" if passed else "FAIL") + f" idle power at most {options.limit:.0f}% of full load at {options.judge}{note}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL idle power: {type(error).__name__}: {error}", flush=True)
        sys.exit(2)
