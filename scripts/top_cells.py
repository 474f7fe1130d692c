#!/usr/bin/env python3
"""Count, area and leakage of the routed top's own cells, from the sessions of scripts/top_cells.tcl."""

import argparse
import sys
from pathlib import Path

GROUPS = ["cell", "hold", "fill", "decap", "tap", "block"]
FLAVORS = [("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")]
KEYS = ["corner", "odb", "spef", *GROUPS, "vt", "leakage_w", "design_area_um2", "state_origin"]

# report_design_area prints whole um2, and it counts the taps and blocks but no fill or decap.
AREA_TOLERANCE = 1.0


class Failure(Exception):
    pass


def number(text, where, kind=float):
    try:
        return kind(text)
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


def read_summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        raise Failure(f"missing input: {path}")
    lines = path.read_text().splitlines()
    # Kept copies under tests/cases say where they came from in heading lines.
    while lines and lines[0].startswith("# "):
        lines.pop(0)
    if not lines or lines[-1] != "end":
        raise Failure(f"{path}: no end line, the session stopped early")
    summary = {"vt": {}, "state_origin": {}}
    heading = len(path.read_text().splitlines()) - len(lines)
    for number_of_line, line in enumerate(lines[:-1], heading + 1):
        where = f"{path}:{number_of_line}"
        fields = line.split()
        key = fields[0] if fields else ""
        if key in ("corner", "odb", "spef") and len(fields) == 2:
            summary[key] = fields[1]
        elif key in GROUPS and len(fields) == 3:
            summary[key] = (number(fields[1], where, int), number(fields[2], where))
        elif key == "vt" and len(fields) == 5 and fields[1] in dict(FLAVORS):
            summary["vt"][fields[1]] = (number(fields[2], where, int), number(fields[3], where),
                                        number(fields[4], where))
        elif key == "leakage_w" and len(fields) == 3:
            summary[key] = (number(fields[1], where), number(fields[2], where))
        elif key == "design_area_um2" and len(fields) == 2:
            summary[key] = number(fields[1], where)
        elif key == "state_origin" and len(fields) == 3:
            summary["state_origin"][fields[1]] = number(fields[2], where, int)
        else:
            raise Failure(f"{where}: unparsed line '{line}'")
    absent = [key for key in KEYS if key not in summary]
    absent += [flavor for flavor, _ in FLAVORS if flavor not in summary["vt"]]
    if absent:
        raise Failure(f"{path}: no {', '.join(absent)}")
    return summary


def check(runs):
    first = runs[0][1]
    for corner, summary in runs:
        if summary["corner"] != corner:
            raise Failure(f"the {corner} session reports corner {summary['corner']}")
        for key in ["odb", *GROUPS]:
            if summary[key] != first[key]:
                raise Failure(f"{key} differs between {runs[0][0]} and {corner}: {first[key]} and {summary[key]}")
        total, hold = summary["leakage_w"]
        if total <= 0 or (summary["hold"][0] and hold <= 0):
            raise Failure(f"no leakage read at {corner}")
        if sum(count for count, _, _ in summary["vt"].values()) != summary["cell"][0] + summary["hold"][0]:
            raise Failure(f"the flavors at {corner} do not add up to the own cells")
    counted = sum(first[key][1] for key in ("cell", "hold", "tap", "block"))
    if abs(counted - first["design_area_um2"]) > AREA_TOLERANCE:
        raise Failure(f"report_design_area gives {first['design_area_um2']:.0f} um2, the own cells, taps and "
                      f"blocks {counted:.2f} um2")
    return counted


def table(runs, counted):
    first = runs[0][1]
    corners = [corner for corner, _ in runs]
    cells = first["cell"][0] + first["hold"][0]
    area = first["cell"][1] + first["hold"][1]
    lines = [f"Own cells of {first['odb']}, partitions and PLL left out"]
    lines += [f"  {corner} parasitics: {summary['spef']}" for corner, summary in runs]
    lines.append("")
    lines.append(f"{'':<16}{'cells':>8}{'area (um2)':>13}" + "".join(f"{'leakage ' + c + ' (uW)':>19}" for c in corners))

    def row(label, count, row_area, leakages):
        return f"{label:<16}{count:>8,}{row_area:>13,.2f}" + "".join(f"{value:>19}" for value in leakages)

    def share(part, whole):
        return f"{part * 1e6:.3f} ({100 * part / whole:.2f}%)"

    lines.append(row("own cells", cells, area, [f"{s['leakage_w'][0] * 1e6:.3f}" for _, s in runs]))
    lines.append(row("  hold buffers", *first["hold"], [share(s["leakage_w"][1], s["leakage_w"][0]) for _, s in runs]))
    for flavor, name in FLAVORS:
        count, flavor_area, _ = first["vt"][flavor]
        lines.append(row(f"  {name}", count, flavor_area,
                         [share(s["vt"][flavor][2], s["leakage_w"][0]) for _, s in runs]))
    lines.append("")
    lines.append("Left out of the totals: " + ", ".join(
        f"{label} {first[key][0]:,} ({first[key][1]:,.2f} um2)"
        for key, label in (("fill", "fill"), ("decap", "decap"), ("tap", "taps"), ("block", "blocks"))))
    lines.append(f"Area check: report_design_area {first['design_area_um2']:,.0f} um2, own cells, taps and blocks "
                 f"{counted:,.2f} um2")
    origins = ", ".join(f"{origin} {pins:,}" for origin, pins in sorted(first["state_origin"].items()))
    lines.append(f"Leakage with every input port and block output held low (pin states: {origins})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", metavar=("CORNER", "FOLDER"), required=True)
    args = parser.parse_args()
    try:
        runs = []
        for corner, folder in args.run:
            read_status(Path(folder))
            runs.append((corner, read_summary(Path(folder))))
        counted = check(runs)
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1
    print("\n".join(table(runs, counted)))
    print("PASS  top cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
