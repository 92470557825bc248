#!/usr/bin/env python3
"""Scan shift simulation of a whole netlist through every stitched chain."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
RAM_MODELS = SCRIPTS.parent / "sim"
SHIFT_PERIOD_NS = 5.0
FLAVOURS = ("R", "L", "SL")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-FxzXZ_]+|\d+|\S")
CONSTANT = re.compile(r"\d+'[bdh][0-9a-fA-FxzXZ_]+")
TILE_INSTANCE = re.compile(r"u_tile_r(\d+)c(\d+)")
BUILD_TIMEOUT = 1500
SIM_TIMEOUT = 300


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def run(command, log, timeout, env=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except FileNotFoundError:
            fail(f"{command[0]} is not on PATH")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (log {log})")
    if result.returncode != 0:
        fail(f"{command[0]} ended with status {result.returncode} (log {log})")


def plain_name(name):
    """Instance or net name without Verilog or Tcl escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").strip()


def escaped(token):
    return token + " " if token.startswith("\\") else token


# Netlist
class Cell:
    __slots__ = ("master", "name", "label", "pins")

    def __init__(self, master, name, pins, label=None):
        self.master = master
        self.name = name
        self.label = label or name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.wires = []
        self.assigns = []
        self.cells = []

    def copy(self, name):
        twin = Module(name)
        twin.port_order = list(self.port_order)
        twin.ports = dict(self.ports)
        twin.wires = list(self.wires)
        twin.assigns = list(self.assigns)
        twin.cells = [Cell(cell.master, cell.name, dict(cell.pins), cell.label) for cell in self.cells]
        return twin

    def cell(self, name):
        for cell in self.cells:
            if cell.name == name:
                return cell
        fail(f"{self.name}: no cell {name}")


def bus_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def parse_netlist(path):
    """The one module of a netlist written by write_verilog."""
    tokens = TOKEN.findall(Path(path).read_text())
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: the netlist ends inside a statement")
        position += 1
        return tokens[position - 1]

    def until(stop):
        taken = []
        while True:
            token = take()
            if token == stop:
                return taken
            taken.append(token)

    def declared_range(declaration):
        if declaration[:1] != ["["]:
            return None, None, declaration
        if len(declaration) < 5 or declaration[2] != ":" or declaration[4] != "]":
            fail(f"{path}: range not parsed: {' '.join(declaration)}")
        return int(declaration[1]), int(declaration[3]), declaration[5:]

    if take() != "module":
        fail(f"{path}: the netlist does not start with a module")
    module = Module(take())
    module.port_order = [token for token in until(";") if token not in "(),"]
    buses = {}

    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            msb, lsb, names = declared_range(until(";"))
            for name in names:
                if name == ",":
                    continue
                if msb is not None:
                    buses[name] = bus_bits(name, msb, lsb)
                if keyword == "wire":
                    module.wires.append((msb, lsb, name))
                else:
                    module.ports[name] = (keyword, msb, lsb)
            continue
        if keyword == "assign":
            statement = until(";")
            if len(statement) != 3 or statement[1] != "=":
                fail(f"{path}: assign not parsed: {' '.join(statement)}")
            module.assigns.append((statement[0], statement[2]))
            continue

        master = keyword
        name = take()
        if take() != "(":
            fail(f"{path}: cell {name} of {master} not parsed")
        pins = {}
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            pin = take()
            if token != "." or take() != "(":
                fail(f"{path}: pin {pin} of {name} not parsed")
            connection = until(")")
            if not connection:
                pins[pin] = []
            elif connection[0] == "{":
                if connection[-1] != "}" or any(token != "," for token in connection[2:-1:2]):
                    fail(f"{path}: pin {pin} of {name} not parsed: {' '.join(connection)}")
                pins[pin] = connection[1:-1:2]
            elif len(connection) == 1:
                pins[pin] = buses.get(connection[0], connection)
            else:
                fail(f"{path}: pin {pin} of {name} not parsed: {' '.join(connection)}")
        if take() != ";":
            fail(f"{path}: no semicolon after cell {name}")
        module.cells.append(Cell(master, name, pins))

    if position != len(tokens):
        fail(f"{path}: more than one module")
    for name in module.port_order:
        if name not in module.ports:
            fail(f"{path}: port {name} has no direction")
    return module


def separate_names(module):
    """Rename cells that share their name with a net, which Verilog does not allow in one scope."""
    nets = {plain_name(name) for _, _, name in module.wires} | set(module.ports)
    nets |= {plain_name(net) for cell in module.cells for bits in cell.pins.values() for net in bits}
    renamed = 0
    for cell in module.cells:
        if plain_name(cell.name) in nets:
            cell.label = "\\" + plain_name(cell.name) + "_cell"
            renamed += 1
    return renamed


def write_netlist(modules, path, blocks):
    """Verilog of the parsed modules. Modules named in blocks are built once by Verilator and shared."""
    with open(path, "w") as stream:
        stream.write("`timescale 1ns / 10ps\n\n")
        for module in modules:
            block = " /*verilator hier_block*/" if module.name in blocks else ""
            stream.write(f"module {module.name} ({', '.join(module.port_order)});{block}\n")
            for name in module.port_order:
                direction, msb, lsb = module.ports[name]
                width = f"[{msb}:{lsb}] " if msb is not None else ""
                stream.write(f"  {direction} {width}{name};\n")
            for msb, lsb, name in module.wires:
                width = f"[{msb}:{lsb}] " if msb is not None else ""
                stream.write(f"  wire {width}{escaped(name)};\n")
            for target, source in module.assigns:
                stream.write(f"  assign {escaped(target)} = {escaped(source)};\n")
            for cell in module.cells:
                connections = []
                for pin, bits in cell.pins.items():
                    if len(bits) > 1:
                        connections.append(f".{pin}({{{', '.join(escaped(bit) for bit in bits)}}})")
                    else:
                        connections.append(f".{pin}({''.join(escaped(bit) for bit in bits)})")
                stream.write(f"  {cell.master} {escaped(cell.label)} ({', '.join(connections)});\n")
            stream.write("endmodule\n\n")


# Cell models
def behavioural_state(module):
    """A kit model with its state tables written as always blocks, or None if it uses another table.

    Verilator has no sequential tables. The nonblocking assignment also keeps a flop behind a clock
    gate from sampling its neighbour's new value in the same time step."""
    if set(re.findall(r"\b(altos_\w+) \(", module)) - {"altos_dff", "altos_dff_err", "altos_latch"}:
        return None
    module = re.sub(r"\n\s*altos_dff_err \(.*?\);", "", module)
    module = re.sub(r"altos_dff \((\w+), notifier, (\w+), (\w+), \w+\);",
                    r"reg \1_state;\n\talways @(posedge \2) \1_state <= \3;\n\tassign \1 = \1_state;", module)
    module = re.sub(r"altos_latch \((\w+), notifier, (\w+), (\w+)\);",
                    r"reg \1_state;\n\talways_latch if (\2) \1_state = \3;\n\tassign \1 = \1_state;", module)

    # The timing checks drive the delayed copies of the inputs, and they go with the specify block
    declaration = re.search(r"\n\s*wire (delayed_\w+(?:, delayed_\w+)*);", module)
    if declaration:
        copies = "".join(f"\n\tassign {name} = {name[len('delayed_'):]};" for name in declaration.group(1).split(", "))
        module = module[:declaration.end()] + copies + module[declaration.end():]
    return re.sub(r"\n\s*specify\b.*?\bendspecify", "", module, flags=re.S)


def cell_models(cells_dir, out):
    """Kit models renamed for every threshold flavour."""
    sources = sorted(Path(cells_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        fail(f"no cell models in {cells_dir}")
    models = {}
    for source in sources:
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", source.read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\b.*?\bendmodule\b", text, flags=re.S):
            module = behavioural_state(match.group(0))
            if module is not None:
                models[match.group(1)] = module
    if not models:
        fail(f"no cell models parsed in {cells_dir}")
    path = out / "cells.v"
    with open(path, "w") as stream:
        stream.write("`timescale 1ns / 10ps\n\n")
        for flavour in FLAVOURS:
            for name, module in models.items():
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module) + "\n\n")
    return [path]


def model_ports(paths):
    """Direction and range of every port of every module in the model files."""
    library = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            ports = {}
            direction = None
            msb = lsb = None
            for token in re.findall(r"\[\s*\d+\s*:\s*\d+\s*\]|[A-Za-z_]\w*|[;,()]", body):
                if token in ("input", "output", "inout"):
                    direction, msb, lsb = token, None, None
                elif token == ";":
                    direction = None
                elif token.startswith("["):
                    msb, lsb = (int(value) for value in re.findall(r"\d+", token))
                elif direction and token not in ("reg", "wire", "logic", ",", "(", ")"):
                    ports[token] = (direction, msb, lsb)
            library[name] = ports
    return library


# Chains
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.fullmatch(r"chain (\d+) length (\d+)", line)
        if match:
            current = int(match.group(1))
            chains[current] = (int(match.group(2)), [])
        elif line.startswith("  ") and current is not None and line.strip():
            chains[current][1].append(plain_name(line))
        else:
            fail(f"{path} line {number} not parsed: {line!r}")
    if not chains:
        fail(f"{path} lists no chain")
    for chain, (length, flops) in chains.items():
        if length != len(flops):
            fail(f"{path}: chain {chain} says length {length} but lists {len(flops)} flops")
    return chains


def driver_map(module, library):
    drivers = {}
    for name, (direction, msb, lsb) in module.ports.items():
        if direction == "input":
            for bit in bus_bits(name, msb, lsb):
                drivers.setdefault(bit, []).append(("port", bit))
    for target, source in module.assigns:
        drivers.setdefault(target, []).append(("assign", source))
    for cell in module.cells:
        ports = library.get(cell.master)
        if ports is None:
            fail(f"{module.name}: no simulation model for {cell.master} ({plain_name(cell.name)})")
        for pin, bits in cell.pins.items():
            if pin not in ports:
                fail(f"{module.name}: {cell.master} has no pin {pin} ({plain_name(cell.name)})")
            direction, msb, lsb = ports[pin]
            if direction != "output":
                continue
            numbers = [bit[len(pin) + 1:-1] for bit in bus_bits(pin, msb, lsb)] if msb is not None else [None]
            if len(numbers) != len(bits) and bits:
                fail(f"{module.name}: pin {pin} of {plain_name(cell.name)} has {len(bits)} bits, wanted {len(numbers)}")
            for number, bit in zip(numbers, bits):
                if not CONSTANT.fullmatch(bit):
                    drivers.setdefault(bit, []).append(("cell", cell, pin, number))
    return drivers


def pin_bit(cell, pin, number, library):
    """Net on bit number of a bus pin of a hierarchical cell."""
    _, msb, lsb = library[cell.master][pin]
    bits = cell.pins.get(pin, [])
    index = msb - number if msb >= lsb else number - msb
    if len(bits) != abs(msb - lsb) + 1:
        fail(f"pin {pin} of {plain_name(cell.name)} has {len(bits)} bits")
    return bits[index]


def trace_chain(module, drivers, library, chain, inner):
    """Elements from scan_in to scan_out[chain], in shift order, and the scan_in bit the walk ends on.

    Elements are ("flop", path), ("latch", path) and ("inv", None), where path is the tuple of
    cells from this module down. inner holds the traced chains of a hierarchical master by number."""
    net = f"scan_out[{chain}]"
    backward = []
    visited = set()
    while True:
        if net in visited:
            fail(f"chain {chain}: the trace from scan_out loops at net {plain_name(net)}")
        visited.add(net)
        found = drivers.get(net, [])
        if len(found) != 1:
            fail(f"chain {chain}: net {plain_name(net)} on the scan path has {len(found)} drivers")
        kind, *rest = found[0]
        if kind == "port":
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if not match:
                fail(f"chain {chain}: the trace from scan_out reaches input {net}, not a scan_in bit")
            backward.reverse()
            return backward, int(match.group(1))
        if kind == "assign":
            net = rest[0]
            continue

        cell, pin, number = rest
        master = cell.master
        name = plain_name(cell.name)
        if master in inner:
            if pin != "scan_out":
                fail(f"chain {chain}: {name} ({master}) drives the scan path from its pin {pin}")
            number = int(number)
            backward += [(kind, (cell,) + path if path else None) for kind, path in reversed(inner[master][number])]
            net = pin_bit(cell, "scan_in", number, library)
            continue
        if master.startswith("SDFH"):
            backward.append(("flop", (cell,)))
            net_pin = "SI"
        elif master.startswith(("DHL", "DLL")):
            backward.append(("latch", (cell,)))
            net_pin = "D"
        elif master.startswith(("INV", "CKINV")):
            backward.append(("inv", None))
            net_pin = "A"
        elif master.startswith(("BUF", "HB")):
            net_pin = "A"
        else:
            fail(f"chain {chain}: {name} ({master}) sits on the scan path")
        bits = cell.pins.get(net_pin, [])
        if len(bits) != 1 or CONSTANT.fullmatch(bits[0]):
            fail(f"chain {chain}: {name} ({master}) has its {net_pin} pin open or tied")
        net = bits[0]


def chain_summary(elements):
    """Flop paths in shift order, the polarity of scan_out and the lockup latch count.

    SDFH has only QN, so every flop inverts."""
    flops = [path for kind, path in elements if kind == "flop"]
    latches = sum(1 for kind, _ in elements if kind == "latch")
    return flops, (len(elements) - latches) % 2, latches


def path_name(path):
    return "/".join(plain_name(cell.name) for cell in path)


def compare_order(chain, traced, expected):
    names = [path_name(path) for path in traced]
    if names != expected:
        stage = next((k for k, (a, b) in enumerate(zip(names, expected)) if a != b), min(len(names), len(expected)))
        fail(f"chain {chain}: the netlist holds {len(names)} flops from scan_in to scan_out and differs "
             f"from the chain file ({len(expected)} flops) at stage {stage}")


# Bad inputs
def read_faults(path):
    """Lines of "tie CHAIN STAGE VALUE", "swap CHAIN STAGE CHAIN STAGE" or "short CHAIN STAGE".

    Stages count from the scan_in end. A short joins the flop's QN net to its D net."""
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        shapes = {"tie": 3, "swap": 4, "short": 2}
        numbers = words[1:]
        if words[0] not in shapes or len(numbers) != shapes[words[0]] or not all(word.isdigit() for word in numbers):
            fail(f"{path} line {number} not parsed: {line!r}")
        faults.append((words[0], [int(word) for word in numbers]))
    if not faults:
        fail(f"{path} holds no fault")
    return faults


def plant_faults(faults, modules, summaries, library):
    """Edit the parsed netlist. A flop inside a tile gets a copy of the tile module of its own."""
    top = modules[0]
    copies = {}

    def locate(chain, stage):
        if chain not in summaries or stage >= len(summaries[chain][0]):
            fail(f"fault: chain {chain} has no stage {stage}")
        path = summaries[chain][0][stage]
        if len(path) == 1:
            return top, path[0]
        holder = path[0]
        if holder.name not in copies:
            twin = next(module for module in modules if module.name == holder.master).copy(
                f"{holder.master}_{plain_name(holder.name)}")
            copies[holder.name] = twin
            modules.append(twin)
            library[twin.name] = twin.ports
            holder.master = twin.name
        return copies[holder.name], copies[holder.name].cell(path[1].name)

    details = []
    for kind, numbers in faults:
        if kind == "tie":
            chain, stage, value = numbers
            _, flop = locate(chain, stage)
            flop.pins["SI"] = [f"1'b{value & 1}"]
            details.append(f"SI of {plain_name(flop.name)} (chain {chain}, stage {stage}) tied to {value & 1}")
        elif kind == "swap":
            chain, stage, other_chain, other_stage = numbers
            holder, one = locate(chain, stage)
            other_holder, other = locate(other_chain, other_stage)
            if holder is not other_holder:
                fail("fault: a swap must stay within one module")
            one.pins["SI"], other.pins["SI"] = other.pins["SI"], one.pins["SI"]
            details.append(f"SI of {plain_name(one.name)} (chain {chain}, stage {stage}) swapped with SI of "
                           f"{plain_name(other.name)} (chain {other_chain}, stage {other_stage})")
        else:
            chain, stage = numbers
            holder, flop = locate(chain, stage)
            link, data = flop.pins["QN"][0], flop.pins["D"][0]
            if CONSTANT.fullmatch(data) or data == link:
                fail(f"fault: D of {plain_name(flop.name)} is {plain_name(data)}, which cannot be shorted to its QN")
            sources = driver_map(holder, library).get(data, [])
            if len(sources) != 1 or sources[0][0] != "cell":
                fail(f"fault: the D net of {plain_name(flop.name)} is not driven by one cell")
            source = sources[0][1]
            for cell in holder.cells:
                for pin, bits in cell.pins.items():
                    if data in bits:
                        cell.pins[pin] = [link if bit == data else bit for bit in bits]
            holder.assigns = [(link if target == data else target, link if source_net == data else source_net)
                              for target, source_net in holder.assigns]
            details.append(f"scan link from {plain_name(flop.name)} (chain {chain}, stage {stage}) shorted to "
                           f"its D net {plain_name(data)}, driven by {plain_name(source.name)} ({source.master})")
    return details


# Testbench
def write_testbench(out, module, width, cycles):
    ties = []
    for name in module.port_order:
        direction, _, _ = module.ports[name]
        if direction == "input" and name not in ("clk", "rst_n", "scan_en", "scan_in"):
            ties.append(f"    .{name}('0),\n")
    (out / "scan_shift_tb.sv").write_text(f"""`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:CYCLES-1];
  int cycle = 0;

  {module.name} dut (
{''.join(ties)}    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #{SHIFT_PERIOD_NS / 2} clk = ~clk;

  initial begin
    $readmemb("{out / 'pattern.mem'}", pattern);
    scan_in = pattern[0];
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Sample and drive mid-cycle, away from the edge
  always @(negedge clk) begin
    $display("OUT %0d %b", cycle, scan_out);
    if (cycle == CYCLES) $finish;
    scan_in = pattern[cycle];
  end

endmodule
""")


def best_delay(pattern, outputs, limit):
    """Delay and polarity under which scan_out matches the pattern best, for the failure message."""
    best = (0, 0, False)
    for delay in range(1, limit):
        for inverted in (False, True):
            hits = sum(1 for k in range(min(len(pattern), len(outputs) - delay))
                       if outputs[k + delay] == str(pattern[k] ^ inverted))
            if hits > best[0]:
                best = (hits, delay, inverted)
    return best


def length_ranges(lengths):
    groups = []
    for chain in sorted(lengths):
        if groups and groups[-1][2] == lengths[chain] and groups[-1][1] == chain - 1:
            groups[-1][1] = chain
        else:
            groups.append([chain, chain, lengths[chain]])
    return ", ".join(f"{first}{'-' + str(last) if last != first else ''}: {length}" for first, last, length in groups)


def load_design(path, out, name):
    """Parsed netlist of a routed netlist file, or of a placed database through openroad."""
    if not path or not Path(path).is_file():
        fail(f"no netlist or database for the {name} at {path!r}")
    if not path.endswith(".odb"):
        return parse_netlist(path)
    netlist = out / f"{name}.odb.v"
    env = dict(os.environ, ODB_FILE=str(Path(path).resolve()), NETLIST=str(netlist))
    run(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "scan_shift_sim.tcl")],
        out / f"{name}.odb.log", 300, env)
    return parse_netlist(netlist)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("tile", "top"))
    parser.add_argument("--design", required=True, help="routed netlist (.v) or placed database (.odb) of the level")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--tile", help="the tile's netlist or database, for the top")
    parser.add_argument("--tile-chains", help="the tile's scan_chains.txt, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", help="the kit's Verilog cell models",
                        default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--fault", help="file of faults to plant in the netlist")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    started = time.monotonic()

    if args.level == "top" and not (args.tile and args.tile_chains):
        fail("the top needs --tile and --tile-chains")
    for tool in ["verilator"] + (["openroad"] if ".odb" in (args.design + str(args.tile)) else []):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Netlists and models
    top = load_design(args.design, out, args.level)
    modules = [top]
    if args.level == "top":
        tile = load_design(args.tile, out, "tile")
        modules.append(tile)
    models = cell_models(args.cells, out)
    rams = [RAM_MODELS / name for name in ("fakeram_256x64.v", "fakeram7_64x256.v")]
    library = model_ports(models + rams)
    for module in modules[1:]:
        library[module.name] = module.ports
    for port in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
        if port not in top.ports:
            fail(f"{top.name} has no port {port}")
    width = abs(top.ports["scan_in"][1] - top.ports["scan_in"][2]) + 1
    renamed = sum(separate_names(module) for module in modules)

    # Expected chains and their trace through the netlist
    chains = {chain: flops for chain, (_, flops) in read_chains(args.chains).items()}
    inner = {}
    if args.level == "top":
        tile_chains = read_chains(args.tile_chains)
        tile_drivers = driver_map(tile, library)
        inner[tile.name] = {}
        for number, (_, flops) in sorted(tile_chains.items()):
            elements, reached = trace_chain(tile, tile_drivers, library, number, {})
            if reached != number:
                fail(f"tile chain {number} starts at scan_in[{reached}]")
            compare_order(f"{number} of the tile", chain_summary(elements)[0], flops)
            inner[tile.name][number] = elements
        # Tile t = 4 x row + column owns the chains from t times the tile's chain count
        for cell in top.cells:
            if cell.master != tile.name:
                continue
            match = TILE_INSTANCE.fullmatch(plain_name(cell.name))
            if not match:
                fail(f"tile instance {plain_name(cell.name)} is not named u_tile_r<row>c<column>")
            first = (4 * int(match.group(1)) + int(match.group(2))) * len(tile_chains)
            for number, (_, flops) in tile_chains.items():
                if first + number in chains:
                    fail(f"chain {first + number} is claimed twice")
                chains[first + number] = [f"{plain_name(cell.name)}/{flop}" for flop in flops]
    if sorted(chains) != list(range(width)):
        fail(f"the chains found ({length_ranges({chain: len(flops) for chain, flops in chains.items()})}) "
             f"do not fill scan_in[{width - 1}:0]")

    drivers = driver_map(top, library)
    summaries = {}
    for chain, expected in sorted(chains.items()):
        elements, reached = trace_chain(top, drivers, library, chain, inner)
        if reached != chain:
            fail(f"chain {chain}: scan_out[{chain}] is reached from scan_in[{reached}]")
        flops, polarity, latches = chain_summary(elements)
        compare_order(chain, flops, expected)
        summaries[chain] = (flops, polarity, latches)
        through = f" through {plain_name(flops[0][0].name)}" if len(flops[0]) > 1 else ""
        print(f"chain {chain}: {len(flops)} flops{through}, {latches} lockup latches, "
              f"scan_out {'inverted' if polarity else 'true'} as traced")

    details = plant_faults(read_faults(args.fault), modules, summaries, library) if args.fault else []
    for detail in details:
        print(f"fault planted: {detail}")

    cells = {module.name: module.cells for module in modules}
    leaves = sum(len(cells[cell.master]) if cell.master in cells else 1 for cell in top.cells)
    print(f"simulating the whole netlist: {leaves} cells{f', {renamed} renamed apart from nets' if renamed else ''}")
    netlist = out / "netlist.v"
    blocks = {module.name for module in modules[1:]}
    write_netlist(modules, netlist, blocks)

    # Shift until every flop holds a pattern bit, then shift all of it out
    longest = max(len(flops) for flops in chains.values())
    cycles = 2 * longest + 1
    generator = random.Random(args.seed)
    pattern = {chain: [generator.getrandbits(1) for _ in range(cycles)] for chain in chains}
    with open(out / "pattern.mem", "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(width))) + "\n")
    write_testbench(out, top, width, cycles)

    # Build
    # Each tile module is built once and shared by its instances. Flattened, the top took Verilator
    # 13 minutes to build, against under 3 minutes this way. The C++ is compiled without optimization
    # because the build, not the run, is the long part.
    used = {cell.master for module in modules for cell in module.cells}
    sources = [out / "scan_shift_tb.sv", netlist] + models + [ram for ram in rams if ram.stem in used]
    build = out / "verilator"
    command = ["verilator", "--binary", "--timing", "--build-jobs", "2", "--verilate-jobs", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Werror-MULTIDRIVEN",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "scan_shift_tb", "-Mdir", str(build)]
    if blocks:
        command.append("--hierarchical")
    try:
        run(command + [str(source) for source in sources], out / "build.log", BUILD_TIMEOUT)
    except CheckError:
        # A short leaves a net with two drivers, which a two-state simulator cannot resolve
        shorts = sorted(set(re.findall(r"%Error-MULTIDRIVEN: .*?of signal '(.*?)' have multiple",
                                       (out / "build.log").read_text())))
        if shorts:
            nets = f"{len(shorts)} net{'s' if len(shorts) > 1 else ''}"
            fail(f"{args.level}: {nets} with more than one driver, first {shorts[0]}"
                 f"{', fault: ' + '; '.join(details) if details else ''} (log {out / 'build.log'})")
        raise
    built = time.monotonic()

    # Simulation
    run([str(build / "Vscan_shift_tb")], out / "sim.log", SIM_TIMEOUT)
    outputs = {chain: [None] for chain in chains}
    for line in (out / "sim.log").read_text().splitlines():
        match = re.fullmatch(r"OUT (\d+) (\S+)", line)
        if not match:
            continue
        number, bits = int(match.group(1)), match.group(2)
        if number != len(outputs[0]):
            fail(f"sim.log: cycle {number} out of order")
        if not re.fullmatch(f"[01]{{{width}}}", bits):
            fail(f"sim.log: scan_out line {bits!r} is not {width} bits")
        for chain in chains:
            outputs[chain].append(bits[width - 1 - chain])
    sampled = len(outputs[0]) - 1
    if sampled < cycles:
        fail(f"the simulation gave {sampled} cycles of scan_out, wanted {cycles}")

    # Every pattern bit must come back after exactly the chain length
    failures = {}
    for chain, (flops, polarity, _) in sorted(summaries.items()):
        length = len(flops)
        bits = pattern[chain]
        compared = cycles + 1 - length
        wrong = [k for k in range(compared) if outputs[chain][k + length] != str(bits[k] ^ polarity)]
        if not wrong:
            continue
        message = f"chain {chain}: {len(wrong)} of {compared} scan_out bits wrong, first at bit {wrong[0]}"
        # The search is quadratic, so only the first few failing chains get it
        if len(failures) < 6:
            hits, delay, inverted = best_delay(bits[:compared], outputs[chain], 2 * longest)
            message += (f" (best match {hits} bits at a delay of {delay}{', inverted' if inverted else ''}, "
                        f"wanted {length})")
        failures[chain] = message
    for line in failures.values():
        print(line)

    elapsed = time.monotonic() - started
    lengths = length_ranges({chain: len(flops) for chain, flops in chains.items()})
    total = sum(len(flops) for flops in chains.values())
    failed = ""
    if failures:
        failed = f"{len(failures)} of {len(chains)} chains failed ({', '.join(str(chain) for chain in failures)}), "
    summary = (f"{args.level}: {failed}{len(chains)} chains of {total} flops (lengths {lengths}), "
               f"{cycles} shift cycles at {SHIFT_PERIOD_NS} ns on the whole netlist of {leaves} cells in Verilator"
               f"{', fault: ' + '; '.join(details) if details else ''}, "
               f"{built - started:.0f} s to build, {elapsed:.0f} s in all")
    if failures:
        print(f"SCAN SHIFT FAIL {summary}")
        return 1
    print(f"SCAN SHIFT PASS {summary}: every scan_out returned its pattern after exactly the chain length")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN SHIFT FAIL {error}")
        sys.exit(1)
    except Exception as error:
        print(f"SCAN SHIFT FAIL the check crashed: {error!r}")
        raise
