#!/usr/bin/env python3
"""Slack of the paths through the tile pins of cse, from the tile's Liberty view against flat timing."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LIMIT = 20.0
JUDGED = ("neighbour", "feedthrough")
REPORTED = ("rst_n", "scan_en", "strip_to_tile", "tile_to_strip")
SECTIONS = JUDGED + REPORTED
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
PATH = re.compile(rf"^path ({'|'.join(SECTIONS)}) (\S+) (\S+) (?:none|{NUMBER} start (\S+) end (\S+))$")
SLEW = re.compile(rf"^slew (u_tile_r\dc\d/\S+) rise {NUMBER} fall {NUMBER}$")
SESSION = re.compile(r"^session (ss|ff) (func|shift)$")
INPUT = re.compile(r"^input (\w+) (\S+)$")
WORST = re.compile(rf"^slack (?:setup|hold) all {NUMBER}$")
# Lines of either session that this comparison does not use
OTHER = re.compile(r"^(liberty|tiles|physical_only|annotation|slack|clock) ")


class CheckError(Exception):
    pass


def read_session(path):
    """Label, worst slack, inputs, {(section, from, to): (slack, start, end) or None} and {pin: (rise, fall)}."""
    if not path.is_file():
        raise CheckError(f"{path} is missing: the sta session did not finish")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} does not end with 'end': the sta session stopped early")
    label = None
    worst = None
    inputs = {}
    paths = {}
    slews = {}
    for number, line in enumerate(lines[:-1], 1):
        if match := PATH.match(line):
            section, start, finish, slack, first, last = match.groups()
            key = (section, start, finish)
            if key in paths:
                raise CheckError(f"{path} line {number} repeats the pair {start} to {finish}")
            paths[key] = None if slack is None else (float(slack), first, last)
        elif match := SLEW.match(line):
            slews[match.group(1)] = (float(match.group(2)), float(match.group(3)))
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
    for section in SECTIONS:
        if not any(key[0] == section for key in paths):
            raise CheckError(f"{path} has no {section} pairs")
    for section, start, finish in paths:
        if section in ("rst_n", "scan_en") and finish not in slews:
            raise CheckError(f"{path} gives no slew at {finish}")
    return label, worst, inputs, paths, slews


def port_group(pin):
    """Tile and port name without the bit index, or the pin itself outside the tiles."""
    return re.sub(r"\[\d+\]$", "[*]", pin) if pin.startswith("u_tile_") else pin


def print_table(rows):
    print(f"    {'from':40} {'to':40} {'view':>9} {'flat':>9} {'view-flat':>9}")
    for difference, (section, start, finish), view_entry, flat_entry in rows:
        print(f"    {start:40} {finish:40} {view_entry[0]:9.2f} {flat_entry[0]:9.2f} {difference:+9.2f}")


def view_from_netlist(view, netlist):
    """True if the view, or a copy of the same content in the tile build's own view folders, is newer than the netlist."""
    if view.stat().st_mtime >= netlist.stat().st_mtime:
        return True
    # The top's stages read copies that keep the tile's file dates, so a copy is judged by the
    # tile flow's own view of the same name and content.
    tile_build = netlist.parents[4] if len(netlist.parents) > 4 else None
    if tile_build is None:
        return False
    content = view.read_bytes()
    for folder in ("views_derated", "views"):
        own = tile_build / folder / view.name
        if own.is_file() and own.stat().st_mtime >= netlist.stat().st_mtime and own.read_bytes() == content:
            return True
    return False


def load_pair(flat_path, model_path, view_dates=True):
    """Both sessions of one corner and mode, once the checks that tie them together hold."""
    flat_label, flat_worst, flat_inputs, flat, flat_slews = read_session(flat_path)
    model_label, model_worst, model_inputs, model, model_slews = read_session(model_path)
    if flat_label != model_label:
        raise CheckError(f"{flat_path} is {' '.join(flat_label)} but {model_path} is {' '.join(model_label)}")
    for name in ("top_netlist", "top_spef", "sdc"):
        if flat_inputs.get(name) != model_inputs.get(name):
            raise CheckError(f"{' '.join(flat_label)}: the flat run read {name} {flat_inputs.get(name)}, "
                             f"the view run {model_inputs.get(name)}")
    view, netlist = Path(model_inputs.get("view", "")), Path(flat_inputs.get("tile_netlist", ""))
    if not view.is_file() or not netlist.is_file():
        raise CheckError(f"{' '.join(flat_label)}: the runs name no tile view or no tile netlist")
    if view_dates and not view_from_netlist(view, netlist):
        raise CheckError(f"{' '.join(flat_label)}: the view {view} is older than the tile netlist {netlist} "
                         f"and equals no view that the tile flow wrote after it, so it was not written from it")
    if "extra" in flat_inputs:
        raise CheckError(f"{flat_path}: the flat run read the extra file {flat_inputs['extra']}")
    if set(flat) != set(model):
        only = sorted(set(flat) ^ set(model))
        raise CheckError(f"{' '.join(flat_label)}: the runs list different tile pin pairs ({len(only)}), "
                         f"for example {only[0][1]} to {only[0][2]}")
    return flat_label, (flat_worst, flat, flat_slews), (model_worst, model_inputs, model, model_slews)


def split_pairs(flat, model):
    """Pairs timed in both runs as (view less flat, key, view entry, flat entry), in one run only,
    and in neither, each by section."""
    compared = defaultdict(list)
    one_sided = defaultdict(list)
    untimed = defaultdict(list)
    for key in sorted(flat):
        flat_entry, view_entry = flat[key], model[key]
        if flat_entry is None and view_entry is None:
            untimed[key[0]].append(key)
        elif flat_entry is None or view_entry is None:
            one_sided[key[0]].append((key, "flat run" if view_entry is None else "view"))
        else:
            compared[key[0]].append((view_entry[0] - flat_entry[0], key, view_entry, flat_entry))
    return compared, one_sided, untimed


def compare(flat_path, model_path):
    """(passed, text) of every item of one corner and mode, after printing its sections."""
    flat_label, (flat_worst, flat, flat_slews), (model_worst, model_inputs, model, model_slews) = \
        load_pair(flat_path, model_path)
    corner, mode = flat_label
    check = "setup" if corner == "ss" else "hold"
    label = f"{check} {corner} {mode}"
    print(f"{label}: worst slack {model_worst:.2f} ps with the views, {flat_worst:.2f} ps flat, ports included")
    if "extra" in model_inputs:
        print(f"{label}: the view run also read {model_inputs['extra']}")

    compared, one_sided, untimed = split_pairs(flat, model)

    # Neighbour and feedthrough paths
    rows = sorted(compared["neighbour"] + compared["feedthrough"], key=lambda row: -abs(row[0]))
    pairs = sum(len(compared[name]) + len(one_sided[name]) + len(untimed[name]) for name in JUDGED)
    print(f"{label}: neighbour and feedthrough paths, {pairs} pairs, {len(rows)} timed in both runs "
          f"(view-flat above zero: the view is optimistic)")
    for section, start, finish in untimed["neighbour"] + untimed["feedthrough"]:
        print(f"  no path in either run: {start} to {finish}")
    print("  worst five")
    print_table(rows[:5])
    groups = defaultdict(list)
    for difference, (section, start, finish), view_entry, flat_entry in rows:
        groups[(section, port_group(start).split("/", 1)[1], port_group(finish).split("/", 1)[1])].append(difference)
    print(f"  by port: {'section':12} {'from':26} {'to':26} {'paths':>5} {'min':>8} {'max':>8}")
    for (section, start, finish), values in sorted(groups.items()):
        print(f"           {section:12} {start:26} {finish:26} {len(values):5d} {min(values):8.2f} {max(values):8.2f}")

    # Reset and scan enable, reported beside the judged paths
    for section in ("rst_n", "scan_en"):
        if section == "rst_n":
            print(f"{label}: rst_n from the reset distribution register through the top's driver to each tile, "
                  f"not judged")
        else:
            print(f"{label}: scan_en from its port through the top's driver to each tile, not judged, "
                  f"with the slack counted from the port's own arrival")
        print(f"    {'tile pin':22} {'driver':16} {'view':>9} {'flat':>9} {'view-flat':>9}   "
              f"{'view slew r/f':>15} {'flat slew r/f':>15}")
        for key in sorted((key for key in flat if key[0] == section), key=lambda key: key[2]):
            view_entry, flat_entry = model[key], flat[key]
            figures = ["none" if entry is None else f"{entry[0]:.2f}" for entry in (view_entry, flat_entry)]
            difference = "" if None in (view_entry, flat_entry) else f"{view_entry[0] - flat_entry[0]:+.2f}"
            view_slew, flat_slew = model_slews[key[2]], flat_slews[key[2]]
            print(f"    {key[2]:22} {key[1]:16} {figures[0]:>9} {figures[1]:>9} {difference:>9}   "
                  f"{view_slew[0]:7.1f}/{view_slew[1]:<7.1f} {flat_slew[0]:7.1f}/{flat_slew[1]:<7.1f}")
    if mode == "func":
        print("  scan_en is held low in func mode, so it has no path there")
    print("  slews in ps at the view's pin and, flat, the largest at the tile's own cells on the net")

    # Strip pairs, reported beside the judged paths
    for section in ("strip_to_tile", "tile_to_strip"):
        section_rows = sorted(compared[section], key=lambda row: -abs(row[0]))
        names = sorted({port_group(key[2] if section == "strip_to_tile" else key[1]).split("/", 1)[1]
                        for key in untimed[section]})
        print(f"{label}: {section} paths, not judged, {len(section_rows)} timed in both runs, "
              f"{len(untimed[section])} pairs with no path in either{' (' + ', '.join(names) + ')' if names else ''}")
        if section_rows:
            values = [row[0] for row in section_rows]
            print(f"  view-flat from {min(values):+.2f} to {max(values):+.2f} ps, worst three")
            print_table(section_rows[:3])

    results = []
    for section in SECTIONS:
        for side in ("flat run", "view"):
            keys = [key for key, found in one_sided[section] if found == side]
            if keys:
                examples = ", ".join(f"{start} to {finish}" for _, start, finish in keys[:3])
                results.append((False, f"{label}: {len(keys)} {section} pairs have a path in the {side} only, "
                                       f"for example {examples}"))
    if not rows:
        results.append((False, f"{label}: no neighbour or feedthrough path is timed in both runs"))
        return results
    difference, (section, start, finish) = rows[0][0], rows[0][1]
    results.append((abs(difference) <= LIMIT,
                    f"{label}: worst difference {difference:+.2f} ps on {start} to {finish}, "
                    f"over {len(rows)} neighbour and feedthrough paths (limit {LIMIT:g})"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", type=Path, required=True,
                        metavar=("FLAT", "VIEW"), help="path slacks of the flat run and of the view run")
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
