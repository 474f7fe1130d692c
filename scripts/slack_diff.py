#!/usr/bin/env python3
"""Endpoint slack of two sign-off timing runs of one level compared, mode by mode and corner by corner."""

import argparse
import sys
from pathlib import Path

PARTITION_PINS = ("u_hub/", "u_slice")


def slacks(path):
    """{(max or min, check, endpoint): (slack in ps, startpoint)} of a timing run's sta.tsv."""
    if not path.is_file():
        raise FileNotFoundError(f"{path}: missing")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            raise ValueError(f"{path}:{number}: unparsed slack line")
        found[(fields[1], fields[2], fields[5])] = (float(fields[4]) * 1000, fields[6])
    if not found:
        raise ValueError(f"{path}: no slack lines")
    return found


def through_partition(key, *paths):
    return key[2].startswith(PARTITION_PINS) or any(path[key][1].startswith(PARTITION_PINS) for path in paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, type=Path, help="output folder of the first run")
    parser.add_argument("--after", required=True, type=Path, help="output folder of the second run")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--modes", default="func,shift")
    args = parser.parse_args()

    status = 0
    print(f"slack of {args.after} less {args.before} (ps)")
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            name = f"{mode} {corner}"
            try:
                before = slacks(args.before / "timing" / mode / corner / "sta.tsv")
                after = slacks(args.after / "timing" / mode / corner / "sta.tsv")
            except (OSError, ValueError) as error:
                print(f"FAIL  {name}: {error}")
                status = 1
                continue
            if set(before) != set(after):
                print(f"FAIL  {name}: {len(set(before) ^ set(after))} endpoints are in one run only")
                status = 1
                continue
            print(f"{name}: {len(before)} endpoints")
            for kind in ("max", "min"):
                keys = [key for key in before if key[0] == kind]
                worst_before = min(keys, key=lambda key: before[key][0])
                worst_after = min(keys, key=lambda key: after[key][0])
                print(f"  {kind} worst: {before[worst_before][0]:.1f} then {after[worst_after][0]:.1f}, "
                      f"{after[worst_after][1]} to {worst_after[2]} ({worst_after[1]})")
                crossing = [key for key in keys if through_partition(key, before, after)]
                if crossing:
                    first = min(crossing, key=lambda key: before[key][0])
                    second = min(crossing, key=lambda key: after[key][0])
                    print(f"  {kind} worst through a partition pin: {before[first][0]:.1f} then "
                          f"{after[second][0]:.1f}, {after[second][1]} to {second[2]} ({second[1]})")
                changes = sorted((after[key][0] - before[key][0], key) for key in keys)
                moved = [key for change, key in changes if abs(change) > 0.5]
                elsewhere = [key for key in moved if not through_partition(key, before, after)]
                least, most = changes[0], changes[-1]
                print(f"  {kind} change: {least[0]:+.2f} at {before[least[1]][1]} to {least[1][2]} ({least[1][1]}, "
                      f"{before[least[1]][0]:.1f} then {after[least[1]][0]:.1f}), {most[0]:+.2f} at "
                      f"{before[most[1]][1]} to {most[1][2]} ({most[1][1]})")
                print(f"  {kind} endpoints moved over 0.5 ps: {len(moved)}, "
                      f"{len(elsewhere)} of them on no path through a partition pin")
    return status


if __name__ == "__main__":
    sys.exit(main())
