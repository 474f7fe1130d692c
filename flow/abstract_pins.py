#!/usr/bin/env python3
"""Give a partition abstract's signal pins the blockage shapes that are their own metal.

The abstract keeps the real shapes near the edge as blockages, the pin's own wire too, so
that a pin of 84 nm ends against a blockage of its own net just inside it. A top router
or checker then reads the top wire's line end at the pin's inner end against another
net's metal (an end-of-line keep-out). A blockage rectangle on the pin's layer that
overlaps the pin or abuts it along an edge is metal of the pin's net, since any other
net there would short to it; such a rectangle moves into the pin's port. It moves only
when it lies wholly within the edge band that the abstract keeps in detail and touches
no other pin, so that the closed interior is never taken for a pin.

Usage: abstract_pins.py --edge 2.0 IN.lef OUT.lef
"""

import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


class AbstractError(Exception):
    pass


def parse_rect(line, where):
    match = RECT.match(line)
    if not match:
        raise AbstractError(f"{where}: unparsed line: {line.strip()}")
    return tuple(float(value) for value in match.groups())


def touches(a, b):
    """Overlap with positive area, or a shared edge of positive length."""
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx >= 0 and dy >= 0 and (dx > 0 or dy > 0)


def in_band(rect, size, edge):
    """Wholly within the band of the given width along one of the edges."""
    width, height = size
    return rect[2] <= edge or rect[0] >= width - edge or rect[3] <= edge or rect[1] >= height - edge


def process(lines, edge):
    size = None
    pins = []          # (name, use, [(layer, rect, index of the RECT line)])
    obs = []           # (layer, rect, index)
    port_end = {}      # pin name -> index of the END line of its last PORT
    pin = None
    use = None
    layer = None
    section = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"line {index + 1}"
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, section = words[1], "SIGNAL", "pin"
            pins.append((pin, [], []))
        elif words[0] == "USE" and section == "pin":
            pins[-1][1].append(words[1])
        elif words[0] == "PORT" and section == "pin":
            section = "port"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            match = LAYER.match(line)
            if not match:
                raise AbstractError(f"{where}: unparsed line: {line.strip()}")
            layer = match.group(1)
        elif words[0] == "RECT":
            rect = parse_rect(line, where)
            if section == "port":
                pins[-1][2].append((layer, rect, index))
            elif section == "obs":
                obs.append((layer, rect, index))
            elif section is not None:
                raise AbstractError(f"{where}: a RECT outside a port or the blockages")
        elif words[0] == "END" and section == "port":
            port_end[pin] = index
            section = "pin"
        elif words[0] == "END" and section == "obs":
            section = None
        elif words[0] not in ("DIRECTION", "USE", "SHAPE", "END", "MACRO", "CLASS", "ORIGIN",
                              "FOREIGN", "SYMMETRY", "SITE", "VERSION", "BUSBITCHARS",
                              "DIVIDERCHAR", "UNITS", "DATABASE", "PROPERTYDEFINITIONS",
                              "LIBRARY", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "MASK"):
            raise AbstractError(f"{where}: unparsed line: {line.strip()}")
    if size is None:
        raise AbstractError("the abstract has no SIZE")
    if not obs:
        raise AbstractError("the abstract has no blockages")

    signal_pins = [(name, shapes) for name, uses, shapes in pins
                   if not (set(uses) & {"POWER", "GROUND"})]
    moved = {}         # obs index -> pin name
    for layer, rect, index in obs:
        if not in_band(rect, size, edge):
            continue
        owners = {name for name, shapes in signal_pins
                  for pin_layer, pin_rect, _ in shapes
                  if pin_layer == layer and touches(rect, pin_rect)}
        if len(owners) == 1:
            moved[index] = owners.pop()
    additions = {}
    for index, name in moved.items():
        additions.setdefault(port_end[name], []).append(index)

    out = []
    for index, line in enumerate(lines):
        if index in moved:
            continue
        if index in additions:
            by_layer = {}
            for obs_index in additions[index]:
                layer = next(layer for layer, _, i in obs if i == obs_index)
                by_layer.setdefault(layer, []).append(lines[obs_index].strip())
            for layer, rects in by_layer.items():
                out.append(f"      LAYER {layer} ;\n")
                out.extend(f"        {rect}\n" for rect in rects)
        out.append(line)
    return out, len(moved), len({name for name in moved.values()})


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--edge", type=float, required=True, help="edge band kept in detail, um")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    try:
        with open(args.source) as handle:
            lines = handle.readlines()
        out, shapes, pins = process(lines, args.edge)
    except (OSError, AbstractError, ValueError) as error:
        print(f"abstract_pins: {error}", file=sys.stderr)
        return 1
    with open(args.target, "w") as handle:
        handle.writelines(out)
    print(f"abstract_pins: {shapes} blockage shapes moved into {pins} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
