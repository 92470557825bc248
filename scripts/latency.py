#!/usr/bin/env python3
"""Cycles from a particle's bank read to the broadcast register of the last tile of each row."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_CYCLES = 11
PACKAGES = ["rtl/cse_pkg.sv", "rtl/cse_exp_table_pkg.sv"]
MODELS = ["sim/fakeram_256x64.v", "sim/fakeram7_64x256.v", "sim/ICGx1_ASAP7_75t_R.v"]
PLACES = ["ram_a.rd_out", "ram_b.rd_out", "replay", "driver"] + [f"u_tile_r{row}c{column}" for row in (0, 1) for column in range(4)]


class CheckError(Exception):
    pass


def simulate(out):
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} is not on PATH")
    sources = PACKAGES + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv")
                                if str(path.relative_to(ROOT)) not in PACKAGES)
    sources = [str(ROOT / source) for source in sources + MODELS] + [str(ROOT / "scripts/latency.sv")]
    for source in sources:
        if not Path(source).is_file():
            raise CheckError(f"{source} does not exist")

    binary = out / "latency_tb.vvp"
    compile_log = out / "compile.log"
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-s", "latency_tb", "-o", str(binary)] + sources,
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"iverilog could not build the simulation (log {compile_log})")

    sim_log = out / "sim.log"
    with open(sim_log, "w") as log:
        try:
            result = subprocess.run(["vvp", "-n", str(binary)], stdout=log, stderr=subprocess.STDOUT, timeout=300)
        except subprocess.TimeoutExpired:
            raise CheckError(f"vvp ran past 300 s (log {sim_log})")
    if result.returncode != 0:
        raise CheckError(f"vvp ended with status {result.returncode} (log {sim_log})")
    return sim_log.read_text().splitlines()


def measure(lines):
    """Edge of the bank read, and the first edge at which each register was seen holding the word."""
    write = None
    read = None
    seen = {}
    ended = False
    for line in lines:
        words = line.split()
        if not words or words[0] not in ("WRITE", "READ", "SEEN", "END"):
            continue
        if words[0] == "WRITE":
            write = (words[2], int(words[3]))
            print(f"particle written to bank {words[2]} address {words[3]} as {words[4]} at edge {words[1]}")
        elif words[0] == "READ":
            if read is None and write == (words[2], int(words[3])):
                read = int(words[1])
        elif words[0] == "SEEN":
            if words[2] != "s_axis" and words[2] not in PLACES:
                raise CheckError(f"sim.log line not parsed: {line}")
            if read is not None and words[2] not in seen:
                seen[words[2]] = int(words[1]) - read
        else:
            ended = True
    if not ended:
        raise CheckError("the simulation ended before its last edge")
    if write is None:
        raise CheckError("the particle was never written to a bank")
    if read is None:
        raise CheckError(f"bank {write[0]} address {write[1]} was never read")
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build/checks/latency"))
    parser.add_argument("--limit", type=int, default=LIMIT_CYCLES)
    args = parser.parse_args()
    started = time.monotonic()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    seen = measure(simulate(out))

    for place in PLACES:
        if place in seen:
            print(f"cycle {seen[place]:3d}  {place}")
    missing = [place for place in ("u_tile_r0c3", "u_tile_r1c3") if place not in seen]
    if missing:
        raise CheckError(f"the particle never reached {' or '.join(missing)}")

    lower = seen["u_tile_r0c3"]
    upper = seen["u_tile_r1c3"]
    summary = (f"row 0 {lower} cycles, row 1 {upper} cycles from the bank read (address registered in cycle 0) "
               f"to the broadcast register of u_tile_r0c3 and u_tile_r1c3, limit {args.limit}, "
               f"RTL in Icarus, {time.monotonic() - started:.0f} s")
    if max(lower, upper) > args.limit:
        print(f"LATENCY FAIL {summary}")
        return 1
    print(f"LATENCY PASS {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"LATENCY FAIL {error}")
        sys.exit(1)
