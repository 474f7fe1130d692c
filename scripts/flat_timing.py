#!/usr/bin/env python3
"""Verdict on the flat timing sessions of rxv_top, from the summaries of scripts/flat_timing.tcl."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

# Cells that carry no timing and may link as empty boxes
PHYSICAL_CELLS = ("TAPCELL_", "FILLER", "DECAP")

SINGLE_KEYS = {"mode", "corner", "inputs", "parasitics", "clocks"}
FIGURE_KEYS = {
    "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
}
COUNT_KEYS = {
    "setup_failing_endpoints", "hold_failing_endpoints",
    "unannotated_tie_drivers", "unannotated_loaded_drivers",
}


class SummaryError(Exception):
    pass


@dataclass
class Pin:
    instance: str
    port: str
    direction: str
    clocks: list
    arrival: float | None
    required: float | None


@dataclass
class Summary:
    path: Path
    values: dict = field(default_factory=dict)
    netlists: dict = field(default_factory=dict)
    spefs: dict = field(default_factory=dict)
    empty_boxes: dict = field(default_factory=dict)
    unannotated: list = field(default_factory=list)
    paths: dict = field(default_factory=lambda: {"setup": [], "hold": []})
    clocks: dict = field(default_factory=dict)
    means: dict = field(default_factory=dict)
    pins: list = field(default_factory=list)

    @property
    def run(self):
        return f"{self.values['mode']}_{self.values['corner']}"


def number(text, line_number, path):
    try:
        return float(text)
    except ValueError:
        raise SummaryError(f"{path}:{line_number}: not a number: {text}") from None


def optional_number(text, line_number, path):
    return None if text == "none" else number(text, line_number, path)


def read_summary(path):
    """Reads a session summary; every line must parse and the last must be 'end'."""
    path = Path(path)
    if not path.is_file():
        raise SummaryError(f"{path}: missing")
    summary = Summary(path)
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise SummaryError(f"{path}: no 'end' line, so the session did not finish")
    for line_number, line in enumerate(lines[:-1], 1):
        words = line.split()
        key = words[0] if words else ""
        count = len(words)
        if key in SINGLE_KEYS and count == 2:
            summary.values[key] = words[1]
        elif key in FIGURE_KEYS and count == 2:
            summary.values[key] = number(words[1], line_number, path)
        elif key in COUNT_KEYS and count == 2 and words[1].isdigit():
            summary.values[key] = int(words[1])
        elif key == "netlist" and count == 3:
            summary.netlists[words[1]] = words[2]
        elif key == "spef" and count == 3:
            summary.spefs[words[1]] = words[2]
        elif key == "empty_box" and count == 3 and words[2].isdigit():
            summary.empty_boxes[words[1]] = int(words[2])
        elif key == "unannotated" and count == 2:
            summary.unannotated.append(words[1])
        elif key == "path" and count == 5 and words[1] in summary.paths:
            slack = number(words[2], line_number, path)
            summary.paths[words[1]].append((slack, words[3], words[4]))
        elif key == "clock" and count == 4:
            period = number(words[2], line_number, path)
            uncertainty = optional_number(words[3], line_number, path)
            summary.clocks[words[1]] = (period, uncertainty)
        elif key == "mean" and count == 5 and words[4].isdigit():
            summary.means[(words[1], words[2])] = number(words[3], line_number, path)
        elif key == "pin" and count == 7 and words[3] in ("input", "output", "bidirect"):
            clocks = [] if words[4] == "-" else words[4].split(",")
            summary.pins.append(Pin(words[1], words[2], words[3], clocks,
                                    optional_number(words[5], line_number, path),
                                    optional_number(words[6], line_number, path)))
        else:
            raise SummaryError(f"{path}:{line_number}: unparsed line: {line}")
    needed = SINGLE_KEYS | FIGURE_KEYS | COUNT_KEYS
    missing = sorted(needed - summary.values.keys())
    if missing:
        raise SummaryError(f"{path}: missing {', '.join(missing)}")
    return summary


def judge(summary):
    """Returns the faults of one session."""
    faults = []
    for side in ("setup", "hold"):
        wns = summary.values[f"{side}_wns_ps"]
        if wns < 0:
            failing = summary.values[f"{side}_failing_endpoints"]
            faults.append(f"{summary.run}: {side} WNS {wns:.1f} ps, "
                          f"TNS {summary.values[f'{side}_tns_ps']:.1f} ps, {failing} endpoints")
    for cell, count in summary.empty_boxes.items():
        if not cell.startswith(PHYSICAL_CELLS):
            faults.append(f"{summary.run}: {count} instances of {cell} have no timing model")
    loaded = summary.values["unannotated_loaded_drivers"]
    if loaded:
        faults.append(f"{summary.run}: {loaded} loaded drivers without parasitics "
                      f"(first: {', '.join(summary.unannotated[:3])})")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", nargs=2, metavar=("NAME", "DIR"), required=True,
                        help="a session's name (MODE_CORNER) and output folder")
    parser.add_argument("--paths", type=int, default=3, help="worst paths to print per side and run")
    args = parser.parse_args()

    faults = []
    summaries = []
    for name, folder in args.run:
        folder = Path(folder)
        status = folder / "status"
        if not status.is_file():
            faults.append(f"{name}: no session status in {folder}")
            continue
        code = status.read_text().strip()
        missing = folder / "missing"
        if missing.is_file():
            for line in missing.read_text().split():
                faults.append(f"{name}: missing input {line}")
            continue
        if code != "0":
            reason = "timed out" if code == "124" else f"ended with exit code {code}"
            faults.append(f"{name}: the timing session {reason} (log {folder / 'session.log'})")
            continue
        try:
            summary = read_summary(folder / "summary.txt")
        except SummaryError as error:
            faults.append(f"{name}: {error}")
            continue
        if summary.run != name:
            faults.append(f"{name}: the summary in {folder} is of {summary.run}")
            continue
        summaries.append(summary)
        faults.extend(judge(summary))

    for summary in summaries[:1]:
        values = summary.values
        print(f"Inputs: {values['inputs']}, parasitics: {values['parasitics']}, clocks: {values['clocks']}")
        for level in sorted(summary.netlists):
            print(f"  {level}: {summary.netlists[level]}, {summary.spefs.get(level, 'no SPEF')}")
    if summaries:
        print()
        print(f"{'run':10} {'setup WNS':>10} {'setup TNS':>11} {'failing':>8} "
              f"{'hold WNS':>10} {'hold TNS':>11} {'failing':>8}")
        for summary in summaries:
            values = summary.values
            print(f"{summary.run:10} {values['setup_wns_ps']:10.1f} {values['setup_tns_ps']:11.1f} "
                  f"{values['setup_failing_endpoints']:8d} {values['hold_wns_ps']:10.1f} "
                  f"{values['hold_tns_ps']:11.1f} {values['hold_failing_endpoints']:8d}")
        print("(ps)")
        for summary in summaries:
            for side in ("setup", "hold"):
                print(f"\nWorst {side} paths, {summary.run}")
                for slack, start, end in summary.paths[side][:args.paths]:
                    print(f"  {slack:9.1f}  {start} -> {end}")
    print()
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
