#!/usr/bin/env python3
"""Flat timing of cse across its tile instances, judged from the figures of the sta sessions."""

import argparse
import re
import sys
from pathlib import Path

INSERTION_LIMIT = 595.0
TILE_SKEW_LIMIT = 80.0
BLOCK_SKEW_LIMIT = 100.0
CLASSES = ("inside_tile", "tile_to_tile", "strip_to_tile", "tile_to_strip", "strip", "ports")
TILES = tuple(f"u_tile_r{row}c{column}" for row in (0, 1) for column in range(4))
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"

LINES = {
    "session": re.compile(r"^session (ss|ff) (func|shift)$"),
    "input": re.compile(r"^input (\w+) (\S+)$"),
    "liberty": re.compile(r"^liberty (\d+) files$"),
    "tiles": re.compile(r"^tiles ((?:u_tile_r\dc\d ?)+)$"),
    "physical": re.compile(r"^physical_only (\d+)$"),
    "annotation": re.compile(r"^annotation (top|u_tile_r\dc\d) unannotated (\d+) partial (\d+) floating (\d+)$"),
    "worst": re.compile(rf"^slack (setup|hold) all {NUMBER}$"),
    "class": re.compile(rf"^slack (setup|hold) ({'|'.join(CLASSES)}) (?:none|{NUMBER} violations (\d+) end (\S+))$"),
    "registers": re.compile(rf"^clock registers (strip|block|u_tile_r\dc\d) (\d+) unclocked (\d+) "
                            rf"(?:none|min {NUMBER} max {NUMBER} mean {NUMBER})$"),
    "sram": re.compile(rf"^clock sram (\d+) unclocked (\d+) (?:none|min {NUMBER} max {NUMBER} mean {NUMBER})$"),
    "insertion": re.compile(rf"^clock insertion {NUMBER} pin (\S+)$"),
    "path": re.compile(rf"^path (neighbour|feedthrough|strip_to_tile|tile_to_strip|rst_n|scan_en) (\S+) (\S+) "
                       rf"(?:none|{NUMBER} start (\S+) end (\S+))$"),
    "slew": re.compile(rf"^slew (u_tile_r\dc\d/\S+) rise {NUMBER} fall {NUMBER}$"),
    "end": re.compile(r"^end$"),
}


class CheckError(Exception):
    pass


def spread(groups):
    """Clocked count, unclocked count, and min, max and mean arrival (None without a clocked register)."""
    clocked, unclocked = int(groups[0]), int(groups[1])
    values = tuple(None if value is None else float(value) for value in groups[2:])
    return (clocked, unclocked) + values


def check_inputs(path, inputs):
    """The figures must be newer than every file that the session read."""
    if not inputs:
        raise CheckError(f"{path} names no input files")
    for file in inputs:
        if not file.is_file():
            raise CheckError(f"{path}: its input {file} no longer exists")
        if file.stat().st_mtime > path.stat().st_mtime:
            raise CheckError(f"{path} is older than its input {file}, so the session must run again")


def read_session(path):
    """Figures of one sta session; every line must be understood and the file must be complete."""
    if not path.is_file():
        raise CheckError(f"{path} is missing: the sta session did not finish")
    session = {"path": path, "annotation": {}, "classes": {}, "registers": {}, "pairs": 0, "inputs": []}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} does not end with 'end': the sta session stopped early")
    for number, line in enumerate(lines, 1):
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError(f"{path} line {number} not understood: {line!r}")
        if kind == "session":
            session["corner"], session["mode"] = match.groups()
        elif kind == "annotation":
            session["annotation"][match.group(1)] = tuple(int(value) for value in match.groups()[1:])
        elif kind == "worst":
            session["check"], session["worst"] = match.group(1), float(match.group(2))
        elif kind == "class":
            slack = None if match.group(3) is None else float(match.group(3))
            violations = 0 if match.group(4) is None else int(match.group(4))
            session["classes"][match.group(2)] = (slack, violations, match.group(5))
        elif kind == "registers":
            session["registers"][match.group(1)] = spread(match.groups()[1:])
        elif kind == "sram":
            session["sram"] = spread(match.groups())
        elif kind == "insertion":
            session["insertion"] = (float(match.group(1)), match.group(2))
        elif kind == "path":
            session["pairs"] += 1
        elif kind == "tiles":
            session["tiles"] = tuple(match.group(1).split())
        elif kind == "input":
            session["inputs"].append(Path(match.group(2)))
    check_inputs(path, session["inputs"])
    for key in ("corner", "check", "worst", "sram", "insertion", "tiles"):
        if key not in session:
            raise CheckError(f"{path} has no {key} line")
    if session["tiles"] != TILES:
        raise CheckError(f"{path} lists tiles {' '.join(session['tiles'])}")
    for scope in ("top",) + TILES:
        if scope not in session["annotation"]:
            raise CheckError(f"{path} has no annotation line for {scope}")
    for scope in ("strip", "block") + TILES:
        if scope not in session["registers"]:
            raise CheckError(f"{path} has no clock line for {scope}")
    missing = [name for name in CLASSES if name not in session["classes"]]
    if missing:
        raise CheckError(f"{path} has no slack line for {', '.join(missing)}")
    if session["pairs"] == 0:
        raise CheckError(f"{path} has no tile pin pair lines")
    return session


def judge(session):
    """(passed, text) of every item of one session."""
    label = f"{session['corner']} {session['mode']}"
    results = []

    for scope, (unannotated, partial, floating) in session["annotation"].items():
        text = (f"parasitics {label} {scope}: {unannotated} drivers without parasitics, "
                f"{partial} with some loads missing ({floating} dummy loads with no net left out)")
        results.append((unannotated == 0 and partial == 0, text))

    check = session["check"]
    worst = session["worst"]
    classes = ", ".join("{} {}".format(name, "none" if session["classes"][name][0] is None
                                       else f"{session['classes'][name][0]:.2f}") for name in CLASSES)
    results.append((worst >= 0, f"{check} {label}: worst slack {worst:.2f} ps ({classes})"))

    insertion, pin = session["insertion"]
    results.append((insertion <= INSERTION_LIMIT,
                    f"insertion {label}: {insertion:.1f} ps at {pin} (limit {INSERTION_LIMIT:g})"))

    for scope, limit in [(tile, TILE_SKEW_LIMIT) for tile in TILES] + [("block", BLOCK_SKEW_LIMIT)]:
        clocked, unclocked, low, high, mean = session["registers"][scope]
        if unclocked:
            results.append((False, f"clock {label} {scope}: {unclocked} of {clocked + unclocked} registers "
                                   f"get no rising clock edge"))
        if clocked:
            skew = high - low
            results.append((skew <= limit, f"skew {label} {scope}: {skew:.1f} ps over {clocked} registers, "
                                           f"{low:.1f} to {high:.1f} ps (limit {limit:g})"))
    clocked, unclocked = session["sram"][:2]
    if unclocked:
        results.append((False, f"clock {label}: {unclocked} of {clocked + unclocked} SRAMs get no rising clock edge"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="+", type=Path, help="figures of one sta session each")
    args = parser.parse_args()

    failed = 0
    for path in args.results:
        try:
            session = read_session(path)
        except (CheckError, OSError) as error:
            print(f"FAIL  {error}")
            failed += 1
            continue
        label = f"{session['corner']} {session['mode']}"
        print(f"{label}: {session['check']} slack by path class")
        for name in CLASSES:
            slack, violations, end = session["classes"][name]
            if slack is None:
                print(f"  {name:14} no paths")
            else:
                print(f"  {name:14} {slack:9.2f} ps  {violations:6d} failing endpoints  worst at {end}")
        for scope, name in (("strip", "strip registers"), ("block", "all registers"), ("sram", "SRAMs")):
            figures = session["sram"] if scope == "sram" else session["registers"][scope]
            clocked, unclocked, low, high, mean = figures
            if clocked:
                print(f"{label}: clock arrival at {clocked} {name} {low:.1f} to {high:.1f} ps, mean {mean:.1f} ps")
        for ok, text in judge(session):
            print(f"{'PASS' if ok else 'FAIL'}  {text}")
            failed += not ok

    labels = ", ".join(path.stem for path in args.results)
    if failed:
        print(f"FLAT TIMING FAIL {failed} items failed in {labels}")
        return 1
    print(f"FLAT TIMING PASS {labels}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FLAT TIMING FAIL {error}")
        sys.exit(1)
