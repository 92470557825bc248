#!/usr/bin/env python3
"""Slack from the hand-off views of cse and cse_tile against flat timing of both levels."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import model_accuracy

# View slack less flat slack: above zero the view is optimistic
OPTIMISTIC = {"ss": 15.0, "ff": 5.0}
PESSIMISTIC = -20.0
CHECKS = {"ss": "setup", "ff": "hold"}

NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
SESSION = re.compile(r"^session (flat|view) (ss|ff) (func|shift)$")
INPUT = re.compile(r"^input (\w+) (\S+)$")
PERIOD = re.compile(rf"^period {NUMBER}$")
PORT = re.compile(rf"^port (\S+) (input|output) (?:none|{NUMBER} end (\S+))$")
ANNOTATION = re.compile(r"^annotation unannotated (\d+) partial (\d+)$")
SLEW = re.compile(rf"^slew (u_tile_r\dc\d)/(scan_in\[\d+\]) rise {NUMBER} fall {NUMBER}$")


class MeasureError(Exception):
    pass


def read_block(path):
    """Label, inputs, {port: (direction, figure or None)}, notes and {(tile, pin): (rise, fall)} of one session."""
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
    slews = {}
    for number, line in enumerate(lines[:-1], 1):
        if match := PORT.match(line):
            figure = None if match.group(3) is None else float(match.group(3))
            ports[match.group(1)] = (match.group(2), figure)
        elif match := SLEW.match(line):
            slews[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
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
    for file in (Path(name) for names in inputs.values() for name in names):
        if not file.is_file():
            raise MeasureError(f"{path}: its input {file} no longer exists")
        if file.stat().st_mtime > path.stat().st_mtime:
            raise MeasureError(f"{path} is older than its input {file}, so the session must run again")
    return label, inputs, ports, notes, slews


def difference(corner, direction, view, flat):
    """View slack less flat slack, from the port figures of both runs."""
    if corner == "ss":
        return flat - view
    # At FF an input figure is the earliest change the port allows and an output its earliest change.
    return flat - view if direction == "input" else view - flat


def judge(label, rows, corner, count_name):
    """(passed, text) items of one level, corner and mode from rows of (difference, family, where).

    Every family over a bar is an item of its own, so that one report names them all."""
    limit = OPTIMISTIC[corner]
    results = []
    for side, over, bar in (("optimistic", lambda value: value > limit, f"+{limit:g}"),
                            ("pessimistic", lambda value: value < PESSIMISTIC, f"{PESSIMISTIC:g}")):
        pick = max if side == "optimistic" else min
        failing = defaultdict(list)
        for row in rows:
            if over(row[0]):
                failing[row[1]].append(row)
        if not failing:
            worst = pick(rows, key=lambda row: row[0])
            results.append((True, f"{label}: {side} {worst[0]:+.2f} ps at {worst[2]}, bar {bar} ps, "
                                  f"{len(rows)} {count_name}"))
            continue
        for family in sorted(failing):
            worst = pick(failing[family], key=lambda row: row[0])
            members = sum(1 for row in rows if row[1] == family)
            results.append((False, f"{label}: {family} {side} {worst[0]:+.2f} ps at {worst[2]}, "
                                   f"{len(failing[family])} of {members} {count_name} over the {bar} ps bar"))
    return results


def compare_block(flat_path, view_path):
    flat_label, flat_inputs, flat, notes, slews = read_block(flat_path)
    view_label, view_inputs, view, _, _ = read_block(view_path)
    if flat_label[0] != "flat" or view_label[0] != "view":
        raise MeasureError(f"{flat_path} and {view_path} are not a flat run and a view run")
    if flat_label[1:] != view_label[1:]:
        raise MeasureError(f"{flat_path} is {' '.join(flat_label[1:])} but {view_path} is {' '.join(view_label[1:])}")
    if "extra" in flat_inputs:
        raise MeasureError(f"{flat_path}: the flat run read the extra file {flat_inputs['extra'][0]}")
    if set(flat) != set(view):
        only = sorted(set(flat) ^ set(view))
        raise MeasureError(f"the runs list different ports, for example {only[0]}")

    corner, mode = flat_label[1:]
    label = f"block {corner} {CHECKS[corner]} {mode}"
    print(f"{label}: view {view_inputs['view'][0]}")
    if "extra" in view_inputs:
        print(f"{label}: the view run also read {', '.join(view_inputs['extra'])}")
    for note in notes:
        print(f"{label}: flat run with {note}")

    rows = []
    results = []
    untimed = []
    for port in sorted(flat):
        direction, flat_figure = flat[port]
        view_direction, view_figure = view[port]
        if direction != view_direction:
            raise MeasureError(f"{port} is an {direction} in the flat run but an {view_direction} in the view")
        if flat_figure is None and view_figure is None:
            untimed.append(port)
        elif flat_figure is None or view_figure is None:
            side = "flat run" if view_figure is None else "view"
            results.append((False, f"{label}: {port} is timed in the {side} only"))
        else:
            rows.append((difference(corner, direction, view_figure, flat_figure), re.sub(r"\[\d+\]$", "", port),
                         port, direction, view_figure, flat_figure))
    if not rows:
        raise MeasureError(f"{label}: no port is timed in both runs")

    rows.sort(key=lambda row: -abs(row[0]))
    print(f"{label}: {len(rows)} ports compared, {len(untimed)} timed in neither run"
          f"{' (' + ', '.join(untimed[:4]) + ')' if untimed else ''}")
    print(f"  {'port':22} {'dir':6} {'view':>9} {'flat':>9} {'view-flat':>9}  (ps, port figures)")
    for delta, _, port, direction, view_figure, flat_figure in rows[:10]:
        print(f"  {port:22} {direction:6} {view_figure:9.2f} {flat_figure:9.2f} {delta:+9.2f}")
    families = defaultdict(list)
    for row in rows:
        families[row[1]].append(row[0])
    print(f"  by port: {'port':20} {'bits':>5} {'min':>8} {'max':>8}")
    for family in sorted(families):
        values = families[family]
        print(f"           {family:20} {len(values):5d} {min(values):+8.2f} {max(values):+8.2f}")
    summarize(label, [(row[0], row[2]) for row in rows], "ports")

    if corner == "ss":
        print_slews(label, slews)
    results += judge(label, [(row[0], row[1], row[2]) for row in rows], corner, "ports")
    return results


def print_slews(label, slews):
    """Edge at every tile's scan inputs in the flat run, slowest of rise and fall, in ps."""
    if not slews:
        raise MeasureError(f"{label}: the flat run gives no edge at the tiles' scan_in pins")
    tiles = sorted({tile for tile, _ in slews})
    pins = sorted({pin for _, pin in slews}, key=lambda pin: int(re.search(r"\d+", pin).group()))
    print(f"{label}: edge at the tiles' scan_in pins in the flat run, rise/fall in ps at the tile's own loads")
    print(f"    {'tile':12} " + " ".join(f"{pin:>14}" for pin in pins))
    for tile in tiles:
        cells = [slews.get((tile, pin)) for pin in pins]
        print(f"    {tile:12} " + " ".join(f"{'-':>14}" if cell is None else f"{cell[0]:6.1f}/{cell[1]:<7.1f}"
                                            for cell in cells))
    (tile, pin), edges = max(slews.items(), key=lambda item: max(item[1]))
    print(f"  slowest {max(edges):.1f} ps at {tile}/{pin}")


def summarize(label, pairs, count_name):
    """The one line of a level, corner and mode: worst optimistic and pessimistic figures and where."""
    optimistic = max(pairs, key=lambda pair: pair[0])
    pessimistic = min(pairs, key=lambda pair: pair[0])
    print(f"FIGURE {label} optimistic {optimistic[0]:+.2f} ps at {optimistic[1]}, "
          f"pessimistic {pessimistic[0]:+.2f} ps at {pessimistic[1]}, over {len(pairs)} {count_name}")


def tile_family(section, start, finish):
    """Section and the port names of both ends, without tile or bit."""
    bare = [re.sub(r"\[\d+\]$", "", pin.split("/", 1)[1]) for pin in (start, finish)]
    return f"{section} {bare[0]} to {bare[1]}"


def compare_tile(flat_path, view_path):
    # The hand-off copies the tile's netlist after writing its views, so the view's date says
    # nothing here. The hand-off's stamps tie both to the same database instead.
    flat_label, (_, flat, _), (_, view_inputs, view, _) = \
        model_accuracy.load_pair(flat_path, view_path, view_dates=False)
    compared, one_sided, untimed = model_accuracy.split_pairs(flat, view)
    corner, mode = flat_label
    label = f"tile {corner} {CHECKS[corner]} {mode}"
    print(f"{label}: view {view_inputs['view']}")
    if "extra" in view_inputs:
        print(f"{label}: the view run also read {view_inputs['extra']}")

    results = []
    for section in model_accuracy.JUDGED:
        for (_, start, finish), side in one_sided[section]:
            results.append((False, f"{label}: {section} {start} to {finish} has a path in the {side} only"))
    rows = [(row[0], tile_family(*row[1]), f"{row[1][1]} to {row[1][2]}")
            for section in model_accuracy.JUDGED for row in compared[section]]
    if not rows:
        raise MeasureError(f"{label}: no neighbour or feedthrough path is timed in both runs")
    neither = sum(len(untimed[section]) for section in model_accuracy.JUDGED)
    print(f"{label}: {len(rows)} neighbour and feedthrough paths compared, {neither} with no path in either run")

    families = defaultdict(list)
    for row in rows:
        families[row[1]].append(row[0])
    print(f"  by port: {'section and ports':56} {'paths':>5} {'min':>8} {'max':>8}")
    for family in sorted(families):
        values = families[family]
        print(f"           {family:56} {len(values):5d} {min(values):+8.2f} {max(values):+8.2f}")
    summarize(label, [(row[0], row[2]) for row in rows], "paths")
    results += judge(label, rows, corner, "paths")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", nargs=2, action="append", type=Path, default=[], metavar=("FLAT", "VIEW"),
                        help="port figures of the block's flat run and of its view run")
    parser.add_argument("--tile", nargs=2, action="append", type=Path, default=[], metavar=("FLAT", "VIEW"),
                        help="path slacks of the flat run and of the tile view run")
    args = parser.parse_args()
    if not args.block and not args.tile:
        parser.error("give at least one --block or --tile pair")

    results = []
    sessions = []
    for level, pairs, compare in (("block", args.block, compare_block), ("tile", args.tile, compare_tile)):
        for flat_path, view_path in pairs:
            sessions.append(f"{level} {view_path.stem.removeprefix('view_')}")
            try:
                results += compare(flat_path, view_path)
            except (MeasureError, model_accuracy.CheckError, OSError) as error:
                results.append((False, f"{level}: {error}"))

    for passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
    failed = sum(not passed for passed, _ in results)
    if failed:
        print(f"HANDOFF ACCURACY FAIL {failed} items failed in {', '.join(sessions)}")
        return 1
    print(f"HANDOFF ACCURACY PASS {', '.join(sessions)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MeasureError, OSError) as error:
        print(f"HANDOFF ACCURACY FAIL {error}")
        sys.exit(1)
