#!/usr/bin/env python3
"""Writes a level's hand-off SDC for one mode and corner: the committed SDC with the sign-off
procedure file's source line and each at_mean_arrival call replaced by the words that the budget
session (scripts/handoff_budgets.tcl) recorded, so that the file reads alone in any timer.
The recorded reference pins must be those that the sign-off run of the same corner used."""

import argparse
import re
import sys
from pathlib import Path

ARRIVAL_PROCS = "/opt/signoff/sdc.tcl"
SOURCE_PROCS = re.compile(r"^\s*source\s+" + re.escape(ARRIVAL_PROCS) + r"\s*$")
BUDGET = re.compile(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
# What no hand-off SDC may keep: the procedure file, its procs, or a file from elsewhere
FORBIDDEN = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/signoff|::clock_arrival")
SOURCE = re.compile(r"^\s*source\s+(.*)$")
LOCAL_SOURCE = re.compile(r"^\[file join \[file dirname \[info script\]\] ([\w.]+)\]$")
# A delay line of write_sdc, with its clock and reference pin
EFFECTIVE = re.compile(r"-clock \[get_clocks (?:\{([^}]+)\}|([^\s\]]+))\].*-reference_pin \[get_pins (?:\{([^}]+)\}|([^\s\]]+))\]")


class HandoffError(Exception):
    pass


def read_record(path):
    """{clock: (pin or None, mean ps)} from the budget session's record, which must end in 'end'."""
    lines = Path(path).read_text().splitlines() if Path(path).is_file() else []
    if not lines or lines[-1] != "end":
        raise HandoffError(f"{path}: missing or unfinished, so the budget session did not end")
    budgets = {}
    head = {}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("level", "corner", "sdc"):
            head[words[0]] = words[1]
        elif len(words) == 5 and words[0] == "budget" and words[2] == "pin":
            budgets[words[1]] = (words[3], float(words[4]))
        elif len(words) == 4 and words[0] == "budget" and words[2] == "clock":
            budgets[words[1]] = (None, float(words[3]))
        else:
            raise HandoffError(f"{path}:{number}: unparsed line: {line}")
    return head, budgets


def signoff_pins(path):
    """{clock: set of reference pins} of the sign-off run's effective SDC."""
    if not Path(path).is_file():
        raise HandoffError(f"{path}: missing, so the budgets cannot be checked against the sign-off run")
    pins = {}
    for line in Path(path).read_text().splitlines():
        found = EFFECTIVE.search(line)
        if found:
            clock = found.group(1) or found.group(2)
            pins.setdefault(clock, set()).add(found.group(3) or found.group(4))
    return pins


def cross_check(budgets, effective):
    faults = []
    signed = signoff_pins(effective)
    for clock, (pin, _) in sorted(budgets.items()):
        used = signed.get(clock, set())
        if pin is None and used:
            faults.append(f"{clock}: no reference pin here, the sign-off run used {', '.join(sorted(used))}")
        elif pin is not None and used != {pin}:
            faults.append(f"{clock}: reference pin {pin} here, the sign-off run used "
                          f"{', '.join(sorted(used)) or 'none'} ({effective})")
    for clock in sorted(set(signed) - set(budgets)):
        faults.append(f"{clock}: the sign-off run used a reference pin, and the SDC asked for none here")
    return faults


def resolve(text, budgets, sdc):
    """The committed text with the procedure file's lines resolved; every other line is kept."""
    out = []
    asked = set()
    source_lines = 0
    for number, line in enumerate(text.splitlines(), 1):
        if SOURCE_PROCS.match(line):
            source_lines += 1
            out.append(f"# Here the committed SDC sources {ARRIVAL_PROCS}; its at_mean_arrival calls are resolved below.")
            continue
        budget = BUDGET.match(line)
        if budget:
            indent, variable, clock = budget.groups()
            if clock not in budgets:
                raise HandoffError(f"{sdc}:{number}: the budget session recorded no call for {clock}")
            pin, mean = budgets[clock]
            asked.add(clock)
            if pin is None:
                out.append(f"{indent}set {variable} [list -clock {clock}]")
            else:
                out.append(f"# {clock}: register clock arrival {mean:.3f} ps on average, the reference pin's is nearest to it")
                out.append(f"{indent}set {variable} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]")
            continue
        if FORBIDDEN.search(line) and not line.lstrip().startswith("#"):
            raise HandoffError(f"{sdc}:{number}: the hand-off cannot resolve this line: {line.strip()}")
        source = SOURCE.match(line)
        if source and not LOCAL_SOURCE.match(source.group(1).strip()):
            raise HandoffError(f"{sdc}:{number}: sources a file outside the level's folder: {line.strip()}")
        out.append(line)
    if source_lines != 1:
        raise HandoffError(f"{sdc}: sources {ARRIVAL_PROCS} {source_lines} times, not once")
    unused = set(budgets) - asked
    if unused:
        raise HandoffError(f"{sdc}: the budget session recorded calls that the text lacks: {', '.join(sorted(unused))}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the committed SDC of the level and mode")
    parser.add_argument("--record", required=True, help="the budget session's record")
    parser.add_argument("--effective", required=True, help="the sign-off run's effective SDC of the mode and corner")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--commit", required=True, help="commit of the checkout, with -dirty where it differs")
    parser.add_argument("--layout", action="append", default=[], metavar="TEXT",
                        help="a line naming an input of the resolution and its sha256")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        head, budgets = read_record(args.record)
        if head.get("level") != args.level or head.get("corner") != args.corner or head.get("sdc") != args.sdc:
            raise HandoffError(f"{args.record}: a record of {head}, not of {args.level} {args.corner} {args.sdc}")
        faults = cross_check(budgets, args.effective)
        if faults:
            raise HandoffError(f"{args.level} {args.mode} {args.corner}: the budgets differ from the sign-off run's: "
                               + "; ".join(faults))
        body = resolve(Path(args.sdc).read_text(), budgets, args.sdc)
    except HandoffError as error:
        print(f"handoff SDC: {error}", file=sys.stderr)
        return 1

    header = [
        f"# {args.level}, {args.mode} mode, {args.corner} corner: hand-off SDC, written by make handoff",
        f"# Commit {args.commit}; the text of {args.sdc} with the port budgets resolved on the layout:",
        *(f"#   {line}" for line in args.layout),
        "# The budgets count from the reference pins that at_mean_arrival (the sign-off command's",
        "# /opt/signoff/sdc.tcl) chose on this layout at this corner, the same as the sign-off run's.",
        "# It sources only files of this folder. Time the level with the SPEF of the same corner.",
        "",
    ]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    new = out.with_name(out.name + ".new")
    new.write_text("\n".join(header + body) + "\n")
    new.rename(out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
