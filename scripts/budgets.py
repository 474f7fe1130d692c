#!/usr/bin/env python3
"""Partition port budgets against the arrival and required times of the flat top."""

import argparse
import fnmatch
import sys
import tomllib
from pathlib import Path

from flat_timing import SummaryError, read_summary

MODE = "func"


class BudgetError(Exception):
    pass


def read_budgets(path):
    """The [[timing.port]] entries of a sign-off configuration that give budgets in MODE."""
    path = Path(path)
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BudgetError(f"{path}: {error}") from None
    ports = config.get("timing", {}).get("port")
    if not isinstance(ports, list):
        raise BudgetError(f"{path}: no [[timing.port]] section")
    entries = []
    for entry in ports:
        if MODE not in entry.get("modes", []):
            continue
        names = entry.get("name")
        names = [names] if isinstance(names, str) else names
        if not names:
            raise BudgetError(f"{path}: a [[timing.port]] entry in {MODE} has no name")
        for key in ("input_ns", "output_ns"):
            if key in entry and (len(entry[key]) != 2 or entry[key][0] > entry[key][1]):
                raise BudgetError(f"{path}: {key} of {names} is not [least, most]")
        entries.append(entry)
    if not any("input_ns" in entry or "output_ns" in entry for entry in entries):
        raise BudgetError(f"{path}: no [[timing.port]] budget in the {MODE} mode")
    return entries


def budget_for(entries, port, direction):
    """The most time outside the partition, in ps, from the first entry that names the port."""
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        names = entry["name"]
        names = [names] if isinstance(names, str) else names
        if key in entry and any(fnmatch.fnmatchcase(port, name) for name in names):
            return 1000.0 * entry[key][1]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="summary of the func SS flat session")
    parser.add_argument("--status", help="exit status file of that session")
    parser.add_argument("--budgets", action="append", nargs=2, metavar=("INSTANCE", "TOML"), required=True,
                        help="a partition instance and its sign-off configuration")
    parser.add_argument("--unbudgeted", nargs="*", default=[], metavar="PORT",
                        help="port patterns that no budget covers in this mode (held or asynchronous)")
    parser.add_argument("--margins", type=int, default=3, help="closest pins to print per instance")
    args = parser.parse_args()

    faults = []
    try:
        if args.status:
            missing = Path(args.status).with_name("missing")
            if missing.is_file():
                raise SummaryError(f"missing input {' '.join(missing.read_text().split())}")
            code = Path(args.status).read_text().strip()
            if code != "0":
                reason = "timed out" if code == "124" else f"ended with exit code {code}"
                raise SummaryError(f"the timing session {reason}")
        summary = read_summary(args.summary)
        if summary.run != f"{MODE}_SS":
            raise SummaryError(f"{args.summary} is of {summary.run}, not {MODE}_SS")
    except (OSError, SummaryError) as error:
        print(f"FAIL  {error}")
        print("FAIL")
        return 1

    values = summary.values
    print(f"Top timing of run {summary.path.parent}: inputs {values['inputs']}, "
          f"parasitics {values['parasitics']}, clocks {values['clocks']}")
    print("Figures are the time outside the partition, in ps after the mean clock arrival at its registers:")
    print("an input's latest arrival, and for an output the period less uncertainty less the top's required time.")

    pins_by_instance = {}
    for pin in summary.pins:
        pins_by_instance.setdefault(pin.instance, []).append(pin)

    for instance, toml in args.budgets:
        try:
            entries = read_budgets(toml)
        except BudgetError as error:
            faults.append(str(error))
            continue
        pins = pins_by_instance.get(instance)
        if not pins:
            faults.append(f"{instance}: no partition pins in {args.summary}")
            continue
        judged = []
        untimed = []
        unbudgeted = []
        for pin in pins:
            if any(fnmatch.fnmatchcase(pin.port, pattern) for pattern in args.unbudgeted):
                unbudgeted.append(pin.port)
                continue
            figure_time = pin.arrival if pin.direction == "input" else pin.required
            if not pin.clocks or figure_time is None:
                untimed.append(pin.port)
                continue
            label = f"{instance}/{pin.port} ({pin.direction})"
            if pin.direction not in ("input", "output"):
                faults.append(f"{label}: a {pin.direction} pin has no budget rule")
                continue
            if len(pin.clocks) != 1:
                faults.append(f"{label}: reached by {', '.join(pin.clocks)}; one clock is needed")
                continue
            clock = pin.clocks[0]
            budget = budget_for(entries, pin.port, pin.direction)
            mean = summary.means.get((instance, clock))
            if budget is None:
                faults.append(f"{label}: no {MODE} budget in {toml}")
                continue
            if mean is None:
                faults.append(f"{label}: no register of {instance} on {clock}")
                continue
            if pin.direction == "input":
                figure = pin.arrival - mean
            else:
                period, uncertainty = summary.clocks.get(clock, (None, None))
                if period is None or uncertainty is None:
                    faults.append(f"{label}: no period or setup uncertainty for {clock}")
                    continue
                figure = mean + period - uncertainty - pin.required
            judged.append((budget - figure, pin.port, pin.direction, clock, budget, figure))
            if figure > budget + 0.05:
                faults.append(f"{label}: the top takes {figure:.1f} ps on {clock}, "
                              f"the budget in {toml} is {budget:.1f} ps")
        judged.sort()
        print(f"\n{instance} ({toml}): {len(judged)} pins judged, {len(untimed)} untimed, "
              f"{len(unbudgeted)} without a budget in {MODE}")
        for margin, port, direction, clock, budget, figure in judged[:args.margins]:
            print(f"  {port:24} {direction:6} {clock:9} budget {budget:7.1f}  top {figure:7.1f}  margin {margin:7.1f}")
        if untimed:
            shown = sorted({port.split("[")[0] for port in untimed})
            print(f"  untimed in the top (clock, constant or unconstrained): {', '.join(shown)}")
        if unbudgeted:
            shown = sorted({port.split("[")[0] for port in unbudgeted})
            print(f"  without a budget in {MODE} (held or asynchronous): {', '.join(shown)}")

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
