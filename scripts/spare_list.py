#!/usr/bin/env python3
"""Spare-cell list of a routed level for the hand-off: instance, master, location and group."""
import argparse
import re
import sys

NAME = re.compile(r"^spare_(g\d{3})_[a-z0-9]+$")
COMPONENT = re.compile(r"^- (\S+) (\S+)\s.*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = open(args.def_file).read()
    except OSError as error:
        sys.exit(f"spare list: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start, end = text.find("\nCOMPONENTS"), text.find("\nEND COMPONENTS")
    if not units or start < 0 or end < 0:
        sys.exit(f"spare list: {args.def_file} has no units or no COMPONENTS section")
    scale = float(units.group(1))

    # Components may run over several lines; each ends with a semicolon
    rows = []
    for entry in text[text.index("\n", start + 1):end].split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- spare_"):
            continue
        match = COMPONENT.match(entry)
        name = match and NAME.match(match.group(1))
        if not name:
            sys.exit(f"spare list: unparsed spare: {entry[:80]}")
        instance, master, x, y, orient = match.groups()
        rows.append((instance, master, int(x) / scale, int(y) / scale, orient, name.group(1)))
    if not rows:
        sys.exit(f"spare list: no spare in {args.def_file}")

    with open(args.out, "w") as handle:
        handle.write(f"# Spare cells of {args.def_file}, written by scripts/spare_list.py\n")
        handle.write("instance,master,x_um,y_um,orientation,group\n")
        for row in sorted(rows):
            handle.write("%s,%s,%.3f,%.3f,%s,%s\n" % row)
    print(f"spare list: {len(rows)} spares in {len({row[5] for row in rows})} groups, {args.out}")


if __name__ == "__main__":
    main()
