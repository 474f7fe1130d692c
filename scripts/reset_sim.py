#!/usr/bin/env python3
"""Reset simulation of a level's netlist from unknown registers: bench generation and the verdict."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

import gate_sim
from gate_sim import CheckError

ROOT = gate_sim.ROOT
BENCH = ROOT / "tb" / "reset" / "reset_tb.sv"
SETTINGS = ROOT / "tb" / "reset" / "levels.toml"
SELECTION = re.compile(r"^(\w+)(?:\[(\d+)(?::(\d+))?\])?$")

# Reset timing in cycles of the slowest reset clock: checks start once the minimum reset length
# has passed, and the pins rise at twice that.
CHECK_FROM_CYCLES = 8
RELEASE_CYCLES = 16


def fail(level, message):
    print(f"FAIL {level} reset: {message}")
    sys.exit(1)


def selection_bits(module, text):
    """Port and bits of a selection such as ring_out[46:0]."""
    match = SELECTION.match(text.replace(" ", ""))
    if not match or match.group(1) not in module.ports:
        raise CheckError(f"'{text}' is no port or slice of a port of {module.name}")
    port = match.group(1)
    width = module.width(port)
    if match.group(2) is None:
        bits = range(width)
    else:
        high = int(match.group(2))
        low = high if match.group(3) is None else int(match.group(3))
        bits = range(low, high + 1)
    if max(bits) >= width:
        raise CheckError(f"'{text}' lies outside {port} ({width} bits)")
    return port, list(bits)


def check_cover(module, settings):
    """Every output bit stands in exactly one group of the settings."""
    covered = {}
    groups = ([("control", item) for item in settings["control"]]
              + [("data", item) for item in settings["data"]]
              + [("unchecked", item) for item in settings.get("unchecked", {})])
    for kind, item in groups:
        port, bits = selection_bits(module, item)
        if module.ports[port][0] != "output":
            raise CheckError(f"{item} is listed as {kind} but is no output")
        for bit in bits:
            if (port, bit) in covered:
                raise CheckError(f"{port}[{bit}] is listed twice")
            covered[(port, bit)] = kind
    for port in module.outputs():
        for bit in range(module.width(port)):
            if (port, bit) not in covered:
                raise CheckError(f"output {port}[{bit}] is in none of control, data or unchecked")


def signal(module, text):
    port, bits = selection_bits(module, text)
    if module.ports[port][1] is None:
        return port
    if len(bits) == 1:
        return f"{port}[{bits[0]}]"
    return f"{port}[{bits[-1]}:{bits[0]}]"


def dut_wrapper(level, module, settings):
    lines = [
        "// Level under reset: clocks, reset pins and held inputs, outputs gathered for the bench",
        "",
        "module reset_dut",
        "  import reset_plan::*;",
        "(",
        "  input  logic                reset_n,",
        "  output logic                sample_clk,",
        "  output logic [CONTROLS-1:0] control,",
        "  output logic [GROUPS-1:0]   data_known,",
        "  output logic [GROUPS-1:0]   data_valid,",
        "  output logic                released",
        ");",
        "",
    ]
    for port in module.order:
        lines.append(f"  logic {gate_sim.bus_range(module, port)} {port};".replace("  logic  ", "  logic "))
    lines.append("")

    lines.append("  // Clocks")
    for clock, period in settings["clocks"].items():
        if clock not in module.inputs():
            raise CheckError(f"clock {clock} is no input of {level}")
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #({period / 2:.4f}) {clock} = ~{clock};")
    lines.append("")

    lines.append("  // Resets and held inputs")
    for reset in settings["resets"]:
        if reset not in module.inputs():
            raise CheckError(f"reset {reset} is no input of {level}")
        lines.append(f"  assign {reset} = reset_n;")
    for port in module.inputs():
        if port in settings["clocks"] or port in settings["resets"]:
            continue
        value = "'1" if port in settings.get("held_high", []) else "'0"
        lines.append(f"  assign {port} = {value};")
    for port in settings.get("held_high", []):
        if port not in module.inputs():
            raise CheckError(f"held input {port} is no input of {level}")
    lines.append("")

    connections = ",\n".join(f"    .{port} ({port})" for port in module.order)
    lines += [f"  {level} u_level (", connections, "  );", ""]

    lines.append("  // Outputs for the bench")
    sample = settings["sample_clock"]
    if sample not in module.ports:
        raise CheckError(f"sample clock {sample} is no port of {level}")
    lines.append(f"  assign sample_clk = {sample};")
    for index, item in enumerate(settings["control"]):
        lines.append(f"  assign control[{index}] = {signal(module, item)};")
    for index, (item, valid) in enumerate(settings["data"].items()):
        lines.append(f"  assign data_known[{index}] = (^{signal(module, item)}) !== 1'bx;")
        lines.append(f"  assign data_valid[{index}] = {signal(module, valid)} === 1'b1;")
    lines.append(f"  assign released = {signal(module, settings['released'])};")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def plan_package(settings):
    periods = settings["clocks"]
    for reset, clock in settings["resets"].items():
        if clock not in periods:
            raise CheckError(f"reset {reset} names clock {clock}, which has no period")
    slowest = max(periods[clock] for clock in settings["resets"].values())
    check_from = CHECK_FROM_CYCLES * slowest
    release = RELEASE_CYCLES * slowest
    limit = release + 4 * settings["idle_cycles"] * max(periods.values()) + 1000
    controls = ", ".join(f'"{item}"' for item in settings["control"])
    data = ", ".join(f'"{item}"' for item in settings["data"])
    text = ("// Sizes and times of this reset run\n\npackage reset_plan;\n"
            f"  localparam int CONTROLS = {len(settings['control'])};\n"
            f"  localparam int GROUPS = {len(settings['data'])};\n"
            f"  localparam int IDLE_CYCLES = {settings['idle_cycles']};\n"
            f"  localparam realtime CHECK_FROM_NS = {check_from:.3f};\n"
            f"  localparam realtime RELEASE_NS = {release:.3f};\n"
            f"  localparam realtime LIMIT_NS = {limit:.3f};\n"
            f"  localparam string CONTROL_NAMES [CONTROLS] = '{{{controls}}};\n"
            f"  localparam string DATA_NAMES [GROUPS] = '{{{data}}};\n"
            "endpackage\n")
    return text, check_from, release


def prepare(args):
    level = args.level
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("results.txt", "plan.json"):
        (out / stale).unlink(missing_ok=True)

    if not Path(args.settings).is_file():
        raise CheckError(f"missing settings {args.settings}")
    with open(args.settings, "rb") as handle:
        try:
            all_settings = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"{args.settings}: {error}") from None
    if level not in all_settings:
        raise CheckError(f"{args.settings} has no settings for {level}")
    settings = all_settings[level]
    for key in ("clocks", "resets", "sample_clock", "idle_cycles", "released", "control", "data"):
        if key not in settings:
            raise CheckError(f"{args.settings}: {level} has no {key}")

    netlists = [args.netlist] + args.partition
    for path in netlists:
        if not Path(path).is_file():
            raise CheckError(f"missing netlist {path}")
    modules = gate_sim.read_modules(args.netlist)
    if level not in modules:
        raise CheckError(f"{args.netlist} has no module {level}")
    module = modules[level]
    check_cover(module, settings)

    package, check_from, release = plan_package(settings)
    (out / "reset_plan.sv").write_text(package)
    (out / "reset_dut.sv").write_text(dut_wrapper(level, module, settings))
    files = [out / "reset_plan.sv", BENCH, out / "reset_dut.sv"]
    files += gate_sim.design_files(netlists, out / "cell_shims.v")
    gate_sim.write_file_list(out / "files.f", files)

    plan = {"level": level, "netlists": netlists, "settings": str(args.settings),
            "control": settings["control"], "data": settings["data"],
            "unchecked": settings.get("unchecked", {}), "idle_cycles": settings["idle_cycles"],
            "sample_clock": settings["sample_clock"], "released": settings["released"],
            "check_from_ns": check_from, "release_ns": release}
    (out / "plan.json").write_text(json.dumps(plan, indent=1))
    print(f"{level}: resets low until {release:.1f} ns, checks from {check_from:.1f} ns, "
          f"then {settings['idle_cycles']} cycles of {settings['sample_clock']}")


def compare(args):
    out = Path(args.out)
    plan_path = out / "plan.json"
    if not plan_path.is_file():
        fail(args.level, f"no plan in {out}; the bench was not prepared")
    plan = json.loads(plan_path.read_text())
    level = plan["level"]
    if args.status == 124:
        fail(level, f"time-out after {args.timeout} s (log {args.log})")
    if args.status != 0:
        fail(level, f"the simulator exited with status {args.status} (log {args.log})")

    results_path = out / "results.txt"
    if not results_path.is_file():
        fail(level, f"the bench wrote no results ({results_path})")
    lines = results_path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        stopped = [line for line in lines if line.startswith("sample clock stopped")]
        fail(level, stopped[0] if stopped else f"results end early in {results_path}")

    problems = []
    unknown_counts = {}
    idle_unknown = {}
    samples = None
    released = None
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "unknown":
            problems.append(f"{words[1]} is {words[2]} at {words[4]} ns")
        elif words[0] == "unknown_data":
            problems.append(f"{words[1]} is unknown while its valid is high, first at {words[3]} ns")
        elif words[0] == "unknown_count":
            unknown_counts[words[1]] = int(words[2])
        elif words[0] == "unknown_data_count":
            idle_unknown[words[1]] = int(words[3])
        elif words[0] == "samples":
            samples = int(words[1])
        elif words[0] == "released":
            released = words[1]
        else:
            fail(level, f"unparsed result line '{line}'")
    if samples is None or released is None:
        fail(level, f"results in {results_path} lack the sample count or the released value")
    if samples < plan["idle_cycles"]:
        problems.append(f"only {samples} samples of {plan['sample_clock']}")
    if released != "1":
        problems.append(f"{plan['released']} is {released} at the end, so the reset never finished")

    report = out / "reset.rpt"
    with open(report, "w") as handle:
        handle.write(f"level {level}\nnetlists {' '.join(plan['netlists'])}\nsettings {plan['settings']}\n")
        handle.write(f"resets low until {plan['release_ns']:.1f} ns, checked from {plan['check_from_ns']:.1f} ns "
                     f"to {plan['idle_cycles']} {plan['sample_clock']} cycles after release, {samples} samples\n\n")
        handle.write("output\tkind\tunknown samples\n")
        for item in plan["control"]:
            handle.write(f"{item}\tcontrol\t{unknown_counts.get(item, '?')}\n")
        for item, valid in plan["data"].items():
            handle.write(f"{item}\tdata, checked while {valid} is high\t"
                         f"0 ({idle_unknown.get(item, '?')} while {valid} was low, allowed)\n")
        for item, reason in plan["unchecked"].items():
            handle.write(f"{item}\tnot checked: {reason}\t-\n")
        handle.write(f"\n{plan['released']} at the end: {released}\n")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(level, f"{len(problems)} problems after reset (report {report})")
    print(f"PASS {level} reset: {len(plan['control'])} control outputs known from "
          f"{plan['check_from_ns']:.0f} ns through {plan['idle_cycles']} idle cycles, "
          f"{plan['released']} high at the end; data outputs may be unknown while their valid is low "
          f"(report {report})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    make = commands.add_parser("prepare", help="write the bench inputs of one level")
    make.add_argument("--level", required=True)
    make.add_argument("--netlist", required=True)
    make.add_argument("--partition", action="append", default=[], metavar="NETLIST",
                      help="netlist of a partition that the level instantiates")
    make.add_argument("--settings", default=str(SETTINGS.relative_to(Path.cwd()) if SETTINGS.is_relative_to(Path.cwd()) else SETTINGS))
    make.add_argument("--out", required=True)

    judge = commands.add_parser("compare", help="judge the results of a run")
    judge.add_argument("--level", default="level")
    judge.add_argument("--out", required=True)
    judge.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    judge.add_argument("--timeout", default="?")
    judge.add_argument("--log", default="?")

    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
        else:
            compare(args)
    except CheckError as error:
        fail(args.level, str(error))
    except Exception as error:
        fail(args.level, f"internal error {type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
