#!/usr/bin/env python3
"""Put the constraints' derates into the check arcs of a view from write_timing_model, and the
corner's own analysis into its delay arcs."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
CONSTRAINTS = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAY_ARCS = {"rising_edge": "clocked", "combinational": "through"}
DELAYS = {"cell_rise": "rise", "cell_fall": "fall"}
# Clock latency arcs of the clock pin, which write_timing_model already writes for both analyses
KEPT = {"min_clock_tree_path", "max_clock_tree_path"}
# The session's nominal figures must reproduce the view's own, or the view came from another database
TOLERANCE = 0.01

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?"
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
CLOSE = re.compile(r"^\s*\}\s*$")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
SCALAR = re.compile(rf'^(\s*values\s*\(\s*")({NUMBER})("\s*\)\s*;\s*)$')
LIST = re.compile(r'^(\s*(index_1|values)\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$')
MARGIN = re.compile(rf"^(derated|nominal) (\S+) (rise|fall) (setup|hold) ({NUMBER})$")
ARRIVAL = re.compile(rf"^(?:clocked (\S+)|through (\S+) (\S+)) (rise|fall) (min|max) ({NUMBER})$")
ANALYSES = {"early": "min", "late": "max"}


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


def read_arrivals(path):
    """{(kind, source, pin, transition, side): arrival} of the STA session."""
    arrivals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = ARRIVAL.match(line)
        if not match:
            raise ViewError(f"{path} line {number} not understood: {line!r}")
        clocked, source, through, transition, side, value = match.groups()
        key = ("clocked", "clk", clocked, transition, side) if clocked else ("through", source, through, transition, side)
        if key in arrivals:
            raise ViewError(f"{path} line {number} repeats {line.rsplit(' ', 1)[0]}")
        arrivals[key] = float(value)
    if not arrivals:
        raise ViewError(f"{path} holds no arrivals")
    return arrivals


def numbers(text, where):
    try:
        return [float(word) for word in text.split(",")]
    except ValueError:
        raise ViewError(f"{where}: {text!r} is not a list of numbers") from None


def read_view(lines, path):
    """Check arcs {(pin, transition, check): (line index, value)}, delay arcs
    {(kind, source, pin, transition): table} and output loads {pin: capacitance} of the view."""
    checks, delays, loads = {}, {}, {}
    stack = []
    timing = None
    table = None
    for index, line in enumerate(lines):
        where = f"{path} line {index + 1}"
        if match := GROUP.match(line):
            kind, name = match.groups()
            stack.append((kind, name))
            if kind == "timing":
                timing = {"type": None, "related": None, "values": {}, "tables": {}, "start": index + 1}
            elif timing is not None and kind in DELAYS:
                if DELAYS[kind] in timing["tables"]:
                    raise ViewError(f"{where}: a second {kind} in one timing group")
                table = {"index": None, "line": None, "values": None, "scalar": name == "scalar"}
                timing["tables"][DELAYS[kind]] = table
            continue
        if CLOSE.match(line):
            if not stack:
                raise ViewError(f"{where}: closing brace without a group")
            kind, name = stack.pop()
            if kind == "timing":
                add_arc(checks, delays, stack, timing, path)
                timing = None
            elif kind in DELAYS and table is not None:
                if table["values"] is None:
                    raise ViewError(f"{where}: {kind} without values")
                table = None
            continue
        kinds = [kind for kind, _ in stack]
        if kinds and kinds[-1] == "pin" and (match := ATTRIBUTE.match(line)) and match.group(1) == "capacitance":
            loads[stack[-1][1]] = float(match.group(2))
        if timing is None:
            continue
        if kinds[-1] == "timing" and (match := ATTRIBUTE.match(line)):
            attribute, value = match.groups()
            if attribute == "timing_type":
                timing["type"] = value.strip()
            elif attribute == "related_pin":
                timing["related"] = value.strip()
        elif kinds[-1] in CONSTRAINTS and line.strip().startswith("values"):
            transition = CONSTRAINTS[kinds[-1]]
            match = SCALAR.match(line)
            if stack[-1][1] != "scalar" or not match:
                raise ViewError(f"{where}: {kinds[-1]}({stack[-1][1]}) is not a scalar value")
            if transition in timing["values"]:
                raise ViewError(f"{where}: a second {kinds[-1]} in one timing group")
            timing["values"][transition] = (index, float(match.group(2)))
        elif kinds[-1] in DELAYS and line.strip():
            match = LIST.match(line)
            if not match:
                raise ViewError(f"{where}: {kinds[-1]} line not understood: {line.strip()!r}")
            if match.group(2) == "index_1":
                table["index"] = numbers(match.group(3), where)
            else:
                table["line"] = index
                table["values"] = numbers(match.group(3), where)
    if stack:
        raise ViewError(f"{path} ends inside group {stack[-1][0]}")
    if not checks:
        raise ViewError(f"{path} has no setup or hold arcs")
    if not delays:
        raise ViewError(f"{path} has no delay arcs")
    return checks, delays, loads


def add_arc(checks, delays, stack, timing, path):
    """Record one closed timing group."""
    kind = timing["type"]
    where = f"{path} line {timing['start']}"
    if kind in KEPT:
        return
    if kind not in CHECKS and kind not in DELAY_ARCS:
        raise ViewError(f"{where}: timing_type {kind} is not one this script can correct")
    if not stack or stack[-1][0] != "pin":
        raise ViewError(f"{where}: {kind} arc outside a pin group")
    pin = stack[-1][1]
    if kind in CHECKS or kind == "rising_edge":
        if timing["related"] != "clk":
            raise ViewError(f"{where}: {kind} arc related to {timing['related']}, not clk")
    elif not timing["related"]:
        raise ViewError(f"{where}: {kind} arc without related_pin")

    if kind in CHECKS:
        if not timing["values"] or timing["tables"]:
            raise ViewError(f"{where}: {kind} arc without scalar rise_constraint or fall_constraint values")
        for transition, entry in timing["values"].items():
            key = (pin, transition, CHECKS[kind])
            if key in checks:
                raise ViewError(f"{where}: a second {kind} arc for {pin} {transition}")
            checks[key] = entry
        return

    if not timing["tables"] or timing["values"]:
        raise ViewError(f"{where}: {kind} arc without cell_rise or cell_fall tables")
    for transition, table in timing["tables"].items():
        size = 1 if table["scalar"] else len(table["index"] or [])
        if size == 0 or len(table["values"]) != size:
            raise ViewError(f"{where}: {kind} table for {pin} {transition} is neither scalar nor one-dimensional")
        key = (DELAY_ARCS[kind], timing["related"], pin, transition)
        if key in delays:
            raise ViewError(f"{where}: a second {kind} arc for {pin} {transition} from {timing['related']}")
        delays[key] = table


def table_at(table, load):
    """Value of a one-dimensional table at one load, extrapolated from the end segments as OpenSTA does."""
    values = table["values"]
    if table["scalar"] or len(values) == 1:
        return values[0]
    index = table["index"]
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (load - low) * (values[segment + 1] - values[segment]) / (high - low)


def describe(key):
    kind, source, pin, transition = key
    return f"{pin} {transition}" if kind == "clocked" else f"{source} -> {pin} {transition}"


def correct_checks(lines, checks, margins, args):
    """Move every check arc by its derated less its nominal margin. Returns the moves, and the
    values that the session does not reproduce."""
    for key in sorted(checks):
        for state in ("derated", "nominal"):
            if (state, *key) not in margins:
                raise ViewError(f"{args.margins} has no {state} margin for {' '.join(key)}")
    for state, *key in sorted(margins):
        if tuple(key) not in checks:
            raise ViewError(f"{args.view} has no {key[2]} arc for {key[0]} {key[1]}, "
                            f"but the session found a {state} margin")

    corrections, faults = [], []
    for key, (index, value) in sorted(checks.items()):
        nominal = margins[("nominal", *key)]
        derated = margins[("derated", *key)]
        if abs(nominal - value) > TOLERANCE:
            faults.append(f"{' '.join(key)}: the view holds {value:.5f} ps, the session finds {nominal:.5f} ps "
                          f"without derates")
        match = SCALAR.match(lines[index])
        decimals = len(match.group(2).partition(".")[2])
        lines[index] = f"{match.group(1)}{value + derated - nominal:.{decimals}f}{match.group(3)}"
        corrections.append((derated - nominal, key))
    return corrections, faults


def correct_delays(lines, delays, loads, arrivals, args):
    """Check every delay arc against the late arrival at the pin's own load, then move it onto
    the chosen analysis. Returns (key, view, early, late, shift) of each arc, and the tables that
    the session does not reproduce."""
    for key in sorted(delays):
        for side in ("min", "max"):
            if (*key, side) not in arrivals:
                raise ViewError(f"{args.arrivals} has no {side} arrival for {describe(key)}")
    for *key, side in sorted(arrivals):
        if tuple(key) not in delays:
            raise ViewError(f"{args.view} has no delay arc for {describe(tuple(key))}, "
                            f"but the session found a {side} arrival")

    rows, faults = [], []
    for key, table in sorted(delays.items()):
        pin = key[2]
        if pin not in loads:
            raise ViewError(f"{args.view} gives no capacitance for output {pin}")
        view = table_at(table, loads[pin])
        early = arrivals[(*key, "min")]
        late = arrivals[(*key, "max")]
        if abs(view - late) > TOLERANCE:
            faults.append(f"{describe(key)}: the view gives {view:.5f} ps at the pin's own {loads[pin]} fF, "
                          f"the session finds a late arrival of {late:.5f} ps")
        shift = arrivals[(*key, ANALYSES[args.delay_arcs])] - late
        match = LIST.match(lines[table["line"]])
        decimals = max(len(word.strip().partition(".")[2]) for word in match.group(3).split(","))
        moved = ",".join(f"{value + shift:.{decimals}f}" for value in table["values"])
        lines[table["line"]] = f"{match.group(1)}{moved}{match.group(4)}"
        rows.append((key, view, early, late, shift))
    return rows, faults


def header(args):
    generator = Path(__file__).resolve().relative_to(ROOT)
    analysis = {"early": "the early analysis (minimum arrival)",
                "late": "the late analysis (maximum arrival) as write_timing_model wrote it"}[args.delay_arcs]
    return (f"/*\n"
            f" * {args.output.stem}, written by {generator} from the write_timing_model view\n"
            f" * {args.view.resolve()},\n"
            f" * which was timed on {args.database.resolve()}\n"
            f" * with {args.sdc.resolve()}.\n"
            f" * Delay arcs carry {analysis},\n"
            f" * measured without derates or port load.\n"
            f" * Setup and hold arcs carry the margins with the derates of the constraints.\n"
            f" */\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", type=Path, required=True, help="view from write_timing_model")
    parser.add_argument("--margins", type=Path, required=True, help="check margins from the session")
    parser.add_argument("--arrivals", type=Path, required=True, help="output arrivals from the session")
    parser.add_argument("--delay-arcs", choices=sorted(ANALYSES), required=True,
                        help="analysis that the delay arcs carry")
    parser.add_argument("--database", type=Path, required=True, help="database of the session")
    parser.add_argument("--sdc", type=Path, required=True, help="constraints of the session")
    parser.add_argument("--output", type=Path, required=True, help="corrected view")
    parser.add_argument("--delays", type=Path, help="table of every delay arc, for the run record")
    args = parser.parse_args()

    lines = args.view.read_text().splitlines(keepends=True)
    if not lines or not lines[0].startswith("library"):
        raise ViewError(f"{args.view} does not begin with its library group")
    checks, delays, loads = read_view(lines, args.view)
    corrections, check_faults = correct_checks(lines, checks, read_margins(args.margins), args)
    rows, delay_faults = correct_delays(lines, delays, loads, read_arrivals(args.arrivals), args)
    if check_faults or delay_faults:
        raise ViewError(f"{len(check_faults)} of {len(corrections)} check values and {len(delay_faults)} of "
                        f"{len(rows)} delay tables of {args.view} differ from the session by more than "
                        f"{TOLERANCE} ps, so the view was not written from this database and these "
                        f"constraints\n  " + "\n  ".join((check_faults + delay_faults)[:10]))

    partial = args.output.with_name(args.output.name + ".partial")
    partial.write_text(header(args) + "".join(lines))
    partial.replace(args.output)

    if args.delays:
        table = [f"{'arc':44} {'view':>10} {'early':>10} {'late':>10} {'shift':>8}\n"]
        table += [f"{describe(key):44} {view:10.3f} {early:10.3f} {late:10.3f} {shift:8.3f}\n"
                  for key, view, early, late, shift in rows]
        args.delays.write_text("".join(table))

    for check in ("setup", "hold"):
        values = [delta for delta, key in corrections if key[2] == check]
        if values:
            print(f"{args.output.name}: {len(values)} {check} values moved by "
                  f"{min(values):+.2f} to {max(values):+.2f} ps")
    for delta, key in sorted(corrections, reverse=True)[:5]:
        print(f"  {' '.join(key):40} {delta:+.2f} ps")
    worst = max(abs(view - late) for _, view, _, late, _ in rows)
    print(f"{args.output.name}: {len(rows)} delay tables match the late arrival within {worst:.4f} ps")
    if args.delay_arcs == "early":
        shifts = [shift for *_, shift in rows]
        print(f"{args.output.name}: {len(rows)} delay tables moved onto the early arrival by "
              f"{min(shifts):+.2f} to {max(shifts):+.2f} ps")
        for key, view, early, late, shift in sorted(rows, key=lambda row: row[4])[:5]:
            print(f"  {describe(key):40} early {early:8.2f} late {late:8.2f} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ViewError, OSError) as error:
        print(f"derate views: {error}", file=sys.stderr)
        sys.exit(1)
