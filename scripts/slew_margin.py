#!/usr/bin/env python3
"""Slew and capacitance margin of each level, from the figures of the openroad sessions."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LIMIT_PERCENT = 90.0
SHOWN = 10

NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
DETAILS = rf"net (\S+) driver (\S+) (\S+) fanout (\d+) length {NUMBER} dont_touch ([01])"
LINES = {
    "session": re.compile(r"^session (\S+) ss (func|shift)$"),
    "input": re.compile(r"^input (design|spef|sdc) (\S+)$"),
    "liberty": re.compile(r"^liberty (\d+) files$"),
    "unannotated": re.compile(r"^unannotated (\d+) (\S+)$"),
    "pin": re.compile(rf"^(slew|cap) (\S+) (clock|data) limit {NUMBER} value {NUMBER} {DETAILS}$"),
    "checked": re.compile(rf"^checked (slew|cap) (\d+) clock (\d+) listed (\d+) floor {NUMBER}$"),
    "clock": re.compile(rf"^clock (slew|cap) worst {NUMBER} (\S+)$"),
    "end": re.compile(r"^end$"),
}
UNITS = {"slew": "ps", "cap": "fF"}


class CheckError(Exception):
    pass


class Pin:
    def __init__(self, name, kind, limit, value, details):
        self.name = name
        self.kind = kind
        self.limit = limit
        self.value = value
        self.net, self.driver, self.cell, fanout, length, dont_touch = details
        self.fanout = int(fanout)
        self.length = float(length)
        self.dont_touch = dont_touch == "1"

    @property
    def percent(self):
        return 100.0 * self.value / self.limit


def read_session(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing: the openroad session did not finish")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} does not end with 'end': the openroad session stopped early")
    session = {"pins": {"slew": [], "cap": []}, "checked": {}, "floor": {}, "clock": {}}
    for number, line in enumerate(lines, 1):
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError(f"{path} line {number} not understood: {line!r}")
        if kind == "session":
            session["level"], session["mode"] = match.groups()
        elif kind == "unannotated":
            session["unannotated"] = (int(match.group(1)), match.group(2))
        elif kind == "pin":
            key, name, pin_kind, limit, value = match.groups()[:5]
            session["pins"][key].append(Pin(name, pin_kind, float(limit), float(value), match.groups()[5:]))
        elif kind == "checked":
            key, count, clock, listed, floor = match.groups()
            session["checked"][key] = (int(count), int(clock), int(listed))
            session["floor"][key] = float(floor)
        elif kind == "clock":
            session["clock"][match.group(1)] = (100.0 * float(match.group(2)), match.group(3))
    for key in ("level", "unannotated"):
        if key not in session:
            raise CheckError(f"{path} lacks its {key} line")
    for key in ("slew", "cap"):
        if key not in session["checked"] or key not in session["clock"]:
            raise CheckError(f"{path} lacks its 'checked {key}' or 'clock {key}' line")
        if session["checked"][key][0] == 0:
            raise CheckError(f"{path}: no pin with a {key} limit was checked")
        if session["floor"][key] * 100.0 > LIMIT_PERCENT:
            raise CheckError(f"{path} lists {key} pins from {session['floor'][key]:.0%} only, above the limit")
    return session


def table(pins, key):
    unit = UNITS[key]
    print(f"    {'pin':44} {'kind':5} {unit:>7} {'limit':>7} {'share':>6}  {'driver cell':22} {'fanout':>6} "
          f"{'wire um':>8}  net")
    for pin in pins[:SHOWN]:
        touch = " (dont_touch)" if pin.dont_touch else ""
        length = f"{pin.length:8.1f}" if pin.length >= 0 else f"{'-':>8}"
        print(f"    {pin.name:44} {pin.kind:5} {pin.value:7.2f} {pin.limit:7.2f} {pin.percent:5.1f}%  "
              f"{pin.cell:22} {pin.fanout:6d} {length}  {pin.net}{touch}")


def judge(session, key):
    """Print the worst pins of one kind of check and return the failure text, if any."""
    level = session["level"]
    unit = UNITS[key]
    pins = sorted(session["pins"][key], key=lambda pin: -pin.percent)
    count, clock, _ = session["checked"][key]
    # A net's capacitance is reported once, at its driver.
    what = f"{count} {'drivers' if key == 'cap' else 'pins'} with a limit, {clock} of them on clock nets"
    over = [pin for pin in pins if pin.percent > LIMIT_PERCENT]
    print(f"{level} {key}: {what}, worst {SHOWN} of those at {session['floor'][key]:.0%} or more:")
    if pins:
        table(pins, key)
    else:
        print("    none")
    nets = defaultdict(list)
    for pin in over:
        nets[pin.net].append(pin)
    for net, members in sorted(nets.items(), key=lambda item: -item[1][0].percent):
        first = members[0]
        length = f"{first.length:.1f} um of wire" if first.length >= 0 else "no routed wire"
        print(f"    over {LIMIT_PERCENT:g}%: {net}, {len(members)} pins, worst {first.percent:.1f}%, "
              f"driver {first.driver} ({first.cell}), fanout {first.fanout}, "
              f"{length}{', dont_touch' if first.dont_touch else ''}")
    worst = (f"worst {pins[0].value:.2f} {unit} of {pins[0].limit:g} ({pins[0].percent:.1f}%) at {pins[0].name}"
             if pins else f"nothing at {session['floor'][key]:.0%} or more")
    # Clock pins count like any other: the specification holds every pin to 90%, and the clock
    # tree sits far below it.
    clock_percent, clock_pin = session["clock"][key]
    clocks = f", clock pins included (worst {clock_percent:.1f}% at {clock_pin})"
    counted = f"{len(over)} drivers" if key == "cap" else f"{len(over)} pins on {len(nets)} nets"
    summary = f"{key} {level}: {counted} over {LIMIT_PERCENT:g}%, {worst}{clocks}"
    if over:
        print(f"FAIL  {summary}")
        return summary
    print(f"PASS  {summary}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", type=Path, help="figures of one openroad session per level")
    args = parser.parse_args()

    failures = []
    levels = []
    for path in args.sessions:
        try:
            session = read_session(path)
        except CheckError as error:
            print(f"FAIL  {error}")
            failures.append(str(error))
            continue
        level = session["level"]
        levels.append(level)
        unannotated, first = session["unannotated"]
        if unannotated:
            text = f"{level}: {unannotated} drivers lack parasitics, first {first}"
            print(f"FAIL  {text}")
            failures.append(text)
        for key in ("slew", "cap"):
            failure = judge(session, key)
            if failure:
                failures.append(failure)

    if failures:
        print(f"SLEW MARGIN FAIL {len(failures)} items: {'; '.join(failures)}")
        return 1
    print(f"SLEW MARGIN PASS {', '.join(levels)}: no pin over {LIMIT_PERCENT:g}% of its slew limit and no net over "
          f"{LIMIT_PERCENT:g}% of its capacitance limit at SS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"SLEW MARGIN FAIL {error}")
        sys.exit(1)
