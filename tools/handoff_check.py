#!/usr/bin/env python3
"""Verdict of make handoff-check: the flat timing from the hand-off alone, against make
flat-timing on the same netlists and SPEF. Each session must have read only the hand-off
and the kit's libraries, applied every SDC line (laypnr --no-guess), and given every figure
of flat_timing.py within the tolerance."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from flat_timing import SummaryError, read_summary  # noqa: E402

LEVELS = ("rxv_slice", "rxv_hub", "rxv_top")
FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")
COUNTS = ("setup_failing_endpoints", "hold_failing_endpoints")


def sha256(path, cache={}):
    path = Path(path)
    if path not in cache:
        digest = hashlib.sha256()
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        cache[path] = digest.hexdigest()
    return cache[path]


def check_manifest(handoff):
    """Every file that the manifest lists is there, with its sum."""
    manifest = handoff / "manifest.txt"
    if not manifest.is_file():
        return [f"{manifest}: missing"]
    faults = []
    for line in manifest.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 3:
            faults.append(f"{manifest}: unparsed line: {line}")
            continue
        path = handoff / words[0]
        if not path.is_file():
            faults.append(f"missing file {path}, which the manifest lists")
        elif sha256(path) != words[2]:
            faults.append(f"{path} differs from its sum in the manifest")
    return faults


def session_faults(name, folder, handoff, libraries):
    """Faults of one hand-off session: missing inputs, a stop, or a file read from elsewhere."""
    status = folder / "status"
    if not status.is_file():
        return [f"{name}: no session status in {folder}"]
    missing = folder / "missing"
    if missing.is_file():
        return [f"{name}: missing file {line}" for line in missing.read_text().split()]
    record = folder / "run.json"
    if not record.is_file():
        return [f"{name}: no run record in {folder}, so the session did not start "
                f"(exit code {status.read_text().strip()}; {folder / 'session.out'})"]
    run = json.loads(record.read_text())
    checks = {check["name"]: check["state"] for check in run.get("checks", [])}
    faults = []
    if checks.get("ran") != "pass" or checks.get("no_guess_list") != "pass":
        reasons = "; ".join(reason.get("detail", "") for reason in run.get("reasons", [])) or run.get("cause", "")
        faults.append(f"{name}: the session ended at {reasons} ({folder / 'session.out'})")
        return faults
    here = {str(handoff.resolve()), str(libraries.resolve())}
    for entry in run.get("inputs", []):
        if entry.get("role") == "script":
            continue
        path = Path(entry["path"]).resolve()
        if not any(str(path).startswith(root + "/") for root in here):
            faults.append(f"{name}: the session read {entry['path']}, outside the hand-off and the kit's libraries")
    return faults


def same_inputs(name, handoff_summary, flat_summary, handoff):
    """The flat timing must have read the same netlists and SPEF as the hand-off holds."""
    faults = []
    corner = handoff_summary.values["corner"]
    for level in LEVELS:
        pairs = ((handoff / level / f"{level}.v", flat_summary.netlists.get(level)),
                 (handoff / level / f"{level}_{corner}.spef", flat_summary.spefs.get(level)))
        for ours, theirs in pairs:
            if theirs is None or not Path(theirs).is_file():
                faults.append(f"{name}: make flat-timing's input for {level} ({theirs}) is not there to compare")
            elif sha256(ours) != sha256(theirs):
                faults.append(f"{name}: {ours} differs from {theirs}, which make flat-timing timed")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, type=Path, help="the hand-off folder")
    parser.add_argument("--libraries", required=True, type=Path, help="the kit's Liberty folder")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--no-manifest", action="store_true", help="leave out the manifest check")
    parser.add_argument("--run", action="append", nargs=3, required=True, metavar=("NAME", "CHECK", "FLAT"),
                        help="a run (MODE_CORNER), the hand-off session's folder and make flat-timing's "
                             "('-' for none)")
    parser.add_argument("--read", action="append", nargs=2, default=[], metavar=("NAME", "FOLDER"),
                        help="a level's SDC read alone (LEVEL_MODE_CORNER) and the session's folder")
    args = parser.parse_args()

    faults = [] if args.no_manifest else check_manifest(args.handoff)
    clean = 0
    for name, folder in args.read:
        found = session_faults(name, Path(folder), args.handoff, args.libraries)
        faults.extend(found)
        clean += not found
    if args.read:
        print(f"Each level's hand-off SDC read alone: {clean} of {len(args.read)} sessions without fault\n")
    rows = []
    for name, check_folder, flat_folder in args.run:
        check_folder = Path(check_folder)
        found = session_faults(name, check_folder, args.handoff, args.libraries)
        faults.extend(found)
        if found:
            continue
        try:
            ours = read_summary(check_folder / "summary.txt")
        except SummaryError as error:
            faults.append(f"{name}: {error}")
            continue
        if flat_folder == "-":
            continue
        flat_folder = Path(flat_folder)
        status = flat_folder / "status"
        if not status.is_file() or status.read_text().strip() != "0":
            faults.append(f"{name}: no finished make flat-timing session in {flat_folder}")
            continue
        try:
            theirs = read_summary(flat_folder / "summary.txt")
        except SummaryError as error:
            faults.append(f"{name}: make flat-timing: {error}")
            continue
        found = same_inputs(name, ours, theirs, args.handoff)
        faults.extend(found)
        if found:
            continue
        for key in FIGURES:
            difference = ours.values[key] - theirs.values[key]
            rows.append((name, key, ours.values[key], theirs.values[key], difference))
            if abs(difference) > args.tolerance:
                side = key.split("_")[0]
                faults.append(f"{name}: {key} {ours.values[key]:.1f} from the hand-off, {theirs.values[key]:.1f} "
                              f"from make flat-timing ({difference:+.1f} ps); worst {side} paths: "
                              f"{ours.paths[side][0][1]} -> {ours.paths[side][0][2]} here, "
                              f"{theirs.paths[side][0][1]} -> {theirs.paths[side][0][2]} there")
        for key in COUNTS:
            if ours.values[key] != theirs.values[key]:
                faults.append(f"{name}: {key} {ours.values[key]} from the hand-off, {theirs.values[key]} "
                              f"from make flat-timing")

    if rows:
        print(f"Flat timing from {args.handoff} against make flat-timing (ps; difference within "
              f"{args.tolerance} ps)")
        print(f"{'run':10} {'figure':14} {'hand-off':>10} {'flat':>10} {'difference':>11}")
        for name, key, ours, theirs, difference in rows:
            print(f"{name:10} {key:14} {ours:10.1f} {theirs:10.1f} {difference:+11.1f}")
        print()
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
