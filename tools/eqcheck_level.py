#!/usr/bin/env python3
"""Equivalence of one level's routed netlist with its RTL, through eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def drop_output(text, port):
    # The port leaves the module header and its declaration becomes a wire, so the cells that
    # drove it stay in place with nothing to compare against.
    header, count = re.subn(r"(\(|,)\s*" + re.escape(port) + r"\s*(?=,|\))",
                            lambda match: "(" if match.group(1) == "(" else "", text, count=1)
    if count != 1:
        raise SystemExit(f"no port {port} in the module header")
    body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;",
                          r"\1wire\2 " + port + ";", header, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"no output declaration of {port}")
    return body


def write_job(path, golden, candidate, top, libraries, settings):
    lines = [
        "input_paths:",
        f"  - {quoted(golden)}",
        f"  - {quoted(candidate)}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
    ]
    lines += settings
    with open(path, "w") as job:
        job.write("\n".join(lines) + "\n")


def run_job(work, name, budget, log):
    # The wall budget is eqcheck's own; the time-out behind it only catches a hang.
    start = time.monotonic()
    try:
        result = subprocess.run(["eqcheck", "--config", f"{name}.yaml"], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT, timeout=budget + 300)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    seconds = time.monotonic() - start
    verdict = "no report"
    report_path = os.path.join(work, f"{name}.json")
    if os.path.exists(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
        verdict = f"{report.get('verdict')} {report.get('why', '')}".strip()
    return code, seconds, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True, help="designs/<level>.json")
    parser.add_argument("--synth", required=True, help="synthesized netlist; its stages lie beside it")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--golden-x", choices=("free", "dont_care"), default="free")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--budget", type=int, default=1800, help="wall seconds for each job")
    args = parser.parse_args()

    # Real paths only
    # eqcheck refuses a path through a link and inputs in its working folder, so everything is
    # copied one folder below the real working folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(inputs)
    libraries = [os.path.realpath(lib) for lib in args.lib]

    with open(args.design) as handle:
        design = json.load(handle)
    if design["top"] != args.level:
        raise SystemExit(f"{args.design} has top {design['top']}")
    sources = [os.path.realpath(path) for path in design["files"]]

    # Reference
    command = ["gatesyn", "ref", "--top", args.level, "--remove-port", args.scan_out,
               "--findings", os.path.join(inputs, "findings.txt"),
               "-o", os.path.join(inputs, "ref.v"), "--threads", str(args.threads)]
    for lib in libraries:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"{args.level}: the reference was not written, see {work}/ref.log")
            return 1
    with open(os.path.join(inputs, "findings.txt")) as handle:
        findings = [line.split()[0] for line in handle if line.strip()]
    if "stop" in findings:
        print(f"{args.level}: the reference stopped, see {inputs}/findings.txt")
        return 1

    # Netlists without the scan outputs
    for source, name in ((args.synth, "synth.v"), (args.netlist, "final.v")):
        with open(source) as handle:
            text = handle.read()
        with open(os.path.join(inputs, name), "w") as handle:
            handle.write(drop_output(text, args.scan_out))
    stages = os.path.join(os.path.dirname(os.path.realpath(args.synth)), "stages")
    if not os.path.isfile(os.path.join(stages, "hints.lec")):
        print(f"{args.level}: no stages beside {args.synth}")
        return 1
    shutil.copytree(stages, os.path.join(inputs, "stages"))

    # Jobs
    # The routed netlist is proved in two steps that compose: the RTL against the synthesized
    # netlist, guided by its stages, then that netlist against the routed one register by
    # register. A single job from the RTL to the routed hub ended with no answer (exit 2), as the
    # stages stop at synthesis.
    common = [
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    boxes = "in/ref.v.boxes"
    write_job(os.path.join(work, "rtl_synth.yaml"), ["in/ref.v", boxes], ["in/synth.v", boxes],
              args.level, libraries,
              ["mode: replace", f"golden_x: {args.golden_x}", "coarse_cells: true", "hints: ['in/stages']"]
              + common + ["report_json: 'rtl_synth.json'", "log_file: 'rtl_synth.log'"])
    write_job(os.path.join(work, "synth_final.yaml"), ["in/synth.v", boxes], ["in/final.v", boxes],
              args.level, libraries,
              ["registers: paired"]
              + common + ["report_json: 'synth_final.json'", "log_file: 'synth_final.log'"])

    # Proofs
    failed = False
    summary = [f"level {args.level}", f"netlist {os.path.realpath(args.netlist)}"]
    for name in ("rtl_synth", "synth_final"):
        with open(os.path.join(work, f"{name}.out"), "w") as log:
            code, seconds, verdict = run_job(work, name, args.budget, log)
        summary.append(f"{name} exit {code} seconds {seconds:.0f} {verdict}")
        if code != 0:
            failed = True
    summary.append("result " + ("FAIL" if failed else "PASS"))
    with open(os.path.join(work, "verdict.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
