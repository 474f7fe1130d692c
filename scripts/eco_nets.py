"""Nets whose wires differ between a routed DEF and its metal-only ECO."""

import argparse
import re
import sys


def read_nets(path):
    """Connections and routing text of each regular net."""
    nets = {}
    inside = False
    name = None
    entry = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if re.match(r"NETS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                entry = []
            entry.append(line.strip())
            if line.rstrip().endswith(";") and name is not None:
                nets[name] = split_entry(" ".join(entry))
                name = None
    if not inside:
        sys.exit(f"eco_nets: no NETS section in {path}")
    return nets


def split_entry(text):
    head, _, routing = text.partition("+ ROUTED")
    pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head.split("+", 1)[0]))
    return pins, routing


def patch_nets(path):
    names = set()
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if len(words) == 4 and words[0] == "connect":
                names.add(words[3])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF that the ECO read")
    parser.add_argument("--eco", required=True, help="DEF that the ECO wrote")
    parser.add_argument("--patch", required=True)
    args = parser.parse_args()

    start = read_nets(args.start)
    eco = read_nets(args.eco)
    named = patch_nets(args.patch)

    patched = []
    beyond = []
    for name in sorted(set(start) | set(eco)):
        before = start.get(name)
        after = eco.get(name)
        if before == after:
            continue
        if before is None or after is None or before[0] != after[0] or name in named:
            patched.append(name)
        else:
            beyond.append(name)

    print(f"nets in start {len(start)}, in ECO {len(eco)}")
    print(f"rerouted_patch {len(patched)}")
    for name in patched:
        print(f"  patch  {name}")
    print(f"rerouted_beyond_patch {len(beyond)}")
    for name in beyond:
        print(f"  beyond {name}")


if __name__ == "__main__":
    main()
