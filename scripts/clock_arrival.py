#!/usr/bin/env python3
"""Table of the clock arrival at SS, TT and FF, from the figures of the sta sessions."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
GROUPS = ("ports_in", "ports_out", "s_axis", "m_axis", "rst_n", "scan", "strip", "tiles", "registers", "sram")
FAMILIES = ("s_axis", "m_axis", "rst_n", "scan")
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"

LINES = {
    "session": re.compile(r"^session (\w+) func$"),
    "input": re.compile(r"^input (\w+) (\S+)$"),
    "liberty": re.compile(r"^liberty (\S+)$"),
    "tiles": re.compile(r"^tiles ((?:u_tile_r\dc\d ?)+)$"),
    "ports": re.compile(rf"^ports ({'|'.join(FAMILIES)}) inputs (\d+) outputs (\d+)$"),
    "clock": re.compile(rf"^clock ({'|'.join(GROUPS)}) (\d+) unclocked (\d+) "
                        rf"(?:none|min {NUMBER} max {NUMBER} mean {NUMBER})$"),
    "skew": re.compile(rf"^skew registers {NUMBER}$"),
    "insertion": re.compile(rf"^insertion {NUMBER} pin (\S+)$"),
    "end": re.compile(r"^end$"),
}


class CheckError(Exception):
    pass


def check_inputs(path, named, expected):
    """The session must have read exactly the given files, and be newer than each of them."""
    if sorted(file.resolve() for file in named) != sorted(file.resolve() for file in expected):
        raise CheckError(f"{path} was measured on other input files than the ones given now")
    for file in expected:
        if not file.is_file():
            raise CheckError(f"{path}: its input {file} no longer exists")
        if file.stat().st_mtime > path.stat().st_mtime:
            raise CheckError(f"{path} is older than its input {file}, so the session must run again")


def read_session(path, corner, inputs):
    """Figures of one session, which must be complete and hold every group with a measured register."""
    if not path.is_file():
        raise CheckError(f"{path} is missing: the sta session did not finish")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} does not end with 'end': the sta session stopped early")
    session = {"groups": {}, "inputs": []}
    for number, line in enumerate(lines, 1):
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError(f"{path} line {number} not understood: {line!r}")
        if kind == "session":
            session["corner"] = match.group(1)
        elif kind == "input":
            session["inputs"].append(Path(match.group(2)))
        elif kind == "clock":
            name, clocked, unclocked = match.group(1), int(match.group(2)), int(match.group(3))
            if match.group(4) is None or clocked == 0:
                raise CheckError(f"{path}: group {name} has no register that the clock reaches")
            session["groups"][name] = (clocked, unclocked) + tuple(float(value) for value in match.groups()[3:])
        elif kind == "skew":
            session["skew"] = float(match.group(1))
        elif kind == "insertion":
            session["insertion"] = (float(match.group(1)), match.group(2))
    if session.get("corner") != corner:
        raise CheckError(f"{path} holds corner {session.get('corner')}, expected {corner}")
    check_inputs(path, session["inputs"], inputs)
    missing = [name for name in GROUPS if name not in session["groups"]]
    if missing:
        raise CheckError(f"{path} lacks the groups {', '.join(missing)}")
    for key in ("skew", "insertion"):
        if key not in session:
            raise CheckError(f"{path} lacks its {key} line")
    registers = session["groups"]["registers"]
    if abs(registers[3] - registers[2] - session["skew"]) > 0.011:
        raise CheckError(f"{path}: skew {session['skew']} is not the registers' max - min")
    return session


def table(sessions):
    rows = ["Clock arrival from the clk pin of cse, late rising edge in func mode (ps)", "",
            f"{'corner':<7} {'group':<10} {'count':>7} {'unclocked':>9} {'min':>8} {'max':>8} {'mean':>8} {'max-min':>8}"]
    for corner, session in sessions:
        for name in GROUPS:
            clocked, unclocked, low, high, mean = session["groups"][name]
            rows.append(f"{corner:<7} {name:<10} {clocked:>7} {unclocked:>9} {low:>8.2f} {high:>8.2f} {mean:>8.2f} "
                        f"{high - low:>8.2f}")
    rows.append("")
    for corner, session in sessions:
        value, pin = session["insertion"]
        rows.append(f"{corner:<7} insertion {value:.2f} at {pin}")
    return "\n".join(rows) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--inputs", type=Path, nargs="+", required=True, help="netlists, parasitics and constraints")
    parser.add_argument("sessions", type=Path, nargs=len(CORNERS), help="figures of ss, tt and ff, in that order")
    args = parser.parse_args()
    args.output.unlink(missing_ok=True)
    try:
        sessions = [(corner, read_session(path, corner, args.inputs)) for corner, path in zip(CORNERS, args.sessions)]
    except CheckError as error:
        print(f"CLOCK ARRIVAL FAIL {error}")
        return 1
    text = table(sessions)
    args.output.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
