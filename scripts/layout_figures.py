#!/usr/bin/env python3
"""Placements, pins and power grid of the top, read from its routed DEF."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box_of, channels, read_def, read_lef_sizes  # noqa: E402

BLOCKS = ["u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_hub", "u_pll"]
CHANNEL_LIMIT_UM = 20.0
ROOT_GATES = ["u_slice_gate0", "u_slice_gate1", "u_slice_gate2", "u_slice_gate3", "u_merge_gate"]
# DEF orientations under the names that the layout scripts use
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MY90", "FW": "MX90"}
STRAP = re.compile(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
PIN_SHAPE = re.compile(r"\+ LAYER (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")


def read_pins(path, units):
    """Every signal pin's layer and box, in um."""
    pins, section, name, shape = {}, None, None, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "PINS":
                section = "PINS"
            elif section and words[:2] == ["END", "PINS"]:
                break
            elif section and words[0] == "-":
                name, shape = words[1], None
                if "POWER" in words or "GROUND" in words or "SPECIAL" in words:
                    name = None
            if section and name:
                match = PIN_SHAPE.search(line)
                if match:
                    shape = (match.group(1), [int(match.group(i)) / units for i in range(2, 6)])
                match = PIN_PLACE.search(line)
                if match and shape:
                    if match.group(3) != "N":
                        raise SystemExit(f"pin {name}: orientation {match.group(3)} is not read")
                    x, y = int(match.group(1)) / units, int(match.group(2)) / units
                    box = shape[1]
                    pins[name] = (shape[0], [x + box[0], y + box[1], x + box[2], y + box[3]])
    return pins


def read_straps(path, units):
    """Stripes of the special nets, with collinear pieces joined: {(net, layer, width, axis, at): [(low, high)]}."""
    pieces, section, net = defaultdict(list), False, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "SPECIALNETS":
                section = True
                continue
            if not section:
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                break
            if words[0] == "-":
                net = words[1]
            match = STRAP.search(line)
            if not match:
                continue
            layer, width = match.group(1), int(match.group(2)) / units
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            if x1 == x2:
                pieces[(net, layer, width, "x", x1 / units)].append((min(y1, y2) / units, max(y1, y2) / units))
            elif y1 == y2:
                pieces[(net, layer, width, "y", y1 / units)].append((min(x1, x2) / units, max(x1, x2) / units))
    joined = {}
    for key, spans in pieces.items():
        spans.sort()
        merged = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= merged[-1][1] + 1e-6:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        joined[key] = merged
    return joined


def port_groups(names):
    """Buses as name[high:low], in the order of first appearance."""
    bits, order = defaultdict(list), []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        if base not in bits:
            order.append(base)
        if match:
            bits[base].append(int(match.group(2)))
    return [f"{base}[{max(bits[base])}:{min(bits[base])}]" if bits[base] else base for base in order]


def pitch_of(positions):
    """The most common step between neighbours."""
    steps = Counter(round(b - a, 3) for a, b in zip(positions, positions[1:]))
    return steps.most_common(1)[0][0] if steps else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--pll-lef", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    units = 1000.0
    with open(args.def_file) as text:
        for line in text:
            if line.startswith("UNITS"):
                units = float(line.split()[3])
                break
    sizes = read_lef_sizes(args.lef + [args.pll_lef])
    out = [f"# Placements, pins and grid of {args.def_file}, written by scripts/layout_figures.py"]

    # Die
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    out.append(f"die {width:.3f} {height:.3f} area_um2 {width * height:.0f} aspect {width / height:.3f}")

    # Blocks
    boxes = {}
    for name in BLOCKS:
        component = design["components"].get(name)
        if component is None or component["x"] is None:
            raise SystemExit(f"{name} is not placed in {args.def_file}")
        boxes[name] = box_of(component, sizes)
        box = boxes[name]
        out.append(f"block {name} {component['master']} origin {box[0]:.3f} {box[1]:.3f} "
                   f"{ORIENTATIONS[component['orient']]} {component['status']} size {box[2] - box[0]:.3f} {box[3] - box[1]:.3f}")

    # Channels and strips
    # Gaps across the spine row, beside the PLL, are not channels.
    partitions = {name: box for name, box in boxes.items() if name != "u_pll"}
    found = {}
    for gap, lower, upper, extent in channels(partitions, boxes):
        if gap < CHANNEL_LIMIT_UM:
            found[(lower, upper)] = gap
    for (lower, upper), gap in sorted(found.items()):
        out.append(f"channel {lower} {upper} {gap:.3f}")
    out.append(f"strip east {die[2] - max(box[2] for box in boxes.values()):.3f}")
    out.append(f"strip north {die[3] - max(box[3] for box in boxes.values()):.3f}")
    out.append(f"strip south {min(box[1] for box in boxes.values()) - die[1]:.3f}")

    # Pins
    pins = read_pins(args.def_file, units)
    if not pins:
        raise SystemExit(f"no signal pins in {args.def_file}")
    sides = defaultdict(list)
    for name, (layer, box) in pins.items():
        if abs(box[0] - die[0]) < 1e-3:
            side, along = "west", (box[1], box[3])
        elif abs(box[2] - die[2]) < 1e-3:
            side, along = "east", (box[1], box[3])
        elif abs(box[1] - die[1]) < 1e-3:
            side, along = "south", (box[0], box[2])
        elif abs(box[3] - die[3]) < 1e-3:
            side, along = "north", (box[0], box[2])
        else:
            raise SystemExit(f"pin {name} is not on the die edge")
        sides[side].append((along[0], along[1], name, layer))
    for side in ("west", "east", "north", "south"):
        entries = sorted(sides[side])
        layers = " ".join(sorted({entry[3] for entry in entries}))
        out.append(f"pins {side} {layers} span {entries[0][0]:.3f} {max(e[1] for e in entries):.3f} "
                   f"count {len(entries)} ports {' '.join(port_groups(e[2] for e in entries))}")
    for name in ("core_clk_out", "ref_clk", "ring_clk"):
        layer, box = pins[name]
        out.append(f"pin {name} {layer} centre {(box[0] + box[2]) / 2:.3f} {(box[1] + box[3]) / 2:.3f}")

    # PLL pins and root gates
    pll = design["components"]["u_pll"]
    pll_box = boxes["u_pll"]
    pll_pins, current = {}, None
    with open(args.pll_lef) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current and current not in pll_pins:
                pll_pins[current] = [float(w) for w in words[1:5]]
            elif words[:1] == ["END"] and words[1:2] == [current]:
                current = None
    pll_width = sizes["core_pll"][0]
    for name in ("ref_clk", "clk_out", "lock"):
        rect = pll_pins[name]
        if pll["orient"] == "FN":
            rect = [pll_width - rect[2], rect[1], pll_width - rect[0], rect[3]]
        elif pll["orient"] != "N":
            raise SystemExit(f"u_pll orientation {pll['orient']} is not read")
        out.append(f"pll_pin {name} x {pll_box[0] + rect[0]:.3f} {pll_box[0] + rect[2]:.3f} "
                   f"y {pll_box[1] + rect[1]:.3f} {pll_box[1] + rect[3]:.3f}")
    gates = [component for name, component in design["components"].items()
             if name.split(".")[0] in ROOT_GATES and component["x"] is not None]
    if len(gates) != len(ROOT_GATES):
        raise SystemExit(f"found {len(gates)} root clock gates, expected {len(ROOT_GATES)}")
    gate_boxes = [box_of(component, sizes) for component in gates]
    out.append(f"root_gates x {min(b[0] for b in gate_boxes):.3f} {max(b[2] for b in gate_boxes):.3f} "
               f"y {min(b[1] for b in gate_boxes):.3f} {max(b[3] for b in gate_boxes):.3f}")

    # Power grid
    straps = read_straps(args.def_file, units)
    if not straps:
        raise SystemExit(f"no power stripes in {args.def_file}")
    for layer in ("M9", "M8"):
        for net in ("VDD", "VSS", "VDDPLL"):
            found = sorted((key, spans) for key, spans in straps.items() if key[0] == net and key[1] == layer)
            if not found:
                continue
            for width in sorted({key[2] for key, _ in found}):
                same = [(key, spans) for key, spans in found if key[2] == width]
                axis = same[0][0][3]
                positions = [key[4] for key, _ in same]
                line = (f"grid {layer} {net} width {width:.3f} along {'y' if axis == 'x' else 'x'} "
                        f"count {len(same)} from {positions[0]:.3f} to {positions[-1]:.3f} pitch {pitch_of(positions)}")
                out.append(line)
                # Straps of the top two layers that do not cross the whole die
                if layer in ("M9", "M8"):
                    full = (die[1], die[3]) if axis == "x" else (die[0], die[2])
                    for key, spans in same:
                        if len(spans) != 1 or spans[0][0] > full[0] + 1.0 or spans[0][1] < full[1] - 1.0:
                            pieces = " ".join(f"{low:.3f}-{high:.3f}" for low, high in spans)
                            out.append(f"grid_short {layer} {net} at {key[4]:.3f} spans {pieces}")
    # M7 pitch over each block and elsewhere
    regions = defaultdict(list)
    for (net, layer, width, axis, at), spans in straps.items():
        if layer != "M7" or axis != "x":
            continue
        for low, high in spans:
            middle = (low + high) / 2
            owner = next((name for name, box in partitions.items()
                          if box[0] <= at <= box[2] and box[1] <= middle <= box[3]), "top")
            kind = design["components"][owner]["master"] if owner != "top" else "top"
            regions[(kind, net)].append(at)
    for (kind, net), positions in sorted(regions.items()):
        positions = sorted(set(positions))
        out.append(f"grid_m7 over {kind} {net} pitch {pitch_of(positions)} count {len(positions)}")

    print("\n".join(out))


if __name__ == "__main__":
    main()
