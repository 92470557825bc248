#!/usr/bin/env python3
"""Route length of the nets between neighbouring tiles in the top's routed DEF."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from itertools import combinations
from pathlib import Path

CHANNEL_LIMIT_UM = 10.0
DETOUR_LIMIT_UM = 5.0
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS",
            "GROUPS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "FILLS", "SCANCHAINS", "STYLES", "SLOTS"}
NET_VALUE_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET",
                     "FREQUENCY", "XTALK"}
NET_FLAG_OPTIONS = {"FIXEDBUMP"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SHOWN_PER_KIND = 10


class CheckError(Exception):
    pass


# RTL connectivity

def strip_comments(text):
    return re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))


def tile_ports(path):
    text = strip_comments(Path(path).read_text())
    header = re.search(r"^\s*module\s+(\w+)\b[^(]*?\((.*?)\);", text, re.M | re.S)
    if not header:
        raise CheckError(f"{path}: no module header")
    ports = {}
    for line in header[2].splitlines():
        line = line.strip()
        if not line:
            continue
        port = re.fullmatch(r"(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?", line)
        if not port:
            raise CheckError(f"{path}: port not parsed: {line!r}")
        width = int(port[2]) - int(port[3]) + 1 if port[2] else 1
        if port[2] and int(port[3]) != 0:
            raise CheckError(f"{path}: port {port[4]} does not start at bit 0")
        ports[port[4]] = (port[1], width)
    if not ports:
        raise CheckError(f"{path}: module {header[1]} has no port")
    return header[1], ports


def neighbour_links(path, module, ports):
    """Signals of the top that join exactly one tile output to one input of another tile."""
    text = strip_comments(Path(path).read_text())
    instances = list(re.finditer(rf"^\s*{module}\s+(\w+)\s*\((.*?)\);", text, re.M | re.S))
    if not instances:
        raise CheckError(f"{path}: no {module} instance")

    users = defaultdict(list)
    sliced = set()
    for instance in instances:
        body = instance[2]
        connections = re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)
        leftover = re.sub(r"\.(\w+)\s*\(([^()]*)\)", "", body)
        if leftover.replace(",", "").strip():
            raise CheckError(f"{path}: {instance[1]} connection not parsed: {leftover.strip()[:60]!r}")
        named = [port for port, _ in connections]
        if sorted(named) != sorted(ports):
            raise CheckError(f"{path}: {instance[1]} does not connect exactly the ports of {module}")
        for port, expression in connections:
            expression = expression.strip()
            if re.fullmatch(r"[A-Za-z_]\w*", expression):
                users[expression].append((instance[1], port))
            elif re.fullmatch(r"[A-Za-z_]\w*\s*\[[\w\s:+-]+\]", expression):
                sliced.add(re.match(r"\w+", expression)[0])
            elif not re.fullmatch(r"\d*'[sS]?[dDbBhHoO][0-9a-fA-F_xXzZ]+", expression):
                raise CheckError(f"{path}: {instance[1]}.{port} expression not parsed: {expression!r}")

    # A link signal appears nowhere outside the tile instances but in its own declaration
    outside = text
    for instance in reversed(instances):
        outside = outside[:instance.start()] + outside[instance.end():]
    links = []
    for signal, pins in sorted(users.items()):
        if len(pins) != 2 or signal in sliced:
            continue
        if len(re.findall(rf"\b{signal}\b", outside)) != 1 or not re.search(rf"^\s*logic\b[^;]*\b{signal}\s*;", outside, re.M):
            continue
        directions = {ports[port][0]: (instance, port) for instance, port in pins}
        if set(directions) != {"input", "output"} or pins[0][0] == pins[1][0]:
            continue
        driver, load = directions["output"], directions["input"]
        if ports[driver[1]][1] != ports[load[1]][1]:
            raise CheckError(f"{path}: {signal} joins ports of different widths")
        links.append((signal, driver, load, ports[driver[1]][1]))
    return [instance[1] for instance in instances], links


def expected_nets(links):
    nets = []
    for signal, (driver, driver_port), (load, load_port), width in links:
        for bit in range(width):
            suffix = f"[{bit}]" if width > 1 else ""
            nets.append({"signal": signal + suffix, "driver": (driver, driver_port + suffix),
                         "load": (load, load_port + suffix)})
    return nets


# LEF size

def macro_size(path, name):
    text = Path(path).read_text(errors="replace")
    macro = re.search(rf"^\s*MACRO\s+{name}\s*$(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no MACRO {name}")
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro[1])
    if not size:
        raise CheckError(f"{path}: MACRO {name} has no SIZE")
    return float(size[1]), float(size[2])


# DEF reading

def unescape(name):
    return name.replace("\\", "")


class Wire:
    def __init__(self):
        self.length = 0
        self.segments = 0
        self.vias = 0
        self.box = None

    def reach(self, x, y):
        if self.box is None:
            self.box = [x, y, x, y]
        else:
            self.box = [min(self.box[0], x), min(self.box[1], y), max(self.box[2], x), max(self.box[3], y)]


def parse_point(tokens, index, current):
    """A routing point ( x y [extension] ), where * repeats the previous coordinate."""
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise CheckError(f"point not parsed: {' '.join(tokens[index:close + 1])}")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if current is None:
                raise CheckError("a routing point repeats a coordinate with no point before it")
            coordinates.append(current[axis])
        else:
            coordinates.append(int(value))
    return tuple(coordinates), close + 1


def parse_wiring(tokens, index, wire):
    layer_expected = True
    current = None
    while index < len(tokens) and tokens[index] != "+":
        token = tokens[index]
        if layer_expected:
            layer_expected = False
            current = None
            index += 1
        elif token == "NEW":
            layer_expected = True
            index += 1
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            point, index = parse_point(tokens, index, current)
            if current is not None:
                wire.length += abs(point[0] - current[0]) + abs(point[1] - current[1])
                wire.segments += 1
            current = point
            wire.reach(*point)
        elif token == "VIRTUAL":
            current, index = parse_point(tokens, index + 1, current)
        elif token == "RECT":
            if current is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise CheckError(f"patch not parsed: {' '.join(tokens[index:index + 7])}")
            index += 7
        else:
            if current is None:
                raise CheckError(f"wiring token not parsed: {token}")
            wire.vias += 1
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
    if layer_expected:
        raise CheckError("wiring ends without a layer")
    return index


def parse_net(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise CheckError(f"net not parsed: {' '.join(tokens[:8])}")
    name = unescape(tokens[1])
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        inner = tokens[index + 1:close]
        if len(inner) == 4 and inner[2:] == ["+", "SYNTHESIZED"]:
            inner = inner[:2]
        if len(inner) != 2 or inner[0] in ("*", "MUSTJOIN"):
            raise CheckError(f"net {name}: connection not parsed: {' '.join(inner)}")
        pins.append((unescape(inner[0]), unescape(inner[1])))
        index = close + 1
    wire = Wire()
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise CheckError(f"net {name}: token not parsed: {tokens[index]}")
        option = tokens[index + 1]
        index += 2
        if option in WIRING:
            index = parse_wiring(tokens, index, wire)
        elif option in NET_VALUE_OPTIONS:
            index += 1
        elif option in NET_FLAG_OPTIONS:
            pass
        elif option == "PROPERTY":
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise CheckError(f"net {name}: option not parsed: + {option}")
    return name, pins, wire


def parse_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise CheckError(f"component not parsed: {' '.join(tokens[:8])}")
    component = {"master": tokens[2], "placed": False}
    for index, token in enumerate(tokens):
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
            place = tokens[index + 2:index + 7]
            if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                raise CheckError(f"component {tokens[1]}: placement not parsed")
            component.update(placed=True, x=int(place[1]), y=int(place[2]), orient=place[4])
    return unescape(tokens[1]), component


def read_def(path):
    layout = {"units": None, "components": {}, "nets": {}}
    counts = {}
    section = None
    tokens = []
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if section and stripped == f"END {section}":
                if tokens:
                    raise CheckError(f"{path}:{number}: END {section} inside a statement")
                section = None
                continue
            if not section and stripped == "END DESIGN":
                break
            for token in re.findall(r'"[^"]*"|\S+', line):
                if token.startswith("#"):
                    break
                if token != ";":
                    tokens.append(token)
                    continue
                statement, tokens = tokens, []
                if not statement:
                    continue
                if section is None:
                    if statement[0] in SECTIONS:
                        section = statement[0]
                        counts[section] = [int(statement[1]) if len(statement) > 1 else None, 0]
                    elif statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        layout["units"] = int(statement[3])
                    continue
                counts[section][1] += 1
                if section == "COMPONENTS":
                    name, component = parse_component(statement)
                    layout["components"][name] = component
                elif section == "NETS":
                    name, pins, wire = parse_net(statement)
                    layout["nets"][name] = {"pins": pins, "wire": wire}
        else:
            raise CheckError(f"{path} has no END DESIGN")
    if section or tokens:
        raise CheckError(f"{path} ends inside {section or 'a statement'}")
    if not layout["units"]:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "NETS"):
        if name not in counts:
            raise CheckError(f"{path} has no {name} section")
        announced, found = counts[name]
        if announced != found:
            raise CheckError(f"{path}: {name} announces {announced} entries and holds {found}")
    return layout


# Geometry

def tile_box(component, width, height):
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def facing(first, second):
    """The channel between two boxes: (axis, lower box, upper box, gap), or None if they do not face."""
    for axis in (0, 1):
        other = 1 - axis
        overlap = min(first[other + 2], second[other + 2]) - max(first[other], second[other])
        if overlap <= 0:
            continue
        lower, upper = (first, second) if first[axis] <= second[axis] else (second, first)
        return axis, lower, upper, upper[axis] - lower[axis + 2]
    return None


def between(lower, upper, axis, box):
    """Whether a box lies in the channel between two facing boxes."""
    other = 1 - axis
    span = (max(lower[other], upper[other]), min(lower[other + 2], upper[other + 2]))
    return box[axis] < upper[axis] and box[axis + 2] > lower[axis + 2] and box[other] < span[1] and box[other + 2] > span[0]


def channel_name(lower, upper, axis):
    return f"{lower} {'west of' if axis == 0 else 'south of'} {upper}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="routed DEF of the top")
    parser.add_argument("--lef", required=True, help="LEF of the tile")
    parser.add_argument("--tile-rtl", default="rtl/cse_tile.sv")
    parser.add_argument("--top-rtl", default="rtl/cse.sv")
    parser.add_argument("--tiles", help="comma-separated tile instances to check, all of them by default")
    parser.add_argument("--report", help="CSV of every neighbour net")
    args = parser.parse_args()

    # Expected nets
    module, ports = tile_ports(args.tile_rtl)
    instances, links = neighbour_links(args.top_rtl, module, ports)
    scope = set(args.tiles.split(",")) if args.tiles else set(instances)
    if not scope <= set(instances):
        raise CheckError(f"{args.top_rtl} has no tile {', '.join(sorted(scope - set(instances)))}")
    links = [link for link in links if link[1][0] in scope and link[2][0] in scope]
    expected = expected_nets(links)
    if not expected:
        raise CheckError(f"{args.top_rtl}: no signal joins two tiles of {', '.join(sorted(scope))}")
    print(f"expected {len(expected)} neighbour nets: {len(links)} signals of {args.top_rtl} "
          f"that join one {module} output to one input of another")

    width, height = macro_size(args.lef, module)
    layout = read_def(args.design)
    scale = layout["units"]
    components = layout["components"]
    nets = layout["nets"]
    problems = defaultdict(list)

    # Tiles and channels
    boxes = {}
    for name in sorted(scope):
        component = components.get(name)
        if component is None or component["master"] != module:
            problems["tile missing"].append(f"{name} is not a {module} in the DEF")
        elif not component["placed"]:
            problems["tile unplaced"].append(f"{name} is not placed")
        else:
            boxes[name] = tile_box(component, round(width * scale), round(height * scale))
    channels = {}
    for first, second in combinations(sorted(boxes), 2):
        found = facing(boxes[first], boxes[second])
        if found is None:
            continue
        axis, lower_box, upper_box, gap = found
        lower, upper = (first, second) if lower_box is boxes[first] else (second, first)
        if gap <= 0:
            problems["tiles overlap"].append(f"{lower} and {upper} overlap by {-gap / scale:.3f} um")
            continue
        if any(between(lower_box, upper_box, axis, boxes[name]) for name in boxes if name not in (first, second)):
            continue
        channels[(lower, upper)] = {"axis": axis, "gap": gap / scale, "nets": 0, "worst": None, "worst_net": "", "faults": 0}
        if gap / scale > CHANNEL_LIMIT_UM:
            problems["channel wide"].append(f"{channel_name(lower, upper, axis)} is {gap / scale:.3f} um wide, "
                                            f"limit {CHANNEL_LIMIT_UM:g} um")

    # Nets between tiles in the DEF
    tile_names = {name for name, component in components.items() if component["master"] == module}
    net_of = {}
    for name, net in nets.items():
        for pin in net["pins"]:
            if pin[0] in tile_names:
                net_of[pin] = name
    found_nets = {name for name, net in nets.items()
                  if len(net["pins"]) == 2 and all(pin[0] in scope for pin in net["pins"])
                  and net["pins"][0][0] != net["pins"][1][0]}

    # Each expected net
    rows = []
    matched = set()
    for link in expected:
        driver, load = link["driver"], link["load"]
        label = f"{driver[0]}/{driver[1]} -> {load[0]}/{load[1]}"
        key = next((key for key in channels if set(key) == {driver[0], load[0]}), None)
        channel = channels.get(key)
        row = {"signal": link["signal"], "net": "", "driver": f"{driver[0]}/{driver[1]}", "load": f"{load[0]}/{load[1]}",
               "channel": channel_name(*key, channel["axis"]) if channel else "", "gap_um": "", "length_um": "",
               "limit_um": "", "result": "FAIL"}
        rows.append(row)
        if channel is None:
            if driver[0] in boxes and load[0] in boxes:
                problems["not neighbours"].append(f"{label}: the tiles do not face each other across a channel")
            continue
        channel["nets"] += 1
        row["gap_um"] = f"{channel['gap']:.3f}"
        limit = channel["gap"] + DETOUR_LIMIT_UM
        row["limit_um"] = f"{limit:.3f}"

        driver_net, load_net = net_of.get(driver), net_of.get(load)
        if driver_net is None or load_net is None:
            problems["unconnected"].append(f"{label}: {'driver' if driver_net is None else 'load'} pin is on no net")
            channel["faults"] += 1
            continue
        row["net"] = driver_net
        if driver_net != load_net:
            cells = [pin for net in (driver_net, load_net) for pin in nets[net]["pins"] if pin not in (driver, load)]
            problems[fault_kind(cells, tile_names)].append(f"{label}: split into {driver_net} and {load_net} by "
                                                           + ", ".join(describe(pin, components) for pin in cells[:3]))
            channel["faults"] += 1
            continue
        net = nets[driver_net]
        others = [pin for pin in net["pins"] if pin not in (driver, load)]
        if others:
            problems[fault_kind(others, tile_names)].append(f"{driver_net}: {label} also reaches "
                                                            + ", ".join(describe(pin, components) for pin in others[:3]))
            channel["faults"] += 1
            continue
        matched.add(driver_net)
        wire = net["wire"]
        if wire.segments == 0:
            problems["unrouted"].append(f"{driver_net}: {label} has no routed wire")
            channel["faults"] += 1
            continue

        length = wire.length / scale
        row["length_um"] = f"{length:.3f}"
        if channel["worst"] is None or length > channel["worst"]:
            channel["worst"], channel["worst_net"] = length, driver_net
        axis = channel["axis"]
        lower_box, upper_box = boxes[key[0]], boxes[key[1]]
        if wire.box[axis] > lower_box[axis + 2] or wire.box[axis + 2] < upper_box[axis]:
            problems["open"].append(f"{driver_net}: the wire does not reach both tile edges of its channel")
            channel["faults"] += 1
        elif length > limit + 1e-9:
            problems["over length"].append(f"{driver_net}: {length:.3f} um across a {channel['gap']:.3f} um channel, "
                                           f"limit {limit:.3f} um")
            channel["faults"] += 1
        else:
            row["result"] = "PASS"

    extra = sorted(found_nets - matched - {row["net"] for row in rows})
    for name in extra:
        pins = nets[name]["pins"]
        problems["not in the RTL"].append(f"{name} joins {pins[0][0]}/{pins[0][1]} and {pins[1][0]}/{pins[1][1]}, "
                                          f"which {args.top_rtl} does not join")

    # Summary
    print(f"tile {module} {width:.3f} x {height:.3f} um from {args.lef}, wire segments only (vias and patches count 0)")
    print(f"{len(found_nets)} nets of {args.design} join pins of two tiles and nothing else")
    print(f"{'channel':36} {'gap um':>7} {'limit um':>8} {'nets':>5} {'worst um':>8}  {'worst net':30} faults")
    for (lower, upper), channel in sorted(channels.items(), key=lambda item: (item[1]["axis"], item[0])):
        worst = f"{channel['worst']:.3f}" if channel["worst"] is not None else "-"
        print(f"{channel_name(lower, upper, channel['axis']):36} {channel['gap']:7.3f} "
              f"{channel['gap'] + DETOUR_LIMIT_UM:8.3f} {channel['nets']:5d} {worst:>8}  "
              f"{channel['worst_net'] or '-':30} {channel['faults']}")
    passed = sum(row["result"] == "PASS" for row in rows)
    lengths = [(float(row["length_um"]), row["net"]) for row in rows if row["length_um"]]
    if lengths:
        worst, worst_net = max(lengths, key=lambda item: item[0])
        print(f"{len(rows)} neighbour nets, {len(lengths)} routed, {passed} within their limit, "
              f"worst {worst:.3f} um ({worst_net})")
    else:
        print(f"{len(rows)} neighbour nets, none routed")

    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        with open(args.report, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
        print(f"every net in {args.report}")

    for kind, lines in problems.items():
        for line in lines[:SHOWN_PER_KIND]:
            print(f"  {kind}: {line}")
        if len(lines) > SHOWN_PER_KIND:
            print(f"  {kind}: and {len(lines) - SHOWN_PER_KIND} more")
    if problems:
        print("NEIGHBOUR ROUTES FAIL " + ", ".join(f"{len(lines)} {kind}" for kind, lines in problems.items())
              + f", of {len(rows)} nets in {args.design}")
        return 1
    print(f"NEIGHBOUR ROUTES PASS {len(rows)} nets, worst {worst:.3f} um ({worst_net}), "
          f"{len(channels)} channels of at most {max(channel['gap'] for channel in channels.values()):.3f} um, "
          f"in {args.design}")
    return 0


def fault_kind(pins, tile_names):
    return "miswired" if all(pin[0] in tile_names for pin in pins) else "top-level cells"


def describe(pin, components):
    if pin[0] == "PIN":
        return f"port {pin[1]}"
    master = components.get(pin[0], {}).get("master", "?")
    return f"{pin[0]}/{pin[1]} ({master})"


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"NEIGHBOUR ROUTES FAIL {error}")
        sys.exit(1)
