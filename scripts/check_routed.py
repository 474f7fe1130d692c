#!/usr/bin/env python3
"""Router violations and routed slack of one level, against the pending list."""

import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            words = line.split()
            if words == ["extraction", "failed"]:
                figures["extraction_failed"] = True
            elif len(words) == 2 and re.fullmatch(r"(setup|hold)_wns_ps_[A-Z]+", words[0]):
                figures[words[0]] = float(words[1])
            elif (len(words) == 10 and re.fullmatch(r"clock_out_lag_ps_[A-Z]+", words[0])
                  and words[2::2] == ["allowance", "port", "register_mean", "registers"]):
                figures[words[0]] = float(words[1])
                figures[words[0].replace("lag", "allowance")] = float(words[3])
            else:
                raise ValueError(f"{path}:{number}: unread line: {line.rstrip()}")
    return figures


def count_violations(path):
    with open(path) as report:
        return sum(1 for line in report if line.startswith("violation type:"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        listed = pending_keys(args.pending)
        figures = read_summary(args.summary)
        violations = count_violations(args.drc)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.level}: {error}")
        return 1

    failures = []
    if violations and f"{args.level}:route_drc" not in listed:
        failures.append(f"{violations} router violations, not listed as {args.level}:route_drc")
    if figures.get("extraction_failed"):
        if f"{args.level}:route_drc" not in listed:
            failures.append("extraction failed on the routed layout")
    else:
        for corner in ("SS", "FF"):
            for kind in ("setup", "hold"):
                key = f"{kind}_wns_ps_{corner}"
                if key not in figures:
                    failures.append(f"no {key} in {args.summary}")
                elif figures[key] < 0 and f"{args.level}:routed_{kind}" not in listed:
                    failures.append(f"{kind} slack {figures[key]} ps at {corner}, not listed as {args.level}:routed_{kind}")

        for key in sorted(figures):
            if key.startswith("clock_out_lag_ps_"):
                allowance = figures[key.replace("lag", "allowance")]
                if figures[key] > allowance:
                    failures.append(f"core_clk_out lags the registers by {figures[key]} ps at {key[-2:]}, "
                                    f"beyond the allowance of {allowance} ps")

    for failure in failures:
        print(f"FAIL {args.level}: {failure}")
    if failures:
        return 1
    print(f"PASS {args.level}: {violations} router violations, " +
          ", ".join(f"{key} {value}" for key, value in sorted(figures.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
