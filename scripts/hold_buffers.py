#!/usr/bin/env python3
"""Class table of the top's hold buffers, from the sessions of scripts/hold_buffers.tcl."""

import argparse
import re
import statistics
import sys
from pathlib import Path

# Classes in order of precedence: a buffer takes the first class that any of its paths fits.
CLASSES = [
    ("slice_capture", "slice result to g_capture"),
    ("hub_top", "hub to top"),
    ("scan", "scan shift"),
    ("reset", "reset"),
    ("ports", "input and output ports"),
    ("ring", "ring and crossings"),
    ("other", "other"),
]
RESET_PORTS = {"rst_n", "ring_rst_n", "pll_rst_n"}
RESET_PINS = {"RESET", "SET", "RESETN", "SETN", "RN", "SN"}
SCAN_PORT = re.compile(r"^(scan_in|scan_out)\[\d+\]$|^scan_en$")

BUFFER_HEADER = ["buffer", "master", "area_um2", "x_um", "y_um"]
PATH_HEADER = ["buffer", "startpoint", "start_master", "endpoint", "end_master", "source_clock",
               "target_clock", "slack_ps", "launch_pin", "launch_early_ps", "capture_pin", "capture_late_ps"]
PARTITION_HEADER = ["instance", "master", "clock_pin", "clock", "early_ps", "late_ps", "slew_min_rise_ps"]
ENDPOINT_HEADER = ["endpoint", "slack_ps", "startpoint"]
ROUTED_KEYS = ["step", "odb", "spef", "sdc", "hold_buffers", "untimed_buffers", "routed_cells", "worst_hold_ps"]
UNBUFFERED_KEYS = ["step", "odb", "listed", "wires", "listed_buffers", "removed_cells", "cut_by_hand",
                   "hold_buffers_left", "worst_hold_ps"]


class Failure(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is no number")


def read_status(folder):
    missing = folder / "missing"
    if missing.is_file():
        names = " ".join(missing.read_text().split())
        raise Failure(f"{folder.name} session: missing input {names}")
    status = folder / "status"
    if not status.is_file():
        raise Failure(f"missing input: {status}")
    code = status.read_text().strip()
    if code != "0":
        out = folder / "session.out"
        last = out.read_text().strip().splitlines()[-1:] if out.is_file() else []
        cause = f" ({last[0]})" if last else ""
        raise Failure(f"{folder.name} session ended with exit code {code}{cause}")


def read_table(path, header):
    if not path.is_file():
        raise Failure(f"missing input: {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{path}: no header line {' '.join(header)}")
    rows = []
    for number_, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}:{number_}: unparsed line: {line}")
        rows.append(dict(zip(header, fields)))
    return rows


def read_summary(path, keys):
    if not path.is_file():
        raise Failure(f"missing input: {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Failure(f"{path}: no end line")
    values = {}
    for line in lines[:-1]:
        key, _, value = line.partition(" ")
        if key not in keys or not value:
            raise Failure(f"{path}: unparsed line: {line}")
        values[key] = value
    for key in keys:
        if key not in values:
            raise Failure(f"{path}: no {key} line")
    return values


def clock_tree_path(lib, pin, kind, slew):
    """Rise value of the pin's min or max_clock_tree_path table at the given slew."""
    if not lib.is_file():
        raise Failure(f"missing input: {lib}")
    text = lib.read_text()
    templates = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]+)"\)', text):
        templates[match.group(1)] = [float(value) for value in match.group(2).split(",")]
    start = re.search(r'pin\("%s"\)\s*\{' % re.escape(pin), text)
    if not start:
        raise Failure(f"{lib}: no pin {pin}")
    body = text[start.end():]
    end = re.search(r'\n    pin\(', body)
    body = body[:end.start()] if end else body
    table = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)"
                      % kind, body)
    if not table or table.group(1) not in templates:
        raise Failure(f"{lib}: no {kind}_clock_tree_path table on pin {pin}")
    index = templates[table.group(1)]
    values = [float(value) for value in table.group(2).split(",")]
    if len(index) != len(values):
        raise Failure(f"{lib}: {kind}_clock_tree_path of {pin} does not match its template")
    if slew <= index[0]:
        return values[0]
    for low, high, value_low, value_high in zip(index, index[1:], values, values[1:]):
        if slew <= high:
            return value_low + (value_high - value_low) * (slew - low) / (high - low)
    return values[-1]


def is_port(name):
    return "/" not in name


def instance_of(name):
    return name.rsplit("/", 1)[0]


def pin_of(name):
    return name.rsplit("/", 1)[-1]


def path_rules(path):
    start, finish = path["startpoint"], path["endpoint"]
    rules = set()
    if start == "-":
        return rules
    if (re.match(r"^u_slice\d+/", start) and path["start_master"] == "rxv_slice"
            and not is_port(finish) and instance_of(finish).startswith("g_capture[")):
        rules.add("slice_capture")
    if start.startswith("u_hub/"):
        rules.add("hub_top")
    if ((not is_port(finish) and pin_of(finish) in ("SI", "SE"))
            or (is_port(start) and SCAN_PORT.match(start)) or (is_port(finish) and SCAN_PORT.match(finish))):
        rules.add("scan")
    if ((is_port(start) and start in RESET_PORTS) or (not is_port(finish) and pin_of(finish) in RESET_PINS)
            or (not is_port(start) and re.search(r"(?<![a-z])(reset|rst)", instance_of(start)))):
        rules.add("reset")
    if is_port(start) or is_port(finish):
        rules.add("ports")
    clocks = {path["source_clock"], path["target_clock"]}
    if "ring_clk" in clocks or len(clocks) > 1:
        rules.add("ring")
    return rules


def spread(values):
    if not values:
        return "-"
    return f"{min(values):.1f} / {statistics.median(values):.1f} / {max(values):.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", type=Path, required=True)
    parser.add_argument("--unbuffered", type=Path, required=True)
    parser.add_argument("--lib", action="append", default=[], metavar="MASTER=LIB",
                        help="partition timing view at FF, for its clock tree paths")
    parser.add_argument("--classes", type=Path, help="per-buffer class table to write")
    args = parser.parse_args()

    try:
        read_status(args.routed)
        routed = read_summary(args.routed / "summary.txt", ROUTED_KEYS)
        buffers = read_table(args.routed / "buffers.tsv", BUFFER_HEADER)
        count = int(routed["hold_buffers"])
        if count == 0 or not buffers:
            raise Failure(f"no hold buffer found in {routed['odb']}")
        if count != len(buffers):
            raise Failure(f"summary counts {count} hold buffers, the table {len(buffers)}")

        read_status(args.unbuffered)
        unbuffered = read_summary(args.unbuffered / "summary.txt", UNBUFFERED_KEYS)
        paths = read_table(args.routed / "paths.tsv", PATH_HEADER)
        partitions = read_table(args.routed / "partitions.tsv", PARTITION_HEADER)
        endpoints = read_table(args.unbuffered / "endpoints.tsv", ENDPOINT_HEADER)
        libs = {}
        for entry in args.lib:
            master, _, lib = entry.partition("=")
            libs[master] = Path(lib)

        if int(unbuffered["listed_buffers"]) != count or int(unbuffered["removed_cells"]) != count:
            raise Failure(f"unbuffered session removed {unbuffered['removed_cells']} cells "
                          f"of {unbuffered['listed_buffers']} listed, against {count} hold buffers")
        if int(unbuffered["hold_buffers_left"]) != 0:
            raise Failure(f"unbuffered session left {unbuffered['hold_buffers_left']} hold buffers")
        if not partitions:
            raise Failure("no partition clock pin in partitions.tsv")

        before = {}
        for row in endpoints:
            before[row["endpoint"]] = number(row["slack_ps"], "endpoints.tsv")
        by_buffer = {row["buffer"]: [] for row in buffers}
        for path in paths:
            if path["buffer"] not in by_buffer:
                raise Failure(f"paths.tsv: buffer {path['buffer']} is not in buffers.tsv")
            for key in ("slack_ps", "launch_early_ps", "capture_late_ps"):
                path[key] = number(path[key], f"paths.tsv, {path['buffer']}")
            by_buffer[path["buffer"]].append(path)
        missing = sorted({path["endpoint"] for path in paths if path["endpoint"] != "-"} - set(before))
        if missing:
            raise Failure(f"endpoints.tsv: no slack for {len(missing)} endpoints, first {missing[0]}")

        order = [key for key, _ in CLASSES]
        results = {key: {"buffers": [], "paths": []} for key in order}
        ambiguous = {}
        untimed = []
        classes_out = []
        worst_before = {}
        for row in buffers:
            name = row["buffer"]
            rules_by_path = [(path, path_rules(path)) for path in by_buffer[name]]
            rules = set().union(*(rules for _, rules in rules_by_path)) if rules_by_path else set()
            if not any(path["startpoint"] != "-" for path in by_buffer[name]):
                untimed.append(name)
            chosen = next((key for key in order if key in rules), "other")
            if len(rules) > 1:
                combination = " + ".join(key for key in order if key in rules)
                ambiguous[combination] = ambiguous.get(combination, 0) + 1
            results[chosen]["buffers"].append(row)
            for path, path_rule in rules_by_path:
                if chosen == "other" or chosen in path_rule:
                    results[chosen]["paths"].append(path)
            worst = [before[path["endpoint"]] for path in by_buffer[name]
                     if path["endpoint"] != "-" and before[path["endpoint"]] is not None]
            worst_before[name] = min(worst) if worst else None
            classes_out.append([name, chosen, ",".join(key for key in order if key in rules) or "-",
                                row["master"], row["area_um2"], f"{min(worst):.2f}" if worst else "-",
                                str(len(by_buffer[name]))])

        # Partition clock pins with the model's clock tree paths
        partition_lines = []
        for row in partitions:
            master = row["master"]
            if master not in libs:
                raise Failure(f"no timing view given for {master} (--lib {master}=FILE)")
            slew = number(row["slew_min_rise_ps"], "partitions.tsv")
            early = number(row["early_ps"], "partitions.tsv")
            if slew is None or early is None:
                raise Failure(f"partitions.tsv: no clock arrival at {row['clock_pin']}")
            tree_min = clock_tree_path(libs[master], pin_of(row["clock_pin"]), "min", slew)
            tree_max = clock_tree_path(libs[master], pin_of(row["clock_pin"]), "max", slew)
            partition_lines.append(f"{row['clock_pin']:<14} {early:8.1f} {row['late_ps']:>8} {slew:6.1f} "
                                   f"{tree_min:8.1f} {tree_max:8.1f} {early + tree_min:10.1f}")
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1

    print(f"Hold buffers of {routed['odb']}")
    print(f"  routed step: sign-off SPEF {routed['spef']}, {routed['sdc']}, FF")
    print(f"  before repair: the {count} buffers removed, placement estimate with clock wires on M5, FF")
    print(f"  hold buffers {count} of {routed['routed_cells']} routed cells "
          f"({100.0 * count / int(routed['routed_cells']):.1f}%)")
    print(f"  worst hold at FF: {float(routed['worst_hold_ps']):.1f} ps routed, "
          f"{float(unbuffered['worst_hold_ps']):.1f} ps before repair; {unbuffered['cut_by_hand']} buffers "
          "on port nets cut out by hand")
    print()
    header = (f"{'class':<26} {'buffers':>7} {'area_um2':>9} {'ends':>5} {'before worst/median':>20} "
              f"{'routed worst':>12} {'launch min/med/max':>24} {'capture min/med/max':>24}")
    print(header)
    total_area = 0.0
    for key, title in CLASSES:
        group = results[key]
        area = sum(float(row["area_um2"]) for row in group["buffers"])
        total_area += area
        ends = {path["endpoint"] for path in group["paths"] if path["endpoint"] != "-"}
        slacks = [worst_before[row["buffer"]] for row in group["buffers"] if worst_before[row["buffer"]] is not None]
        routed_slacks = [path["slack_ps"] for path in group["paths"] if path["slack_ps"] is not None]
        launches = {path["launch_pin"]: path["launch_early_ps"] for path in group["paths"]
                    if path["launch_early_ps"] is not None}
        captures = {path["capture_pin"]: path["capture_late_ps"] for path in group["paths"]
                    if path["capture_late_ps"] is not None}
        before_text = f"{min(slacks):.1f} / {statistics.median(slacks):.1f}" if slacks else "-"
        routed_text = f"{min(routed_slacks):.1f}" if routed_slacks else "-"
        print(f"{title:<26} {len(group['buffers']):>7} {area:>9.2f} {len(ends):>5} {before_text:>20} "
              f"{routed_text:>12} {spread(list(launches.values())):>24} {spread(list(captures.values())):>24}")
    print(f"{'all':<26} {count:>7} {total_area:>9.2f}")
    print("(ps; ends: distinct endpoints of the class's paths; before: worst and median over the buffers of "
          "each buffer's worst endpoint slack before repair; routed: worst path with the buffers; launch: early "
          "clock arrival at the distinct launch clock pins, ports have none; capture: late arrival at the "
          "distinct capture clock pins)")
    print()
    print("Partition clock pins at FF, with the model's clock tree paths at the pin's slew (ps)")
    print(f"{'pin':<14} {'early':>8} {'late':>8} {'slew':>6} {'tree min':>8} {'tree max':>8} {'early+min':>10}")
    for line in partition_lines:
        print(line)
    print()
    if ambiguous:
        print("Buffers whose paths fit more than one class (class by precedence)")
        for combination, number_ in sorted(ambiguous.items(), key=lambda item: -item[1]):
            print(f"  {number_:5d}  {combination}")
    else:
        print("No buffer fits more than one class.")
    if untimed:
        print(f"Buffers on no timed hold path: {len(untimed)} (first {untimed[0]}), counted as other")

    if args.classes:
        with open(args.classes, "w") as out:
            out.write("buffer\tclass\trules\tmaster\tarea_um2\tworst_before_ps\tpaths\n")
            for line in classes_out:
                out.write("\t".join(line) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
