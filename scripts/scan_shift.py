#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist: bench generation and the verdict."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

import gate_sim
from gate_sim import CheckError

ROOT = gate_sim.ROOT
BENCH = ROOT / "tb" / "scan" / "scan_shift_tb.sv"
REPORT_COLUMNS = ["chain", "position", "instance", "clock"]
SCAN_PORTS = ("scan_in", "scan_out", "test_mode", "scan_en")

# Chain counts in the package: own chains, then all chains at the level's ports
LEVEL_CHAINS = {
    "rxv_slice": ("SLICE_SCAN_CHAINS", "SLICE_SCAN_CHAINS"),
    "rxv_hub": ("HUB_SCAN_CHAINS", "HUB_SCAN_CHAINS"),
    "rxv_top": ("OWN_SCAN_CHAINS", "TOP_SCAN_CHAINS"),
}

# Clock roots that are not input ports of the level, and the partitions' core clock at the top.
# In test mode the PLL passes ref_clk straight through and every root gate is open.
TEST_MODE_CLOCKS = {
    "rxv_top": {"u_pll/clk_out": "ref_clk", "core_clk_out": "ref_clk", "clk": "ref_clk"},
}

# Test enables that open a clock gate for shift
OPENERS = ("test_mode", "scan_en", "1'b1")

# Pattern
WALK_CYCLES = 16
MATCH_WINDOW = 64
EXTRA_CYCLES = 128


def fail(level, message):
    print(f"FAIL {level} scan shift: {message}")
    sys.exit(1)


# Package constants

def package_constants(path, values=None):
    text = gate_sim.strip_comments(gate_sim.read_text(path))
    values = dict(values or {})
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        try:
            values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
        except Exception:
            raise CheckError(f"{path}: cannot evaluate {name} = {expression}") from None
    return values


# Chain report

def read_report(path):
    """Chains as {index: [(instance, clock), ...]} in shift order from scan_in."""
    if not Path(path).is_file():
        raise CheckError(f"missing chain report {path}")
    lines = gate_sim.read_text(path).splitlines()
    if not lines or lines[0].split("\t") != REPORT_COLUMNS:
        raise CheckError(f"{path}: header is not {' '.join(REPORT_COLUMNS)}")
    chains = {}
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2] or not fields[3]:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
        if fields[2] in seen:
            raise CheckError(f"{path}:{number}: {fields[2]} is on two chains")
        seen.add(fields[2])
        members.append((fields[2], fields[3]))
    if not chains:
        raise CheckError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chain indices {sorted(chains)} are not 0 to {len(chains) - 1}")
    return chains


def plain_name(name):
    """The report escapes brackets as the layout database does; the netlist does not."""
    return re.sub(r"\\(.)", r"\1", name)


def check_members(label, module, chains, own_count):
    """Every scan flop of the module sits on exactly one chain, and only scan flops do.
    Spare flops (spare_*) stay off the chains."""
    if len(chains) != own_count:
        raise CheckError(f"{label}: report has {len(chains)} chains, the package gives {own_count}")
    flops = set()
    for master, instances in module.masters.items():
        if master.startswith("SDF"):
            flops.update(name for name in instances if not name.startswith("spare_"))
    listed = {plain_name(instance) for members in chains.values() for instance, clock in members}
    unlisted = sorted(flops - listed)
    unknown = sorted(listed - flops)
    if unlisted:
        raise CheckError(f"{label}: {len(unlisted)} scan flops are on no chain, first {unlisted[0]}")
    if unknown:
        raise CheckError(f"{label}: {len(unknown)} chain members are no scan flop of the netlist, "
                         f"first {unknown[0]}")


def check_scan_ports(label, module, total):
    for port in SCAN_PORTS:
        if port not in module.ports:
            raise CheckError(f"{label}: no port {port}")
    for port in ("scan_in", "scan_out"):
        if module.width(port) != total:
            raise CheckError(f"{label}: {port} has {module.width(port)} bits, the package gives {total}")


# Partition chains at the top, from the RTL port map

def partition_map(rtl_path, constants, partitions):
    """{top scan_in bit: (instance, partition, chain)} from the instance connections."""
    text = gate_sim.strip_comments(gate_sim.read_text(rtl_path))
    constants = package_constants(rtl_path, constants)
    mapping = {}
    pattern = re.compile(r"^\s*(\w+)\s+(u_\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    for master, instance, body in pattern.findall(text):
        if master not in partitions:
            continue
        slices = {}
        for port in ("scan_in", "scan_out"):
            found = re.search(rf"\.{port}\s*\(\s*{port}\s*\[(.+?)\+:(.+?)\]\s*\)", body)
            if not found:
                raise CheckError(f"{rtl_path}: {instance} has no {port} slice")
            try:
                slices[port] = tuple(int(eval(part, {"__builtins__": {}}, dict(constants)))
                                     for part in found.groups())
            except Exception:
                raise CheckError(f"{rtl_path}: cannot evaluate the {port} slice of {instance}") from None
        if slices["scan_in"] != slices["scan_out"]:
            raise CheckError(f"{rtl_path}: {instance} takes scan_in and scan_out at different bits")
        lsb, width = slices["scan_in"]
        for chain in range(width):
            if lsb + chain in mapping:
                raise CheckError(f"{rtl_path}: scan bit {lsb + chain} goes to two partitions")
            mapping[lsb + chain] = (instance, master, chain)
    return mapping


# Bench files

def dut_wrapper(level, module, clocks):
    lines = [
        "// Level under shift: every chain clock on one tester clock, other inputs held",
        "",
        "module scan_dut (",
        "  input  logic shift_clk,",
        "  input  logic test_mode,",
        "  input  logic scan_en,",
        f"  input  logic [{module.width('scan_in') - 1}:0] scan_in,",
        f"  output logic [{module.width('scan_out') - 1}:0] scan_out",
        ");",
        "",
        f"  {level} u_level (",
    ]
    connections = []
    for port in module.order:
        direction = module.ports[port][0]
        if port in SCAN_PORTS:
            value = port
        elif port in clocks:
            value = "shift_clk"
        elif direction == "input":
            value = "'1" if port.endswith("_n") else "'0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    return "\n".join(lines)


def stream(chain, length, generator):
    walk_one = [1 if t == chain % WALK_CYCLES else 0 for t in range(WALK_CYCLES)]
    walk_zero = [1 - bit for bit in walk_one]
    rest = [generator.randint(0, 1) for _ in range(length - 2 * WALK_CYCLES)]
    return walk_one + walk_zero + rest


def prepare(args):
    level = args.level
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("samples.txt", "plan.json"):
        (out / stale).unlink(missing_ok=True)

    constants = package_constants(args.package)
    if args.own_chains is not None:
        own_count, total = args.own_chains, args.own_chains
    elif level in LEVEL_CHAINS:
        own_name, total_name = LEVEL_CHAINS[level]
        own_count, total = constants[own_name], constants[total_name]
    else:
        raise CheckError(f"no chain count for level {level}")

    # Netlists and reports
    for path in [args.netlist] + [entry.split("=", 1)[1].split(",")[0] for entry in args.partition]:
        if not Path(path).is_file():
            raise CheckError(f"missing netlist {path}")
    modules = gate_sim.read_modules(args.netlist)
    if level not in modules:
        raise CheckError(f"{args.netlist} has no module {level}")
    top = modules[level]
    check_scan_ports(level, top, total)
    chains = read_report(args.chains)
    check_members(level, top, chains, own_count)

    netlists = [args.netlist]
    # Spare clock gates (spare_*) have their clock and enables tied low and gate nothing
    gates = [(level, gate, clock, opener) for gate, (clock, opener) in gate_sim.clock_gates(top).items()
             if not gate.startswith("spare_")]
    partition_chains = {}
    for entry in args.partition:
        name, _, paths = entry.partition("=")
        netlist, report = paths.split(",")
        part_modules = gate_sim.read_modules(netlist)
        if name not in part_modules:
            raise CheckError(f"{netlist} has no module {name}")
        part_own = constants[LEVEL_CHAINS[name][0]]
        check_scan_ports(name, part_modules[name], part_own)
        partition_chains[name] = read_report(report)
        gates += [(name, gate, clock, opener)
                  for gate, (clock, opener) in gate_sim.clock_gates(part_modules[name]).items()
                  if not gate.startswith("spare_")]
        check_members(name, part_modules[name], partition_chains[name], part_own)
        netlists.append(netlist)

    # Expected length of every chain at the level's ports
    plan_chains = []
    mapping = partition_map(args.port_map, constants, partition_chains) if args.partition else {}
    for bit in range(total):
        if bit in chains:
            if bit in mapping:
                raise CheckError(f"scan bit {bit} is both an own chain and a partition chain")
            members = chains[bit]
            owner, owner_chain = level, bit
        elif bit in mapping:
            instance, partition, owner_chain = mapping[bit]
            members = partition_chains[partition][owner_chain]
            owner = f"{instance} ({partition})"
        else:
            raise CheckError(f"scan bit {bit} belongs to no chain")
        plan_chains.append({"bit": bit, "owner": owner, "chain": owner_chain, "length": len(members),
                            "first": members[0][0], "last": members[-1][0]})

    # Clocks the tester clock drives
    derived = TEST_MODE_CLOCKS.get(level, {})
    clocks = set()
    for members in chains.values():
        for instance, clock in members:
            port = derived.get(clock, clock)
            if port not in top.inputs():
                raise CheckError(f"clock {clock} of {instance} is no input port, so the bench cannot drive it")
            clocks.add(port)
    for name, part in partition_chains.items():
        for members in part.values():
            for instance, clock in members:
                port = derived.get(clock, clock)
                if port not in top.inputs():
                    raise CheckError(f"{name} clock {clock} of {instance} has no top port that drives it")
                clocks.add(port)

    # Stimulus
    longest = max(chain["length"] for chain in plan_chains)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(args.seed)
    streams = [stream(bit, cycles, generator) for bit in range(total)]
    with open(out / "pattern.mem", "w") as handle:
        for t in range(cycles):
            handle.write("".join(str(streams[bit][t]) for bit in reversed(range(total))) + "\n")

    (out / "scan_plan.sv").write_text(
        "// Sizes of this shift run\n\npackage scan_plan;\n"
        f"  localparam int CHAINS = {total};\n  localparam int CYCLES = {cycles};\nendpackage\n")
    (out / "scan_dut.sv").write_text(dut_wrapper(level, top, clocks))
    files = [out / "scan_plan.sv", BENCH, out / "scan_dut.sv"]
    files += gate_sim.design_files(netlists, out / "cell_shims.v")
    gate_sim.write_file_list(out / "files.f", files)

    plan = {"level": level, "netlists": netlists, "reports": [args.chains] + [e.split(",")[1] for e in args.partition],
            "clocks": sorted(clocks), "gates": gates, "cycles": cycles, "seed": args.seed, "chains": plan_chains,
            "streams": ["".join(map(str, bits)) for bits in streams]}
    (out / "plan.json").write_text(json.dumps(plan, indent=1))
    print(f"{level}: {total} chains, longest {longest}, {cycles} shift cycles on {', '.join(sorted(clocks))}")


# Verdict

def measure(sent, seen):
    """Smallest latency at which every known sample repeats the input, inverted once a stage."""
    cycles = len(sent)
    for latency in range(cycles - MATCH_WINDOW + 1):
        invert = latency % 2
        if all(seen[t] == str(int(sent[t - latency]) ^ invert) for t in range(latency, cycles)):
            return latency
    return None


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

    samples_path = out / "samples.txt"
    if not samples_path.is_file():
        fail(level, f"the bench wrote no samples ({samples_path})")
    lines = samples_path.read_text().split()
    if not lines or lines[-1] != "end":
        fail(level, f"samples end early in {samples_path}")
    samples = lines[:-1]
    total = len(plan["chains"])
    if len(samples) != plan["cycles"] or any(len(line) != total for line in samples):
        fail(level, f"{samples_path} has {len(samples)} samples, {plan['cycles']} of {total} bits expected")

    rows = []
    failures = []
    for chain in plan["chains"]:
        bit = chain["bit"]
        seen = [line[total - 1 - bit].lower() for line in samples]
        latency = measure(plan["streams"][bit], seen)
        if latency is None:
            unknown = sum(1 for value in seen[chain["length"]:] if value not in "01")
            result = f"FAIL no latency fits ({unknown} unknown samples after {chain['length']} cycles)"
        elif latency != chain["length"]:
            result = f"FAIL latency {latency}, report {chain['length']}"
        else:
            result = "pass"
        if result != "pass":
            failures.append(f"scan_out[{bit}] {result[5:]}")
        rows.append((bit, chain["owner"], chain["chain"], chain["length"],
                     "-" if latency is None else latency, result))

    # A gate that only its functional enable opens may shift by chance with the inputs held.
    gate_counts = {}
    for owner, gate, clock, opener in plan["gates"]:
        key = (owner, clock, opener)
        gate_counts[key] = gate_counts.get(key, 0) + 1
        if opener not in OPENERS:
            failures.append(f"clock gate {gate} of {owner} opens on {opener}, not test_mode or scan_en")

    report = out / "scan_shift.rpt"
    with open(report, "w") as handle:
        handle.write(f"level {level}\nnetlists {' '.join(plan['netlists'])}\n")
        handle.write(f"reports {' '.join(plan['reports'])}\nclocks {' '.join(plan['clocks'])}\n")
        handle.write(f"shift cycles {plan['cycles']}, seed {plan['seed']}\n\n")
        handle.write("bit\towner\tchain\tflops\tlatency\tresult\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
        handle.write("\nclock gates\nnetlist\tclock\ttest enable\tgates\n")
        for (owner, clock, opener), count in sorted(gate_counts.items()):
            handle.write(f"{owner}\t{clock}\t{opener}\t{count}\n")

    flops = sum(chain["length"] for chain in plan["chains"])
    longest = max(chain["length"] for chain in plan["chains"])
    if failures:
        for line in failures[:20]:
            print(f"  {line}")
        fail(level, f"{len(failures)} faults in {total} chains and {len(plan['gates'])} clock gates checked "
                    f"(report {report})")
    print(f"PASS {level} scan shift: {total} chains, {flops} flops, longest {longest}, "
          f"every latency equal to the chain report, clock gates open in test mode: {len(plan['gates'])} "
          f"(report {report})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    make = commands.add_parser("prepare", help="write the bench inputs of one level")
    make.add_argument("--level", required=True)
    make.add_argument("--netlist", required=True)
    make.add_argument("--chains", required=True, help="scan_chains.tsv of the level")
    make.add_argument("--partition", action="append", default=[], metavar="NAME=NETLIST,CHAINS")
    make.add_argument("--port-map", default=str(ROOT / "rtl" / "rxv_top.sv"))
    make.add_argument("--package", default=str(ROOT / "rtl" / "rxv_pkg.sv"))
    make.add_argument("--own-chains", type=int, help="chain count of a level outside the package")
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--out", required=True)

    judge = commands.add_parser("compare", help="judge the samples of a run")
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
