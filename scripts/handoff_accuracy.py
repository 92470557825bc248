#!/usr/bin/env python3
"""Port timing of cse from its Liberty view against flat timing of both levels."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
SESSION = re.compile(r"^session (flat|view) (ss|ff)$")
INPUT = re.compile(r"^input (\w+) (\S+)$")
PERIOD = re.compile(rf"^period {NUMBER}$")
PORT = re.compile(rf"^port (\S+) (input|output) (?:none|{NUMBER} end (\S+))$")
ANNOTATION = re.compile(r"^annotation unannotated (\d+) partial (\d+)$")
CHECKS = {"ss": "setup", "ff": "hold"}


class MeasureError(Exception):
    pass


def read_session(path):
    """Label, inputs and {port: (direction, figure or None)} of one sta session."""
    if not path.is_file():
        raise MeasureError(f"{path} is missing: the sta session did not finish")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise MeasureError(f"{path} does not end with 'end': the sta session stopped early")
    label = None
    period = None
    inputs = {}
    ports = {}
    notes = []
    for number, line in enumerate(lines[:-1], 1):
        if match := PORT.match(line):
            figure = None if match.group(3) is None else float(match.group(3))
            ports[match.group(1)] = (match.group(2), figure)
        elif match := SESSION.match(line):
            label = match.groups()
        elif match := INPUT.match(line):
            inputs.setdefault(match.group(1), []).append(match.group(2))
        elif match := PERIOD.match(line):
            period = float(match.group(1))
        elif match := ANNOTATION.match(line):
            notes.append(f"{match.group(1)} unannotated and {match.group(2)} partly annotated drivers")
        else:
            raise MeasureError(f"{path} line {number} not understood: {line!r}")
    if label is None or period is None:
        raise MeasureError(f"{path} has no session or period line")
    if not ports:
        raise MeasureError(f"{path} has no port lines")
    return label, inputs, ports, notes


def difference(corner, direction, view, flat):
    """View slack less flat slack, so that a positive figure means the view is optimistic."""
    if corner == "ss":
        return flat - view
    # At FF an input figure is the earliest change the port allows and an output its earliest change.
    return flat - view if direction == "input" else view - flat


def compare(flat_path, view_path):
    flat_label, flat_inputs, flat, notes = read_session(flat_path)
    view_label, view_inputs, view, _ = read_session(view_path)
    if flat_label[0] != "flat" or view_label[0] != "view":
        raise MeasureError(f"{flat_path} and {view_path} are not a flat run and a view run")
    corner = flat_label[1]
    if view_label[1] != corner:
        raise MeasureError(f"{flat_path} is at {corner} but {view_path} at {view_label[1]}")
    if "extra" in flat_inputs:
        raise MeasureError(f"{flat_path}: the flat run read the extra file {flat_inputs['extra'][0]}")
    if set(flat) != set(view):
        only = sorted(set(flat) ^ set(view))
        raise MeasureError(f"the runs list different ports, for example {only[0]}")

    check = CHECKS[corner]
    label = f"{corner} {check}"
    print(f"{label}: view {view_inputs['view'][0]}")
    if "extra" in view_inputs:
        print(f"{label}: the view run also read {', '.join(view_inputs['extra'])}")
    for note in notes:
        print(f"{label}: flat run with {note}")

    rows = []
    one_sided = []
    untimed = []
    for port in sorted(flat):
        direction, flat_figure = flat[port]
        view_direction, view_figure = view[port]
        if direction != view_direction:
            raise MeasureError(f"{port} is an {direction} in the flat run but an {view_direction} in the view")
        if flat_figure is None and view_figure is None:
            untimed.append(port)
        elif flat_figure is None or view_figure is None:
            one_sided.append((port, "flat run" if view_figure is None else "view"))
        else:
            rows.append((difference(corner, direction, view_figure, flat_figure), port, direction,
                         view_figure, flat_figure))
    if not rows:
        raise MeasureError(f"{label}: no port is timed in both runs")

    rows.sort(key=lambda row: -abs(row[0]))
    print(f"{label}: {len(rows)} ports compared, {len(untimed)} timed in neither run"
          f"{' (' + ', '.join(untimed[:4]) + ')' if untimed else ''}")
    for port, side in one_sided:
        print(f"{label}: {port} is timed in the {side} only")
    print(f"  {'port':22} {'dir':6} {'view':>9} {'flat':>9} {'view-flat':>9}  (ps, slack difference)")
    for delta, port, direction, view_figure, flat_figure in rows[:10]:
        print(f"  {port:22} {direction:6} {view_figure:9.2f} {flat_figure:9.2f} {delta:9.2f}")

    groups = defaultdict(list)
    for delta, port, direction, *_ in rows:
        groups[re.sub(r"\[\d+\]$", "", port)].append(delta)
    print(f"  by port: {'port':20} {'bits':>5} {'min':>8} {'max':>8}")
    for port in sorted(groups):
        values = groups[port]
        print(f"           {port:20} {len(values):5d} {min(values):8.2f} {max(values):8.2f}")

    optimistic = max(rows, key=lambda row: row[0])
    pessimistic = min(rows, key=lambda row: row[0])
    print(f"FIGURE {corner} {check} optimistic {optimistic[0]:.2f} ps at {optimistic[1]}, "
          f"pessimistic {pessimistic[0]:.2f} ps at {pessimistic[1]}, over {len(rows)} ports")
    return f"{label} {optimistic[0]:+.2f} / {pessimistic[0]:+.2f} ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", type=Path, required=True,
                        metavar=("FLAT", "VIEW"), help="port figures of the flat run and of the view run")
    args = parser.parse_args()
    summaries = [compare(flat_path, view_path) for flat_path, view_path in args.pair]
    print(f"HANDOFF ACCURACY MEASURED (view less flat slack, most optimistic / most pessimistic): "
          f"{'; '.join(summaries)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MeasureError, OSError) as error:
        print(f"HANDOFF ACCURACY NOT MEASURED: {error}")
        sys.exit(1)
