"""The metal-only ECO's sign-off configurations against their levels' own."""

import copy
import pathlib
import re
import tomllib

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ["rxv_slice", "rxv_top"]


def load(path):
    with open(ROOT / path, "rb") as stream:
        return tomllib.load(stream)


def routing_range(level):
    settings = (ROOT / "flow" / f"{level}.tcl").read_text()
    low = int(re.search(r"^set min_layer M(\d)", settings, re.M).group(1))
    high = int(re.search(r"^set max_layer M(\d)", settings, re.M).group(1))
    return low, high


def differences(level, level_config, eco_config):
    """What the ECO's configuration changes beyond its files, name and frozen start."""
    found = []
    base = copy.deepcopy(level_config)
    eco = copy.deepcopy(eco_config)
    for config in (base, eco):
        config.pop("name", None)
        config.get("vars", {}).pop("eco", None)
        if not config.get("vars", True):
            config.pop("vars")
    frozen = eco.pop("frozen", None)
    for key in ("def", "gds"):
        wanted = f"build/{level}/metal_eco/$eco/final.{key}"
        if eco.get("files", {}).get(key) != wanted:
            found.append(f"files.{key} is not {wanted}")
        eco.get("files", {}).pop(key, None)
        base.get("files", {}).pop(key, None)
    for key in sorted(set(base) | set(eco)):
        if base.get(key) != eco.get(key):
            found.append(f"{key} differs from signoff/{level}.toml")
    if frozen is None:
        return found + ["no [frozen] section"]
    if frozen.get("start") != f"build/{level}/layout/final.def":
        found.append("frozen.start is not the level's routed DEF")
    for item in ("base_layers", "pins", "outline"):
        if item not in frozen.get("keep", []):
            found.append(f"frozen.keep lacks {item}")
    low, high = routing_range(level)
    for layer in frozen.get("layers", []):
        kind, number = layer[0], int(layer[1:])
        if (kind == "M" and number <= high) or (kind == "V" and number < high):
            found.append(f"frozen.layers holds {layer}, which the router draws on")
    return found


@pytest.mark.parametrize("level", LEVELS)
def test_eco_config_repeats_level(level):
    level_config = load(f"signoff/{level}.toml")
    eco_config = load(f"signoff/eco/{level}.toml")
    assert eco_config["include"] == f"signoff/{level}.limits.toml"
    assert differences(level, level_config, eco_config) == []


@pytest.mark.parametrize("level", LEVELS)
def test_eco_config_drift_is_found(level):
    level_config = load(f"signoff/{level}.toml")
    eco_config = load(f"signoff/eco/{level}.toml")
    dropped = copy.deepcopy(eco_config)
    dropped["crossing"] = dropped["crossing"][1:]
    assert "crossing differs from signoff/%s.toml" % level in differences(level, level_config, dropped)
    routed = copy.deepcopy(eco_config)
    routed["frozen"]["layers"] = ["M6"]
    assert any("holds M6" in text for text in differences(level, level_config, routed))
    start = copy.deepcopy(eco_config)
    start["frozen"]["start"] = f"build/{level}/metal_eco/rehearsal/final.def"
    assert "frozen.start is not the level's routed DEF" in differences(level, level_config, start)
