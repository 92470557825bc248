#!/usr/bin/env python3
"""Slack at the tile pins of cse from the tile's Liberty view against flat timing."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LIMIT = 20.0
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
PIN = re.compile(rf"^pin (u_tile_r\dc\d/\S+) (input|output) (?:none|{NUMBER})$")
SESSION = re.compile(r"^session (ss|ff) (func|shift)$")
INPUT = re.compile(r"^input (\w+) (\S+)$")
WORST = re.compile(rf"^slack (?:setup|hold) all {NUMBER}$")
# Lines of either session that this comparison does not use
OTHER = re.compile(r"^(liberty|tiles|physical_only|annotation|slack|clock) ")


class CheckError(Exception):
    pass


def read_pins(path):
    """Session label, inputs and {pin: (direction, slack or None)} of one sta session."""
    if not path.is_file():
        raise CheckError(f"{path} is missing: the sta session did not finish")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} does not end with 'end': the sta session stopped early")
    label = None
    worst = None
    inputs = {}
    pins = {}
    for number, line in enumerate(lines[:-1], 1):
        if match := PIN.match(line):
            slack = None if match.group(3) is None else float(match.group(3))
            pins[match.group(1)] = (match.group(2), slack)
        elif match := SESSION.match(line):
            label = match.groups()
        elif match := INPUT.match(line):
            inputs[match.group(1)] = match.group(2)
        elif match := WORST.match(line):
            worst = float(match.group(1))
        elif not OTHER.match(line):
            raise CheckError(f"{path} line {number} not understood: {line!r}")
    if label is None or worst is None:
        raise CheckError(f"{path} has no session or worst slack line")
    if not inputs:
        raise CheckError(f"{path} names no input files")
    for file in map(Path, inputs.values()):
        if not file.is_file():
            raise CheckError(f"{path}: its input {file} no longer exists")
        if file.stat().st_mtime > path.stat().st_mtime:
            raise CheckError(f"{path} is older than its input {file}, so the session must run again")
    if not pins:
        raise CheckError(f"{path} has no tile pin lines")
    return label, worst, inputs, pins


def compare(flat_path, model_path):
    """(passed, text) of every item of one corner and mode, after printing its worst pins."""
    flat_label, flat_worst, flat_inputs, flat = read_pins(flat_path)
    model_label, model_worst, model_inputs, model = read_pins(model_path)
    if flat_label != model_label:
        raise CheckError(f"{flat_path} is {' '.join(flat_label)} but {model_path} is {' '.join(model_label)}")
    for name in ("top_netlist", "top_spef", "sdc"):
        if flat_inputs.get(name) != model_inputs.get(name):
            raise CheckError(f"{' '.join(flat_label)}: the flat run read {name} {flat_inputs.get(name)}, "
                             f"the view run {model_inputs.get(name)}")
    view, netlist = Path(model_inputs.get("view", "")), Path(flat_inputs.get("tile_netlist", ""))
    if not view.is_file() or not netlist.is_file():
        raise CheckError(f"{' '.join(flat_label)}: the runs name no tile view or no tile netlist")
    if view.stat().st_mtime < netlist.stat().st_mtime:
        raise CheckError(f"{' '.join(flat_label)}: the view {view} is older than the tile netlist {netlist}, "
                         f"so it was not written from it")
    if "extra" in flat_inputs:
        raise CheckError(f"{flat_path}: the flat run read the extra file {flat_inputs['extra']}")
    if "extra" in model_inputs:
        print(f"{' '.join(flat_label)}: the view run also read {model_inputs['extra']}")
    if set(flat) != set(model):
        only = sorted(set(flat) ^ set(model))
        raise CheckError(f"{' '.join(flat_label)}: the runs list different tile pins, for example {only[0]}")

    corner, mode = flat_label
    check = "setup" if corner == "ss" else "hold"
    label = f"{check} {corner} {mode}"
    differences = []
    one_sided = []
    unconstrained = 0
    for pin in sorted(flat):
        direction, flat_slack = flat[pin]
        model_direction, model_slack = model[pin]
        if direction != model_direction:
            raise CheckError(f"{pin} is an {direction} in the flat run but an {model_direction} in the view")
        if flat_slack is None and model_slack is None:
            unconstrained += 1
        elif flat_slack is None or model_slack is None:
            one_sided.append((pin, flat_slack, model_slack))
        else:
            differences.append((model_slack - flat_slack, pin, direction, model_slack, flat_slack))

    if not differences:
        raise CheckError(f"{label}: no tile pin has a timed path in both runs")
    differences.sort(key=lambda entry: -abs(entry[0]))
    print(f"{label}: worst slack {model_worst:.2f} ps with the views, {flat_worst:.2f} ps flat, ports included")
    print(f"{label}: {len(differences)} tile pins compared, {unconstrained} without a timed path in either run")
    print(f"  {'pin':44} {'dir':6} {'view':>9} {'flat':>9} {'view-flat':>9}")
    for difference, pin, direction, model_slack, flat_slack in differences[:10]:
        print(f"  {pin:44} {direction:6} {model_slack:9.2f} {flat_slack:9.2f} {difference:9.2f}")

    groups = defaultdict(list)
    for difference, pin, direction, model_slack, flat_slack in differences:
        groups[re.sub(r"\[\d+\]$", "", pin.split("/", 1)[1])].append(difference)
    print(f"  by port: {'port':28} {'pins':>5} {'min':>8} {'max':>8}")
    for port in sorted(groups):
        values = groups[port]
        print(f"           {port:28} {len(values):5d} {min(values):8.2f} {max(values):8.2f}")

    results = []
    for side in ("flat run", "view"):
        pins = [pin for pin, flat_slack, model_slack in one_sided if (model_slack is None) == (side == "flat run")]
        if pins:
            results.append((False, f"{label}: {len(pins)} tile pins timed in the {side} only, "
                                   f"for example {', '.join(pins[:3])}"))
    worst, pin = abs(differences[0][0]), differences[0][1]
    results.append((worst <= LIMIT, f"{label}: worst difference {differences[0][0]:+.2f} ps at {pin} "
                                    f"over {len(differences)} pins (limit {LIMIT:g})"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", type=Path, required=True,
                        metavar=("FLAT", "VIEW"), help="pin slacks of the flat run and of the view run")
    args = parser.parse_args()

    failed = 0
    for flat_path, model_path in args.pair:
        try:
            results = compare(flat_path, model_path)
        except (CheckError, OSError) as error:
            results = [(False, str(error))]
        for ok, text in results:
            print(f"{'PASS' if ok else 'FAIL'}  {text}")
            failed += not ok
    sessions = ", ".join(path.stem for path, _ in args.pair)
    if failed:
        print(f"MODEL ACCURACY FAIL {failed} items failed in {sessions}")
        return 1
    print(f"MODEL ACCURACY PASS {sessions}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"MODEL ACCURACY FAIL {error}")
        sys.exit(1)
