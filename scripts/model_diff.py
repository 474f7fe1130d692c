#!/usr/bin/env python3
"""Difference between two timing models of one level and corner, on the arcs that the top times."""

import argparse
import re
import sys
from pathlib import Path

# Slews and load at which every arc is read (ps, fF)
REFERENCE_SLEW = 20.0
REFERENCE_LOAD = 10.0


class ModelError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(path):
    """Nested groups as (name, arguments, attributes, children)."""
    root = ("root", [], {}, [])
    stack = [root]
    words = []
    for match in tokens(Path(path).read_text()):
        word = match.group(0)
        if word == "{":
            name, arguments = words[0], [w.strip('"') for w in words[1:] if w not in "(),"]
            group = (name, arguments, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            words = []
        elif word == "}":
            stack.pop()
            words = []
        elif word == ";":
            if len(words) >= 3 and words[1] == ":":
                stack[-1][2][words[0]] = " ".join(words[2:]).strip('"')
            elif len(words) >= 2:
                stack[-1][2].setdefault(words[0], []).append([w.strip('"') for w in words[1:] if w not in "(),"])
            words = []
        else:
            words.append(word)
    if len(stack) != 1:
        raise ModelError(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in text.split(",")]


def table(group, templates):
    """A table group as (index_1, index_2, rows)."""
    name, arguments, attributes, _ = group
    template = templates.get(arguments[0] if arguments else "scalar", {})
    index_1 = numbers(attributes["index_1"][0][0]) if "index_1" in attributes else template.get("index_1")
    index_2 = numbers(attributes["index_2"][0][0]) if "index_2" in attributes else template.get("index_2")
    rows = [numbers(row) for row in attributes["values"][0]]
    if len(rows) == 1 and index_2 is None:
        rows = [[value] for value in rows[0]]
    return index_1, index_2, rows


def between(index, value):
    if index is None or len(index) == 1:
        return 0, 0, 0.0
    position = 0
    while position < len(index) - 2 and value > index[position + 1]:
        position += 1
    span = index[position + 1] - index[position]
    return position, position + 1, (value - index[position]) / span if span else 0.0


def lookup(entry, first, second):
    index_1, index_2, rows = entry
    if index_1 is None:
        return rows[0][0]
    low_1, high_1, part_1 = between(index_1, first)
    low_2, high_2, part_2 = between(index_2, second)
    top = rows[low_1][low_2] + (rows[low_1][high_2] - rows[low_1][low_2]) * part_2
    bottom = rows[high_1][low_2] + (rows[high_1][high_2] - rows[high_1][low_2]) * part_2
    return top + (bottom - top) * part_1


def arcs(path):
    """{(pin, kind): value at the reference point}, the worse of rise and fall for each kind."""
    root = parse(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ModelError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            templates[group[1][0]] = {key: numbers(group[2][key][0][0]) for key in ("index_1", "index_2") if key in group[2]}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ModelError(f"{path}: {len(cells)} cells")
    pins = [group for group in cells[0][3] if group[0] == "pin"]
    for bus in (group for group in cells[0][3] if group[0] == "bus"):
        pins += [group for group in bus[3] if group[0] == "pin"]
    found = {}
    for pin in pins:
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type")
            early = "sdf_cond" in timing[2]
            tables = {group[0]: table(group, templates) for group in timing[3]}
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [lookup(tables[t], REFERENCE_SLEW, 0) for t in ("cell_rise", "cell_fall") if t in tables]
                label = kind
            elif kind == "rising_edge":
                values = [lookup(tables[t], REFERENCE_SLEW, REFERENCE_LOAD) for t in ("cell_rise", "cell_fall") if t in tables]
                label = "clock_to_output_min" if early else "clock_to_output_max"
            elif kind in ("setup_rising", "hold_rising"):
                values = [lookup(tables[t], REFERENCE_SLEW, REFERENCE_SLEW)
                          for t in ("rise_constraint", "fall_constraint") if t in tables]
                label = kind.split("_")[0]
            else:
                continue
            if not values:
                raise ModelError(f"{path}: pin {pin[1][0]}, {kind} has no table")
            value = min(values) if label in ("min_clock_tree_path", "clock_to_output_min") else max(values)
            key = (pin[1][0], label, timing[2].get("related_pin", ""))
            if key in found:
                value = min(value, found[key]) if label in ("min_clock_tree_path", "clock_to_output_min") else max(value, found[key])
            found[key] = value
    if not found:
        raise ModelError(f"{path}: no arcs read")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="model written from the layout flow's SPEF")
    parser.add_argument("--after", required=True, help="model written from the sign-off run's SPEF")
    parser.add_argument("--name", required=True, help="level and corner, for the heading")
    args = parser.parse_args()
    try:
        before, after = arcs(args.before), arcs(args.after)
    except (ModelError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {args.name}: {error}")
        return 1
    if set(before) != set(after):
        print(f"FAIL  {args.name}: the models differ in their arcs: "
              f"{sorted(set(before) ^ set(after))[:5]}")
        return 1

    print(f"{args.name}: after less before, at {REFERENCE_SLEW:g} ps slews and {REFERENCE_LOAD:g} fF (ps)")
    print(f"  before {args.before}")
    print(f"  after  {args.after}")
    print(f"{'arc':<22} {'arcs':>5} {'least':>8} {'most':>8}  pins of the least and the most")
    for label in ("min_clock_tree_path", "max_clock_tree_path", "clock_to_output_min",
                  "clock_to_output_max", "setup", "hold"):
        keys = sorted(key for key in before if key[1] == label)
        if not keys:
            continue
        changes = sorted((after[key] - before[key], key) for key in keys)
        least, most = changes[0], changes[-1]
        print(f"{label:<22} {len(keys):>5} {least[0]:>+8.2f} {most[0]:>+8.2f}  "
              f"{least[1][0]} ({least[1][2]}), {most[1][0]} ({most[1][2]})")
    for label, pick in (("clock_to_output_max", max), ("clock_to_output_min", min)):
        keys = [key for key in before if key[1] == label]
        if keys:
            first = pick(keys, key=lambda key: before[key])
            second = pick(keys, key=lambda key: after[key])
            word = "worst" if pick is max else "best"
            print(f"{word} {label}: before {before[first]:.2f} at {first[0]}, after {after[second]:.2f} at {second[0]}, "
                  f"change {after[second] - before[first]:+.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
