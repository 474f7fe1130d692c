#!/usr/bin/env python3
"""Hold a placed design and the layout settings to the floorplan and scan rules."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

SRAM_MASTERS = ("fakeram_", "fakeregfile_")
SRAM_ORIENTATIONS = {"N", "FN"}
PIN_CHANNEL_UM = 5.0
DIE_ASPECT = 1.6
DIE_ASPECT_TOLERANCE = 0.01
CHANNEL_MAX_UM = 12.0
PLL_MASTER = "core_pll"
UTILIZATION_TOLERANCE = 0.04
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SYNCHRONIZER = re.compile(r"(^|[./])sync_(first|second)(\\?\[[0-9]+\\?\])?(\$.*)?$")

# Settings the check reads from a level's Tcl file
SETTINGS = [
    "die_width", "die_height", "target_utilization", "min_layer", "max_layer",
    "grid_pin_layer", "pin_plan", "routing_keepouts", "cut_keepouts", "pll_halo", "root_gates",
    "partition_views",
]


def read_settings(path, platform):
    """Source the settings in a plain Tcl shell and return the variables we need."""
    script = "\n".join([
        "set platform {%s}" % platform,
        "set flow_dir {%s}" % os.path.dirname(os.path.abspath(path)),
        "proc microns {value} { return $value }",
        "source {%s}" % path,
        "foreach name {%s} {" % " ".join(SETTINGS),
        "    if {[info exists $name]} {",
        "        puts \"$name\\t[string map {\\n { }} [set $name]]\"",
        "    }",
        "}",
    ])
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"settings {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def tcl_list(text):
    """Split a Tcl list (braces only, which is all the settings use)."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
    if depth != 0:
        raise SystemExit(f"unbalanced Tcl list: {text[:60]}")
    if word:
        items.append(word)
    return items


def read_lef_sizes(paths):
    sizes, pin_edges = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "special_layers": set()}
    section = None
    units = 1000.0
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = [n / units for n in numbers[:4]]
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                design["components"][words[1]] = {
                    "master": words[2],
                    "status": match.group(1) if match else "UNPLACED",
                    "x": int(match.group(2)) / units if match else None,
                    "y": int(match.group(3)) / units if match else None,
                    "orient": match.group(4) if match else None,
                }
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "layers": [], "special": "SPECIAL" in words or "POWER" in words or "GROUND" in words}
                    design["pins"][words[1]] = pin
                match = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and pin:
                    pin["layers"].append(match.group(1))
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin:
                    pin["x"] = int(match.group(2)) / units
                    pin["y"] = int(match.group(3)) / units
            elif section == "BLOCKAGES":
                match = re.search(r"- LAYER (\w+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    box = [int(match.group(i)) / units for i in range(2, 6)]
                    design["blockages"].append((match.group(1), box))
            elif section == "SPECIALNETS":
                for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d|Pad) ", line):
                    design["special_layers"].add(layer)
    return design


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def free_spans(span, covers):
    spans = [span]
    for low, high in covers:
        spans = [piece for begin, end in spans for piece in ((begin, min(end, low)), (max(begin, high), end))
                 if piece[1] - piece[0] > 1e-6]
    return spans


def channels(partitions, obstacles):
    """Gaps between facing partitions, less the stretches where another block stands between them."""
    found = []
    for across in (1, 0):
        along = 1 - across
        for lower, lower_box in partitions.items():
            for upper, upper_box in partitions.items():
                gap = upper_box[across] - lower_box[across + 2]
                begin = max(lower_box[along], upper_box[along])
                end = min(lower_box[along + 2], upper_box[along + 2])
                if gap <= 1e-6 or end - begin <= 1e-6:
                    continue
                covers = [(box[along], box[along + 2]) for box in obstacles.values()
                          if box[across] < upper_box[across] - 1e-6 and box[across + 2] > lower_box[across + 2] + 1e-6]
                for low, high in free_spans((begin, end), covers):
                    extent = [0.0] * 4
                    extent[along], extent[along + 2] = low, high
                    extent[across], extent[across + 2] = lower_box[across + 2], upper_box[across]
                    found.append((gap, lower, upper, extent))
    return found


def layer_index(name):
    return LAYER_ORDER.index(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", action="store_true")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    settings = read_settings(arguments.settings, platform)
    with open(arguments.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    design = read_def(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)
    components = design["components"]
    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    # Placement is complete
    missing = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    check(not missing, f"every instance placed ({len(missing)} unplaced)")
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    check(not unknown, f"every master has a LEF view ({', '.join(unknown[:5]) or 'none missing'})")
    if unknown:
        print(f"{len(failures)} failed")
        return 1

    # Outline and utilization
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    check(abs(die[2] - float(settings["die_width"])) < 0.001 and abs(die[3] - float(settings["die_height"])) < 0.001,
          f"die {die[2]:.3f} x {die[3]:.3f} um is the settings' outline")
    used = 0.0
    for component in components.values():
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[component["master"]]
        used += width * height
    utilization = used / die_area
    if arguments.partition:
        target = float(settings["target_utilization"])
        check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
              f"utilization {100 * utilization:.1f}% within {100 * UTILIZATION_TOLERANCE:.0f} points of {100 * target:.0f}%")
    else:
        print(f"info  utilization {100 * utilization:.1f}% (blocks included)")

    # Macro orientation and pin channels
    cells = {name: c for name, c in components.items() if c["master"] in sizes}
    boxes = {name: box_of(c, sizes) for name, c in cells.items()}
    srams = [name for name, c in cells.items() if c["master"].startswith(SRAM_MASTERS)]
    for name in sorted(srams):
        component = cells[name]
        check(component["orient"] in SRAM_ORIENTATIONS, f"{name} orientation {component['orient']} is R0 or MY")
        box = boxes[name]
        pin_x = box[0] if component["orient"] in ("N", "FS") else box[2]
        if component["orient"] in ("N", "FS"):
            channel = [pin_x - PIN_CHANNEL_UM, box[1], pin_x, box[3]]
        else:
            channel = [pin_x, box[1], pin_x + PIN_CHANNEL_UM, box[3]]
        inside = channel[0] >= die[0] - 1e-6 and channel[2] <= die[2] + 1e-6
        blocked = [other for other, other_box in boxes.items() if other != name and overlaps(channel, other_box)]
        check(inside and not blocked,
              f"{name} keeps a {PIN_CHANNEL_UM:.0f} um pin channel ({'outside the die' if not inside else ', '.join(blocked[:3]) or 'clear'})")

    # Mirrored slices at the top
    for index in range(4):
        name = f"u_slice{index}"
        if name in components:
            expected = "N" if index < 2 else "FS"
            check(components[name]["orient"] == expected, f"{name} orientation {components[name]['orient']} is {expected}")

    # Die aspect and partition channels at the top
    if not arguments.partition:
        width, height = die[2] - die[0], die[3] - die[1]
        aspect = width / height
        check(abs(aspect - DIE_ASPECT) <= DIE_ASPECT * DIE_ASPECT_TOLERANCE + 1e-9,
              f"die aspect {aspect:.3f}:1 ({width:.3f} x {height:.3f} um) is {DIE_ASPECT}:1 east-west "
              f"within {100 * DIE_ASPECT_TOLERANCE:.0f}%")

        views = tcl_list(settings.get("partition_views", ""))
        partitions = {name: boxes[name] for name, c in cells.items() if c["master"] in views}
        check(len(partitions) >= 2, f"{len(partitions)} partitions placed (masters {' '.join(views) or 'not listed'})")
        plls = [name for name, c in cells.items() if c["master"] == PLL_MASTER]
        check(not plls or "pll_halo" in settings, f"PLL halo set ({', '.join(plls) or 'no PLL'})")
        halo = float(settings.get("pll_halo", "0"))
        obstacles = dict(partitions)
        for name in plls:
            box = boxes[name]
            obstacles[name] = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]

        names = sorted(partitions)
        crossed = [(first, second) for index, first in enumerate(names) for second in names[index + 1:]
                   if overlaps(partitions[first], partitions[second])]
        check(not crossed, f"no two partitions overlap ({', '.join(' and '.join(pair) for pair in crossed[:3]) or 'none'})")

        found = channels(partitions, obstacles)
        for gap, lower, upper, extent in sorted(found, key=lambda item: (item[1], item[2], item[3])):
            check(gap <= CHANNEL_MAX_UM + 1e-6,
                  f"channel of {gap:.3f} um between {lower} and {upper} at x {extent[0]:.3f}-{extent[2]:.3f}, "
                  f"y {extent[1]:.3f}-{extent[3]:.3f} um is at most {CHANNEL_MAX_UM:.0f} um")
        if found:
            gap, lower, upper, _ = max(found, key=lambda item: item[0])
            print(f"info  widest channel {gap:.3f} um, between {lower} and {upper}")
        else:
            print("info  no channel between partitions")

    # PLL halo and routing keep-out
    keepouts = tcl_list(settings.get("routing_keepouts", ""))
    for name, layers in zip(keepouts[0::2], keepouts[1::2]):
        box = boxes[name]
        halo = float(settings.get("pll_halo", "0"))
        ring = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        intruders = [other for other, other_box in boxes.items()
                     if other != name and not cells[other]["master"].startswith("rxv_") and overlaps(ring, other_box)]
        check(not intruders, f"{name} halo of {halo:.0f} um is free of cells ({', '.join(intruders[:3]) or 'clear'})")
        covered = {layer for layer, blockage in design["blockages"]
                   if blockage[0] <= box[0] + 1e-6 and blockage[1] <= box[1] + 1e-6
                   and blockage[2] >= box[2] - 1e-6 and blockage[3] >= box[3] - 1e-6}
        for layer in tcl_list(layers):
            check(layer in covered, f"{name} routing blockage on {layer}")

    # Cut keep-outs over the partitions
    cut_keepouts = tcl_list(settings.get("cut_keepouts", ""))
    for names, layers in zip(cut_keepouts[0::2], cut_keepouts[1::2]):
        for name in tcl_list(names):
            check(name in boxes, f"{name} of the cut keep-outs is placed")
            if name not in boxes:
                continue
            box = boxes[name]
            covered = {layer for layer, blockage in design["blockages"]
                       if blockage[0] <= box[0] + 1e-6 and blockage[1] <= box[1] + 1e-6
                       and blockage[2] >= box[2] - 1e-6 and blockage[3] >= box[3] - 1e-6}
            for layer in tcl_list(layers):
                check(layer in covered, f"{name} cut blockage on {layer}")

    # Pins on their sides
    plan = tcl_list(settings.get("pin_plan", ""))
    check(len(plan) >= 4 and len(plan) % 4 == 0, f"pin plan has {len(plan) // 4} sides")
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    placed_pins = set()
    for edge, begin, end, patterns in zip(plan[0::4], plan[1::4], plan[2::4], plan[3::4]):
        begin, end = float(begin), float(end)
        names = [name for name in signal_pins
                 if any(fnmatch.fnmatchcase(name.replace("\\", ""), p) for p in tcl_list(patterns))]
        check(bool(names), f"pins {patterns} exist")
        wrong = []
        for name in names:
            pin = signal_pins[name]
            position = {"left": (pin["x"] - die[0], pin["y"]), "right": (die[2] - pin["x"], pin["y"]),
                        "bottom": (pin["y"] - die[1], pin["x"]), "top": (die[3] - pin["y"], pin["x"])}[edge]
            if position[0] > 0.5 or not begin - 0.5 <= position[1] <= end + 0.5:
                wrong.append(name)
            placed_pins.add(name)
        check(not wrong, f"pins {patterns} on {edge} {begin:.0f}-{end:.0f} um ({', '.join(wrong[:3]) or 'all'})")
    unplanned = sorted(set(signal_pins) - placed_pins)
    check(not unplanned, f"every signal pin has a side ({', '.join(unplanned[:3]) or 'all'})")

    # Layers
    top_layer = limits["routing"]["top_layer"]
    check(settings["max_layer"] == top_layer, f"top routing layer {settings['max_layer']} is {top_layer}")
    high = [name for name, pin in signal_pins.items()
            if any(layer_index(layer) > layer_index(top_layer) for layer in pin["layers"])]
    check(not high, f"no signal pin above {top_layer} ({', '.join(high[:3]) or 'none'})")
    if arguments.partition:
        supply_layers = {layer for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
        check(settings["grid_pin_layer"] in supply_layers and settings["grid_pin_layer"] == top_layer,
              f"supply pins on {settings['grid_pin_layer']}")
        above = sorted(layer for layer in design["special_layers"] if layer_index(layer) > layer_index(top_layer))
        check(not above, f"no supply wire above {top_layer} ({', '.join(above) or 'none'})")

    # Scan flops
    plain = [name for name, c in components.items()
             if c["master"].startswith("DFF") and not SYNCHRONIZER.search(name)]
    synchronizers = [name for name, c in components.items()
                     if c["master"].startswith("DFF") and SYNCHRONIZER.search(name)]
    scan = [name for name, c in components.items() if c["master"].startswith("SDF")]
    check(not plain, f"no plain flop but synchronizers ({len(plain)} found: {', '.join(plain[:3]) or 'none'})")
    check(bool(scan), f"{len(scan)} scan flops, {len(synchronizers)} synchronizer flops kept")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
