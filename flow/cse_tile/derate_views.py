#!/usr/bin/env python3
"""Add the on-chip variation of the tile's constraints to the setup and hold arcs of its view."""

import argparse
import re
import sys
from pathlib import Path

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TRANSITIONS = {"rise_constraint": "rise", "fall_constraint": "fall"}
# The nominal margin must reproduce the view's own figure, or the view came from another database
TOLERANCE = 0.01

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?"
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
CLOSE = re.compile(r"^\s*\}\s*$")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
SCALAR = re.compile(rf'^(\s*values\s*\(\s*")({NUMBER})("\s*\)\s*;\s*)$')
MARGIN = re.compile(rf"^(derated|nominal) (\S+) (rise|fall) (setup|hold) ({NUMBER})$")


class ViewError(Exception):
    pass


def read_margins(path):
    """{(state, pin, transition, check): margin} of the STA session."""
    margins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = MARGIN.match(line)
        if not match:
            raise ViewError(f"{path} line {number} not understood: {line!r}")
        state, pin, transition, check, value = match.groups()
        key = (state, pin, transition, check)
        if key in margins:
            raise ViewError(f"{path} line {number} repeats {' '.join(key)}")
        margins[key] = float(value)
    if not margins:
        raise ViewError(f"{path} holds no margins")
    return margins


def find_constraints(lines, path):
    """{(pin, transition, check): (line index, value)} of the view's setup and hold arcs."""
    arcs = {}
    stack = []
    timing = None
    for index, line in enumerate(lines):
        if match := GROUP.match(line):
            kind, name = match.groups()
            stack.append((kind, name))
            if kind == "timing":
                timing = {"type": None, "related": None, "values": {}, "start": index + 1}
            continue
        if CLOSE.match(line):
            if not stack:
                raise ViewError(f"{path} line {index + 1}: closing brace without a group")
            kind, name = stack.pop()
            if kind == "timing":
                add_arc(arcs, stack, timing, path)
                timing = None
            continue
        if timing is None:
            continue
        kinds = [kind for kind, _ in stack]
        if kinds[-1] == "timing" and (match := ATTRIBUTE.match(line)):
            attribute, value = match.groups()
            if attribute == "timing_type":
                timing["type"] = value.strip()
            elif attribute == "related_pin":
                timing["related"] = value.strip()
        elif kinds[-1] in TRANSITIONS and line.strip().startswith("values"):
            transition = TRANSITIONS[kinds[-1]]
            table = stack[-1][1]
            match = SCALAR.match(line)
            if table != "scalar" or not match:
                raise ViewError(f"{path} line {index + 1}: {kinds[-1]}({table}) is not a scalar value")
            if transition in timing["values"]:
                raise ViewError(f"{path} line {index + 1}: a second {kinds[-1]} in one timing group")
            timing["values"][transition] = (index, float(match.group(2)))
    if stack:
        raise ViewError(f"{path} ends inside group {stack[-1][0]}")
    if not arcs:
        raise ViewError(f"{path} has no setup or hold arcs")
    return arcs


def add_arc(arcs, stack, timing, path):
    """Record one closed timing group if it is a setup or hold arc."""
    kind = timing["type"]
    constraint = kind is not None and any(word in kind for word in ("setup", "hold", "recovery", "removal"))
    if not constraint and not timing["values"]:
        return
    where = f"{path} line {timing['start']}"
    if kind not in CHECKS:
        raise ViewError(f"{where}: timing_type {kind} is not one this script can correct")
    if not stack or stack[-1][0] != "pin":
        raise ViewError(f"{where}: {kind} arc outside a pin group")
    if timing["related"] != "clk":
        raise ViewError(f"{where}: {kind} arc related to {timing['related']}, not clk")
    if not timing["values"]:
        raise ViewError(f"{where}: {kind} arc without rise_constraint or fall_constraint values")
    pin = stack[-1][1]
    for transition, entry in timing["values"].items():
        key = (pin, transition, CHECKS[kind])
        if key in arcs:
            raise ViewError(f"{where}: a second {kind} arc for {pin} {transition}")
        arcs[key] = entry


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", type=Path, required=True, help="view from write_timing_model")
    parser.add_argument("--margins", type=Path, required=True, help="margins from derate_views.tcl")
    parser.add_argument("--output", type=Path, required=True, help="corrected view")
    args = parser.parse_args()

    text = args.view.read_text()
    lines = text.splitlines(keepends=True)
    arcs = find_constraints(lines, args.view)
    margins = read_margins(args.margins)

    # Every arc has both margins, and every margin an arc
    for key in sorted(arcs):
        for state in ("derated", "nominal"):
            if (state, *key) not in margins:
                raise ViewError(f"{args.margins} has no {state} margin for {' '.join(key)}")
    for state, *key in sorted(margins):
        if tuple(key) not in arcs:
            raise ViewError(f"{args.view} has no {key[2]} arc for {key[0]} {key[1]}, "
                            f"but the session found a {state} margin")

    corrections = []
    for key, (index, value) in sorted(arcs.items()):
        nominal = margins[("nominal", *key)]
        derated = margins[("derated", *key)]
        if abs(nominal - value) > TOLERANCE:
            raise ViewError(f"{' '.join(key)}: the view holds {value:.5f} ps but the session finds "
                            f"{nominal:.5f} ps without derates, so the view was not written from this "
                            f"database and these constraints")
        match = SCALAR.match(lines[index])
        decimals = len(match.group(2).partition(".")[2])
        lines[index] = f"{match.group(1)}{value + derated - nominal:.{decimals}f}{match.group(3)}"
        corrections.append((derated - nominal, key))

    partial = args.output.with_name(args.output.name + ".partial")
    partial.write_text("".join(lines))
    partial.replace(args.output)

    for check in ("setup", "hold"):
        values = [delta for delta, key in corrections if key[2] == check]
        if values:
            print(f"{args.output.name}: {len(values)} {check} values moved by "
                  f"{min(values):+.2f} to {max(values):+.2f} ps")
    for delta, key in sorted(corrections, reverse=True)[:5]:
        print(f"  {' '.join(key):40} {delta:+.2f} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ViewError, OSError) as error:
        print(f"derate views: {error}", file=sys.stderr)
        sys.exit(1)
