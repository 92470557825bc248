#!/usr/bin/env python3
"""Scan shift simulation of a placed level through every stitched chain."""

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
SHIFT_PERIOD_NS = 5.0
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-FxzXZ_]+|\d+|\S")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def plain_name(name):
    """Instance or net name without Verilog or Tcl escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").strip()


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


# Netlist
def parse_netlist(path):
    """Cells of the top module of a netlist written by write_verilog, and its port widths."""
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

    if take() != "module":
        fail(f"{path}: the netlist does not start with a module")
    module = take()
    until(";")
    ports = {}
    cells = []
    assigns = []

    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            declaration = until(";")
            width = 1
            if declaration[:1] == ["["]:
                high, low = int(declaration[1]), int(declaration[3])
                width = abs(high - low) + 1
                declaration = declaration[5:]
            if keyword != "wire":
                for name in declaration:
                    if name != ",":
                        ports[plain_name(name)] = (keyword, width)
            continue
        if keyword == "assign":
            statement = until(";")
            if len(statement) != 3 or statement[1] != "=":
                fail(f"{path}: assign not parsed: {' '.join(statement)}")
            assigns.append((plain_name(statement[0]), plain_name(statement[2])))
            continue

        master = keyword
        name = plain_name(take())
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
            depth = 1
            net = []
            while depth:
                token = take()
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth:
                    net.append(token)
            pins[pin] = plain_name(" ".join(net)) if net else None
        if take() != ";":
            fail(f"{path}: no semicolon after cell {name}")
        cells.append((master, name, pins))
    return module, ports, cells, assigns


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


def trace_chain(chain, cells, assigns):
    """Walk back from scan_out[chain] to scan_in[chain], counting inverting stages."""
    drivers = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net is not None:
                drivers[net] = (master, name, pins)
    for target, source in assigns:
        drivers[target] = ("assign", target, {"A": source})

    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    visited = set()
    while net != f"scan_in[{chain}]":
        if net in visited:
            fail(f"chain {chain}: the trace from scan_out loops at net {net}")
        visited.add(net)
        if net not in drivers:
            fail(f"chain {chain}: net {net} has no driver and is not scan_in[{chain}]")
        master, name, pins = drivers[net]
        if master.startswith("SDFH"):
            flops.append(name)
            inversions += 1
            net = pins.get("SI")
        elif master.startswith("INV"):
            inversions += 1
            net = pins.get("A")
        elif master.startswith("BUF") or master == "assign":
            net = pins.get("A")
        else:
            fail(f"chain {chain}: {name} ({master}) sits on the scan path")
        if net is None:
            fail(f"chain {chain}: {name} ({master}) has its scan input open")
    flops.reverse()
    return flops, inversions


# Bad inputs
def plant_fault(netlist, fault, chains):
    """Cut or swap chain links in a copy of the netlist."""
    text = netlist.read_text()

    def reconnect(flop, net):
        escaped = re.escape("\\" + flop + " ") if not re.fullmatch(r"[A-Za-z_][\w$]*", flop) else re.escape(flop) + r"\s"
        start = re.search(r"\s" + escaped, text)
        if not start:
            fail(f"fault: cell {flop} not found in {netlist}")
        end = text.index(";", start.end())
        statement = text[start.end():end]
        pin = re.search(r"\.SI\((.*?)\)", statement)
        if not pin:
            fail(f"fault: no SI pin on {flop}")
        new = statement[:pin.start(1)] + net + statement[pin.end(1):]
        return text[:start.end()] + new + text[end:], pin.group(1)

    first = min(chains)
    flops = chains[first][1]
    if fault == "cut":
        victim = flops[len(flops) // 2]
        text, _ = reconnect(victim, "1'b0")
        detail = f"SI of {victim} (chain {first}, stage {len(flops) // 2}) tied low"
    else:
        second = sorted(chains)[1]
        one = flops[len(flops) // 3]
        other = chains[second][1][2 * len(chains[second][1]) // 3]
        text, one_net = reconnect(one, "SWAP_PLACEHOLDER")
        text, other_net = reconnect(other, one_net)
        text = text.replace("SWAP_PLACEHOLDER", other_net, 1)
        detail = f"SI of {one} (chain {first}) swapped with SI of {other} (chain {second})"
    netlist.write_text(text)
    return detail


def scan_cone(cells, chains):
    """Cells that can reach a scan_out, or a flop's SI, SE or CLK pin, or a clock gate."""
    drivers = {}
    for cell in cells:
        for pin, net in cell[2].items():
            if pin in OUTPUT_PINS and net is not None:
                drivers[net] = cell
    kept = set()
    nets = [f"scan_out[{chain}]" for chain in chains]
    for master, name, pins in cells:
        if master.startswith(("SDFH", "ICG")):
            kept.add(name)
            nets += [net for pin, net in pins.items() if pin not in OUTPUT_PINS and pin != "D"]
    visited = set()
    while nets:
        net = nets.pop()
        if net is None or net in visited or net not in drivers:
            continue
        visited.add(net)
        master, name, pins = drivers[net]
        if name in kept:
            continue
        kept.add(name)
        nets += [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
    return kept


def drop_cells(netlist, kept):
    """Remove every cell statement whose name is not kept."""
    lines = netlist.read_text().splitlines(keepends=True)
    written = []
    dropping = False
    count = 0
    for line in lines:
        start = re.match(r"^ ([A-Za-z_][\w$]*) (\\\S+|[A-Za-z_][\w$]*)\s+\(", line)
        if start and start.group(1) not in ("input", "output", "inout", "wire", "assign"):
            dropping = plain_name(start.group(2)) not in kept
            count += not dropping
        if not dropping:
            written.append(line)
        if dropping and line.rstrip().endswith(");"):
            dropping = False
    if count != len(kept):
        fail(f"{netlist}: {count} cells found to keep, wanted {len(kept)}")
    netlist.write_text("".join(written))


def separate_names(netlist, cells):
    """Rename cells that share their name with a net, which Verilog does not allow in one scope."""
    nets = {net for _, _, pins in cells for net in pins.values()}
    text = netlist.read_text()
    renamed = 0
    for master, name, _ in cells:
        if name not in nets:
            continue
        declaration = re.compile(r"^( " + re.escape(master) + r" )" + re.escape(name) + r"( \()", re.MULTILINE)
        text, count = declaration.subn(r"\g<1>" + name + r"_cell\g<2>", text, count=1)
        if count != 1:
            fail(f"cell {name} shares its name with a net and was not found for renaming")
        renamed += 1
    netlist.write_text(text)
    return renamed


# Cell models
def cell_models(cells_dir, out):
    """Kit models renamed for every threshold flavour, with a clock-to-output delay on the flops."""
    sources = sorted(Path(cells_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        fail(f"no cell models in {cells_dir}")
    folder = out / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for flavour in ("R", "L", "SL"):
        for source in sources:
            text = source.read_text()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            # The models have no delays, so a flop behind a clock gate would sample its neighbour's
            # new value in the same time step. A 10 ps clock-to-output keeps every flop on the old one.
            text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
            target = folder / f"{flavour}_{source.name}"
            target.write_text(text)
            written.append(target)
    return written


# Testbench
def write_testbench(out, module, width, cycles):
    (out / "scan_shift_tb.sv").write_text(f"""`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:CYCLES-1];
  int cycle = 0;

  {module} dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("tile", "top"))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the stitch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--fault", choices=("cut", "swap"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--whole", action="store_true", help="simulate every cell, not only the scan cone")
    args = parser.parse_args()
    out = Path(args.out).resolve()
    started = time.monotonic()

    for path in (args.odb, args.chains):
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    for tool in ("openroad", "iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Netlist from the placed database
    netlist = out / "netlist.v"
    stubs = out / "macros.v"
    env = dict(os.environ, ODB_FILE=str(Path(args.odb).resolve()), NETLIST=str(netlist), STUBS=str(stubs))
    run(["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "scan_shift_sim.tcl")],
        out / "netlist.log", 300, env)
    chains = read_chains(args.chains)
    module, ports, cells, assigns = parse_netlist(netlist)
    for port in ("clk", "scan_en", "scan_in", "scan_out"):
        if port not in ports:
            fail(f"{module} has no port {port}")
    width = ports["scan_in"][1]

    # Expected polarity by tracing each chain from scan_out back to scan_in
    polarity = {}
    for chain, (length, flops) in sorted(chains.items()):
        if chain >= width:
            fail(f"chain {chain} has no scan_in bit (scan_in is {width} wide)")
        traced, inversions = trace_chain(chain, cells, assigns)
        if traced != flops:
            mismatch = next((k for k, (a, b) in enumerate(zip(traced, flops)) if a != b), min(len(traced), len(flops)))
            fail(f"chain {chain}: the netlist holds {len(traced)} flops from scan_in to scan_out and differs "
                 f"from the stitch report at stage {mismatch}")
        polarity[chain] = inversions % 2
        print(f"chain {chain}: {length} flops, {inversions} inverting stages traced in the netlist, "
              f"scan_out {'inverted' if polarity[chain] else 'true'}")

    detail = ""
    if args.fault:
        detail = plant_fault(netlist, args.fault, chains)
        print(f"fault planted: {detail}")

    # With scan_en high no flop reads D, so the logic that reaches only D pins is left out. A flop that
    # did read D would see its D pin open and shift X, so the reduction can hide no fault.
    _, _, cells, _ = parse_netlist(netlist)
    kept = {name for _, name, _ in cells} if args.whole else scan_cone(cells, chains)
    drop_cells(netlist, kept)
    simulated = f"{len(kept)} of {len(cells)} cells" + ("" if args.whole else " (scan cone)")
    print(f"simulating {simulated}")
    renamed = separate_names(netlist, [cell for cell in cells if cell[1] in kept])
    if renamed:
        print(f"{renamed} cells renamed apart from nets of the same name")

    # Pattern of twice the longest chain, then the drain of the chain
    longest = max(length for length, _ in chains.values())
    pattern_bits = 2 * longest
    cycles = pattern_bits + longest
    generator = random.Random(args.seed)
    pattern = {chain: [generator.getrandbits(1) for _ in range(cycles)] for chain in chains}
    with open(out / "pattern.mem", "w") as stream:
        for cycle in range(cycles):
            word = ["0"] * width
            for chain in chains:
                word[width - 1 - chain] = str(pattern[chain][cycle])
            stream.write("".join(word) + "\n")
    write_testbench(out, module, width, cycles)

    # Simulation
    models = cell_models(args.cells, out)
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(out / "scan_shift_tb.vvp"),
         str(out / "scan_shift_tb.sv"), str(netlist), str(stubs)] + [str(model) for model in models],
        out / "compile.log", 300)
    run(["vvp", "-n", str(out / "scan_shift_tb.vvp")], out / "sim.log", 900 if args.whole else 300)

    outputs = {chain: [None] for chain in chains}
    for line in (out / "sim.log").read_text().splitlines():
        match = re.fullmatch(r"OUT (\d+) ([01xzXZ]+)", line)
        if not match:
            continue
        if int(match.group(1)) != len(outputs[min(chains)]):
            fail(f"sim.log: cycle {match.group(1)} out of order")
        bits = match.group(2).lower()
        if len(bits) != width:
            fail(f"sim.log: scan_out line of {len(bits)} bits, wanted {width}")
        for chain in chains:
            outputs[chain].append(bits[width - 1 - chain])
    sampled = len(outputs[min(chains)]) - 1
    if sampled < cycles:
        fail(f"the simulation gave {sampled} cycles of scan_out, wanted {cycles}")

    # Every pattern bit must come back after exactly the chain length
    failures = []
    for chain, (length, _) in sorted(chains.items()):
        bits = pattern[chain]
        wrong = [k for k in range(pattern_bits) if outputs[chain][k + length] != str(bits[k] ^ polarity[chain])]
        if wrong:
            hits, delay, inverted = best_delay(bits[:pattern_bits], outputs[chain], 2 * longest)
            failures.append(f"chain {chain}: {len(wrong)} of {pattern_bits} bits wrong, first at bit {wrong[0]} "
                            f"(best match {hits} bits at delay {delay}{', inverted' if inverted else ''}, wanted {length})")
    for line in failures:
        print(line)

    elapsed = time.monotonic() - started
    lengths = "/".join(str(chains[chain][0]) for chain in sorted(chains))
    summary = (f"{args.level}: {len(chains)} chains (scan_in {min(chains)}..{max(chains)}, lengths {lengths}), "
               f"{pattern_bits}-bit pattern at {SHIFT_PERIOD_NS} ns, {simulated} in Icarus"
               f"{', fault: ' + detail if detail else ''}, {elapsed:.0f} s")
    if failures:
        print(f"SCAN SHIFT FAIL {summary}")
        return 1
    print(f"SCAN SHIFT PASS {summary}: every scan_out returned its pattern after the chain length, "
          f"polarity as traced")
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
