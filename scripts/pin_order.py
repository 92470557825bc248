#!/usr/bin/env python3
"""Order of the stream pins on the top's south edge, written to or checked against the pin-order file."""

import argparse
import re
import sys
from pathlib import Path

GENERATOR = "scripts/pin_order.py"
COLUMNS = ["order", "port", "direction", "stream", "layer", "x_um", "y_um", "edge"]
DATA_BITS = 64
STREAMS = {
    "s_axis": [f"s_axis_tdata[{bit}]" for bit in range(DATA_BITS)]
              + ["s_axis_tuser", "s_axis_tlast", "s_axis_tvalid", "s_axis_tready"],
    "m_axis": [f"m_axis_tdata[{bit}]" for bit in range(DATA_BITS)]
              + ["m_axis_tlast", "m_axis_tvalid", "m_axis_tready"],
}
EDGE = "south"

# Pin shape corner (dx, dy) in each orientation
TURNS = {
    "N": lambda dx, dy: (dx, dy), "S": lambda dx, dy: (-dx, -dy),
    "W": lambda dx, dy: (-dy, dx), "E": lambda dx, dy: (dy, -dx),
    "FN": lambda dx, dy: (-dx, dy), "FS": lambda dx, dy: (dx, -dy),
    "FW": lambda dx, dy: (dy, dx), "FE": lambda dx, dy: (-dy, -dx),
}


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_pins(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text(errors="replace"))
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not units or not die or not section:
        raise CheckError(f"{path} has no UNITS, rectangular DIEAREA or PINS section")
    scale = int(units[1])
    die = [int(value) for value in die.groups()]

    pins = {}
    statements = [part.split() for part in section[2].split(";") if part.strip()]
    if len(statements) != int(section[1]):
        raise CheckError(f"{path}: PINS announces {section[1]} pins and holds {len(statements)}")
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise CheckError(f"{path}: pin not parsed: {' '.join(words[:8])}")
        name = unescape(words[1])
        entry = {"direction": None, "shapes": [], "place": None}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise CheckError(f"{path}: pin {name}: token not parsed: {words[index]}")
            option = words[index + 1]
            if option in ("NET", "USE"):
                index += 3
            elif option in ("SPECIAL", "PORT"):
                index += 2
            elif option == "DIRECTION":
                entry["direction"] = words[index + 2].lower()
                index += 3
            elif option == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                corners = words[index:index + 8]
                if len(corners) != 8 or corners[0] != "(" or corners[3] != ")" or corners[4] != "(" or corners[7] != ")":
                    raise CheckError(f"{path}: pin {name}: shape not parsed")
                entry["shapes"].append((layer, int(corners[1]), int(corners[2]), int(corners[5]), int(corners[6])))
                index += 8
            elif option in ("PLACED", "FIXED", "COVER"):
                place = words[index + 2:index + 7]
                if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in TURNS:
                    raise CheckError(f"{path}: pin {name}: placement not parsed")
                entry["place"] = (int(place[1]), int(place[2]), place[4])
                index += 7
            else:
                raise CheckError(f"{path}: pin {name}: option not parsed: + {option}")
        pins[name] = entry
    return scale, die, pins


def pin_row(name, entry, stream, scale, die):
    if entry["place"] is None:
        raise CheckError(f"{name} is not placed")
    if len(entry["shapes"]) != 1:
        raise CheckError(f"{name} has {len(entry['shapes'])} shapes, not one")
    layer, x1, y1, x2, y2 = entry["shapes"][0]
    x, y, orient = entry["place"]
    corners = [TURNS[orient](x1, y1), TURNS[orient](x2, y2)]
    left = x + min(corner[0] for corner in corners)
    right = x + max(corner[0] for corner in corners)
    bottom = y + min(corner[1] for corner in corners)
    top = y + max(corner[1] for corner in corners)
    if bottom == die[1]:
        edge = "south"
    elif top == die[3]:
        edge = "north"
    elif left == die[0]:
        edge = "west"
    elif right == die[2]:
        edge = "east"
    else:
        edge = "inside"
    return {"port": name, "direction": entry["direction"], "stream": stream, "layer": layer,
            "x": (left + right) / 2 / scale, "y": (bottom + top) / 2 / scale, "edge": edge}


def stream_rows(path):
    scale, die, pins = read_pins(path)
    problems = []
    wanted = {name for names in STREAMS.values() for name in names}
    for name in sorted(pins):
        if name.startswith(tuple(f"{stream}_" for stream in STREAMS)) and name not in wanted:
            problems.append(f"{name} is not a stream pin of the pin order")
    rows = []
    for stream, names in STREAMS.items():
        missing = [name for name in names if name not in pins]
        if missing:
            problems.append(f"{len(missing)} {stream} pins missing from {path}, first {missing[0]}")
            continue
        placed = []
        for name in names:
            try:
                placed.append(pin_row(name, pins[name], stream, scale, die))
            except CheckError as error:
                problems.append(str(error))
        rows += placed
        for row in placed:
            if row["edge"] != EDGE:
                problems.append(f"{row['port']} is on the {row['edge']} edge, not the {EDGE} edge")
        for west, east in zip(placed, placed[1:]):
            if east["x"] <= west["x"]:
                problems.append(f"{stream} out of order: {east['port']} at x {east['x']:.3f} um is not east of "
                                f"{west['port']} at x {west['x']:.3f} um")
    rows.sort(key=lambda row: row["x"])
    lines = [",".join(COLUMNS)]
    for order, row in enumerate(rows, 1):
        lines.append(f"{order},{row['port']},{row['direction']},{row['stream']},{row['layer']},"
                     f"{row['x']:.3f},{row['y']:.3f},{row['edge']}")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed or routed DEF of the top")
    parser.add_argument("--source", help="what the DEF was written from, named in the file's first line")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="CSV", help="write the pin-order file")
    action.add_argument("--check", metavar="CSV", help="compare the pin-order file with the DEF")
    args = parser.parse_args()

    lines, problems = stream_rows(args.design)
    pin_count = len(lines) - 1

    if args.check:
        committed = Path(args.check).read_text().splitlines()
        if not committed or not committed[0].startswith(f"# Written by {GENERATOR} "):
            problems.append(f"{args.check} does not begin with the line naming {GENERATOR}")
        elif committed[1:] != lines:
            changed = next((index for index, pair in enumerate(zip(committed[1:], lines)) if pair[0] != pair[1]),
                           min(len(committed) - 1, len(lines)))
            theirs = committed[changed + 1] if changed + 1 < len(committed) else "(end of file)"
            ours = lines[changed] if changed < len(lines) else "(end of list)"
            problems.append(f"{args.check} differs from {args.design} at line {changed + 2}: {theirs!r}, DEF gives {ours!r}")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"PIN ORDER FAIL {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
        return 1

    if args.write:
        source = args.source or args.design
        header = f"# Written by {GENERATOR} from the pins of {source}, west to east along the {EDGE} edge"
        Path(args.write).write_text("\n".join([header] + lines) + "\n")
        print(f"PIN ORDER PASS {pin_count} stream pins on the {EDGE} edge in stream order, written to {args.write}")
    else:
        print(f"PIN ORDER PASS {pin_count} stream pins on the {EDGE} edge in stream order, {args.check} matches {args.design}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"PIN ORDER FAIL {error}")
        sys.exit(1)
