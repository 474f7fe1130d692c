#!/usr/bin/env python3
"""Spare-cell groups of a routed level: count and area by kind, share, completeness and spread."""

import argparse
import os
import re
import sys
from collections import defaultdict

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
SHARE_MIN = 0.01
SHARE_MAX = 0.04
DISTANCE_MAX_UM = 30.0
SPARE_NAME = re.compile(r"spare_g(\d{3})_(\w+)")
COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;")


def read_mix(path):
    """Kind and master pairs between the braces, and the lines that are not such pairs."""
    mix, unparsed, state = {}, [], "before"
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            # Inside the braces a '#' line would be list items to Tcl, so it is no comment there.
            if not words or (words[0].startswith("#") and state != "inside"):
                continue
            if state == "before" and words == ["set", "spare_mix", "{"]:
                state = "inside"
            elif state == "inside" and words == ["}"]:
                state = "after"
            elif state == "inside" and len(words) == 2 and re.fullmatch(r"\w+", words[0]) \
                    and re.fullmatch(r"\w+", words[1]) and words[0] not in mix:
                mix[words[0]] = words[1]
            else:
                unparsed.append(f"{path}:{number}: '{line.strip()}'")
    if state != "after":
        unparsed.append(f"{path}: no complete 'set spare_mix {{...}}'")
    return mix, unparsed


def read_lef(paths):
    """Size and class of every macro."""
    macros = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"class": None, "size": None}
                elif macro and words[0] == "CLASS" and macros[macro]["class"] is None:
                    macros[macro]["class"] = words[1]
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return macros


def read_components(path):
    """Placed components of the DEF, with the lines of the section that were not read."""
    components, unparsed = [], []
    units, declared, inside, closed = 1000.0, None, False, False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1]) if len(words) == 3 and words[1].isdigit() and words[2] == ";" else None
                    if declared is None:
                        unparsed.append(f"{path}:{number}: '{line.strip()}'")
                continue
            if words == ["END", "COMPONENTS"]:
                closed = True
                break
            match = COMPONENT.fullmatch(line.strip())
            if not match:
                unparsed.append(f"{path}:{number}: '{line.strip()}'")
                continue
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
    if not closed:
        unparsed.append(f"{path}: no complete COMPONENTS section")
    elif not unparsed and declared != len(components):
        unparsed.append(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components, unparsed


def listing(items, count=4):
    items = list(items)
    text = "; ".join(items[:count])
    return text + (f"; and {len(items) - count} more" if len(items) > count else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--mix", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--boxes")
    arguments = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    def finish():
        print(f"{len(failures)} failed")
        return 1 if failures else 0

    print(f"# Spare cells of {arguments.level} in {arguments.def_file}, written by scripts/spare_cells.py")

    # Inputs
    if arguments.odb:
        check(os.path.isfile(arguments.odb), f"database {arguments.odb} present")
    check(os.path.isfile(arguments.def_file), f"DEF {arguments.def_file} present")
    absent = [path for path in [arguments.mix] + arguments.lef if not os.path.isfile(path)]
    check(not absent, f"mix and LEF files present ({', '.join(absent) or 'all'})")
    if not os.path.isfile(arguments.def_file) or absent:
        return finish()

    mix, mix_unparsed = read_mix(arguments.mix)
    check(not mix_unparsed and mix, f"spare mix read: {len(mix)} kinds, unparsed line: {listing(mix_unparsed) or 'none'}")
    components, def_unparsed = read_components(arguments.def_file)
    check(not def_unparsed, f"COMPONENTS read: {len(components)} placed, unparsed line: {listing(def_unparsed) or 'none'}")
    macros = read_lef(arguments.lef)
    unknown = sorted({master for _, master, *_ in components if master not in macros}
                     | {master for master in mix.values() if master not in macros})
    check(not unknown, f"every master has a LEF view ({listing(unknown) or 'all'})")
    if unknown:
        return finish()

    # Cells by role
    cells, blocks, spares = [], defaultdict(int), []
    for name, master, x, y, orient in components:
        if macros[master]["class"] != "CORE":
            blocks[master] += 1
            continue
        if master.startswith(PHYSICAL) and not name.startswith("spare_"):
            continue
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cell = {"name": name, "master": master, "box": (x, y, x + width, y + height), "area": width * height}
        cells.append(cell)
        if name.startswith("spare_"):
            spares.append(cell)
    cell_area = sum(cell["area"] for cell in cells)
    print(f"info  {len(cells)} standard cells, {cell_area:.3f} um2 (fill, decap and taps apart, spares counted); "
          f"blocks: {', '.join(f'{count} {master}' for master, count in sorted(blocks.items())) or 'none'}")

    # Names, kinds and masters
    groups = defaultdict(dict)
    misnamed, off_kind, off_master = [], [], []
    for cell in spares:
        match = SPARE_NAME.fullmatch(cell["name"])
        if not match:
            misnamed.append(cell["name"])
            continue
        number, kind = match.groups()
        if kind not in mix:
            off_kind.append(f"{cell['name']} of kind {kind}")
        elif cell["master"] != mix[kind]:
            off_master.append(f"{cell['name']} is {cell['master']}, not {mix[kind]}")
        groups[f"spare_g{number}"][kind] = cell

    # Count and area by kind
    print(f"{'kind':8} {'master':24} {'count':>6} {'area_um2':>10}")
    for kind, master in mix.items():
        found = [group[kind] for group in groups.values() if kind in group]
        print(f"{kind:8} {master:24} {len(found):6d} {sum(cell['area'] for cell in found):10.3f}")
    counted = sum(len([kind for kind in group if kind in mix]) for group in groups.values())
    if counted < len(spares):
        print(f"{'other':33} {len(spares) - counted:6d}")
    spare_area = sum(cell["area"] for cell in spares)
    print(f"{'total':33} {len(spares):6d} {spare_area:10.3f}")

    check(bool(spares), f"spare cells present ({len(spares)} named spare_*)")
    check(not misnamed, f"every spare named spare_g<NNN>_<kind> ({listing(misnamed) or 'all'})")
    check(not off_kind, f"every spare's kind in the mix ({listing(off_kind) or 'all'})")
    check(not off_master, f"every spare's master is its kind's ({listing(off_master) or 'all'})")

    # Groups
    lacking = {}
    boxes = {}
    for group, members in sorted(groups.items()):
        missing = [kind for kind in mix if kind not in members]
        if missing:
            lacking[group] = missing
        member_boxes = [cell["box"] for cell in members.values()]
        boxes[group] = (min(b[0] for b in member_boxes), min(b[1] for b in member_boxes),
                        max(b[2] for b in member_boxes), max(b[3] for b in member_boxes))
    complete = [group for group in sorted(groups) if group not in lacking]
    faults = [group + " lacks " + ", ".join(kinds) for group, kinds in lacking.items()]
    check(not lacking, f"every group complete: {len(complete)} of {len(groups)} ({listing(faults) or 'all'})")
    if boxes:
        widest = max(boxes, key=lambda group: (boxes[group][2] - boxes[group][0]) + (boxes[group][3] - boxes[group][1]))
        box = boxes[widest]
        print(f"info  largest group {widest}, {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um")

    # Amount
    share = spare_area / cell_area if cell_area else 0.0
    check(SHARE_MIN <= share <= SHARE_MAX, f"spare share {100 * share:.2f}% ({spare_area:.3f} of {cell_area:.3f} um2) "
          f"within {100 * SHARE_MIN:.0f}% to {100 * SHARE_MAX:.0f}%")

    # Spread: from each cell's centre to the nearest point of a complete group's box
    farthest, distance = None, None
    if complete:
        complete_boxes = [boxes[group] for group in complete]
        distance = -1.0
        for cell in cells:
            x = (cell["box"][0] + cell["box"][2]) / 2
            y = (cell["box"][1] + cell["box"][3]) / 2
            nearest = min(max(b[0] - x, 0.0, x - b[2]) + max(b[1] - y, 0.0, y - b[3]) for b in complete_boxes)
            if nearest > distance:
                farthest, distance = (cell, x, y), nearest
        cell, x, y = farthest
        check(distance <= DISTANCE_MAX_UM, f"largest distance to a complete group {distance:.3f} um, "
              f"{cell['name']} ({cell['master']}) at {x:.3f} {y:.3f}, within {DISTANCE_MAX_UM:.0f} um")
    else:
        check(False, "largest distance to a complete group: no complete group")

    # Group boxes for the picture
    if arguments.boxes:
        with open(arguments.boxes, "w") as out:
            for group, box in sorted(boxes.items()):
                state = "incomplete" if group in lacking else "complete"
                out.write(f"group {group} {state} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}\n")
            if farthest:
                cell = farthest[0]
                out.write(f"farthest {' '.join(f'{v:.3f}' for v in cell['box'])}\n")

    where = f"{distance:.3f} um, {farthest[0]['name']} at {farthest[1]:.3f} {farthest[2]:.3f}" if farthest else "none"
    print(f"summary  {arguments.level}  spares {len(spares)}  area {spare_area:.3f} um2  share {100 * share:.2f}%  "
          f"groups {len(groups)} ({len(complete)} complete)  largest distance {where}")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
