#!/usr/bin/env python3
"""SLVT share of the standard cells of each level and of the whole chip."""

import argparse
import json
import re
import signal
import sys
from collections import Counter
from pathlib import Path

LEVELS = ("rxv_slice", "rxv_hub", "rxv_top")
LIMIT_PCT = 32.0
CELL_NAME = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavor>R|L|SL|SRAM)$")
PHYSICAL = (("tap", re.compile(r"^TAPCELL")), ("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")))
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


class InputError(Exception):
    pass


# DEF components

def def_components(path):
    masters = []
    declared = None
    inside = False
    statement = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not inside:
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
            if match:
                declared = int(match.group(1))
                inside = True
            continue
        if text == "END COMPONENTS":
            if statement:
                raise InputError(f"{path}:{number}: component not closed before END COMPONENTS")
            break
        if not text:
            continue
        if not statement and not text.startswith("- "):
            raise InputError(f"{path}:{number}: unparsed line in COMPONENTS: {text}")
        statement = f"{statement} {text}".strip()
        if statement.endswith(";"):
            match = re.match(r"^-\s+(\S+)\s+(\S+)(\s+\+\s+.*)?\s*;$", statement)
            if not match:
                raise InputError(f"{path}:{number}: unparsed component: {statement}")
            masters.append(match.group(2))
            statement = ""
    else:
        if declared is None:
            raise InputError(f"{path}: no COMPONENTS section")
        raise InputError(f"{path}: no END COMPONENTS")
    if declared != len(masters):
        raise InputError(f"{path}: COMPONENTS declares {declared}, {len(masters)} read")
    return masters


# Verilog netlist

def netlist_instances(path, top):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = match.group(2)
    if top not in modules:
        raise InputError(f"{path}: no module {top}")
    masters = []
    body = modules[top]
    header_end = body.find(";")
    for statement in body[header_end + 1:].split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        match = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(.*\)\s*$", statement, re.S)
        if not match:
            raise InputError(f"{path}: unparsed statement in {top}: {' '.join(words)[:120]}")
        masters.append(match.group(1))
    return masters


# Counting

def classify(masters, macros, source):
    counted = Counter()
    excluded = Counter()
    for master in masters:
        match = CELL_NAME.match(master)
        if match:
            kind = next((name for name, pattern in PHYSICAL if pattern.match(master)), None)
            if kind:
                excluded[f"{kind} {master}"] += 1
            else:
                counted[match.group("flavor")] += 1
        elif master in macros:
            excluded[f"macro {master}"] += 1
        else:
            raise InputError(f"{source}: master {master} is neither a kit cell nor a listed macro")
    return counted, excluded


def level_source(build, level, allow_placed):
    layout = build / level / "layout"
    for name in ("final.def", "final.v"):
        if (layout / name).is_file():
            return layout / name, "final"
    if allow_placed and (layout / "placed.def").is_file():
        return layout / "placed.def", "placed"
    raise InputError(f"{level}: no final.def or final.v in {layout}"
                     + ("" if not allow_placed else ", nor placed.def"))


def read_level(path, top, macros):
    if path.suffix == ".def":
        masters = def_components(path)
    elif path.suffix == ".v":
        masters = netlist_instances(path, top)
    else:
        raise InputError(f"{path}: neither DEF nor Verilog")
    return classify(masters, macros, path)


def share(counted):
    total = sum(counted.values())
    return 100.0 * counted["SL"] / total if total else None


def row(name, counted, source, limit):
    total = sum(counted.values())
    value = share(counted)
    text = "n/a" if value is None else f"{value:.2f}"
    verdict = "FAIL" if value is None or value > limit else "pass"
    return (f"{name:<22} {source:<12} {total:>8} {counted['R']:>8} {counted['L']:>8} {counted['SL']:>8}"
            f" {text:>8} {verdict:>6}"), verdict == "pass"


def time_out(*_):
    raise TimeoutError("time-out")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--design", default="designs/rxv_top.json", type=Path,
                        help="design description whose macros list names the blocks to leave out")
    parser.add_argument("--input", action="append", default=[], metavar="LEVEL=FILE",
                        help="take this DEF or netlist for the level instead of the build's")
    parser.add_argument("--final-only", action="store_true", help="refuse the placed fallback")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help=argparse.SUPPRESS)
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()

    signal.signal(signal.SIGALRM, time_out)
    signal.alarm(options.timeout)

    macros = set(json.loads(options.design.read_text())["macros"])
    inputs = {}
    for entry in options.input:
        level, _, file = entry.partition("=")
        if not file:
            raise InputError(f"--input {entry}: expected LEVEL=FILE")
        path = Path(file)
        if not path.is_file():
            raise InputError(f"{level}: {path} does not exist")
        inputs[level] = (path, "given")
    if not inputs:
        for level in LEVELS:
            inputs[level] = level_source(options.build, level, not options.final_only)

    print(f"SLVT share of standard cells (master names ending _ASAP7_75t_SL), limit {options.limit:.0f}%")
    for level, (path, source) in inputs.items():
        print(f"  {level}: {path}" + (" (placed: no final layout yet)" if source == "placed" else ""))
    print()
    print(f"{'level':<22} {'layout':<12} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>8} {'':>6}")

    counts = {}
    exclusions = {}
    passed = True
    for level, (path, source) in inputs.items():
        counted, excluded = read_level(path, level, macros)
        counts[level] = counted
        exclusions[level] = excluded
        line, ok = row(level, counted, source, options.limit)
        print(line)
        passed &= ok

    if all(level in counts for level in LEVELS):
        copies = Counter()
        for entry, number in exclusions["rxv_top"].items():
            kind, master = entry.split(" ", 1)
            if kind == "macro" and master in ("rxv_slice", "rxv_hub"):
                copies[master] = number
        for partition in ("rxv_slice", "rxv_hub"):
            if copies[partition] == 0:
                raise InputError(f"rxv_top holds no instance of {partition}")
        whole = Counter()
        for level in LEVELS:
            for flavor, number in counts[level].items():
                whole[flavor] += number * copies.get(level, 1)
        sources = {source for _, source in inputs.values()}
        label = f"chip ({copies['rxv_slice']} slices)"
        line, ok = row(label, whole, "/".join(sorted(sources)), options.limit)
        print(line)
        passed &= ok

    print()
    print("Left out of the count:")
    for level, excluded in exclusions.items():
        groups = Counter()
        for entry, number in excluded.items():
            groups[entry.split(" ", 1)[0]] += number
        summary = ", ".join(f"{groups[kind]} {kind}" for kind in ("macro", "tap", "fill", "decap"))
        print(f"  {level}: {summary}")
        for entry, number in sorted(excluded.items()):
            print(f"    {number:>7} {entry}")

    sources = {source for _, source in inputs.values()}
    note = " (from placed layouts; final layouts not written yet)" if "placed" in sources else ""
    print()
    print(("PASS" if passed else "FAIL") + f" SLVT share{note}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL SLVT share: {type(error).__name__}: {error}")
        sys.exit(2)
