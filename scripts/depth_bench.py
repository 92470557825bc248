#!/usr/bin/env python3
"""Bench runs of the RTL built at another POINT_DEPTH, against the cases of that depth."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
DESIGN = "designs/cse.json"
CLOCK_GATE_MODEL = "sim/ICGx1_ASAP7_75t_R.v"
PACKAGE = "rtl/cse_pkg.sv"
DEPTH_LINE = re.compile(r"(localparam\s+int\s+POINT_DEPTH\s*=\s*)(\d+)(\s*;)")
HELD_READY = "+test=held_ready"
RUN_SECONDS = 120


def package_depth():
    matches = DEPTH_LINE.findall((ROOT / PACKAGE).read_text())
    return int(matches[0][1]) if len(matches) == 1 else None


def copy_rtl(folder, depth, patch):
    """Copy rtl/ into folder/rtl at the given depth, with an optional patch; return an error or None."""
    shutil.rmtree(folder / "rtl", ignore_errors=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    package = folder / PACKAGE
    text, count = DEPTH_LINE.subn(rf"\g<1>{depth}\g<3>", package.read_text())
    if count != 1:
        return f"{count} POINT_DEPTH lines in {PACKAGE}"
    package.write_text(text)

    if patch:
        with open(patch) as source, open(folder / "patch.log", "w") as log:
            status = subprocess.run(["patch", "--batch", "--fuzz=0", "-p1", "-d", str(folder)], stdin=source,
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0:
            return f"{patch.name} does not apply to rtl/ (patch.log)"
    return None


def build(folder, jobs):
    """Verilator build of the bench on the copy; return (binary or None, clock period)."""
    design = json.loads((ROOT / DESIGN).read_text())
    files = list(design["files"])
    files += [macro["model"] for macro in design["macros"] if macro["model"] not in files]
    files.append(CLOCK_GATE_MODEL)
    files = [str(folder / path) if path.startswith("rtl/") else path for path in files]
    bench = design["bench"]
    files += bench["files"]

    objects = folder / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", str(objects), "--top-module", bench["top"], "-o", "bench"] + files
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    with open(folder / "build.log", "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    binary = objects / "bench"
    period = design["clocks"][0]["period_ns"]
    return (binary if status == 0 and binary.exists() else None), period


def judge(text, status):
    """Return (passed, note) for one run's output."""
    lines = text.splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    checked = [line for line in lines if "beats checked" in line]
    if isinstance(status, str):
        return False, status
    if status != 0:
        return False, errors[0] if errors else f"exit status {status}"
    if errors:
        return False, errors[0]
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        return False, "no BENCH PASS line"
    return True, checked[0] if checked else "BENCH PASS without a beat count"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth", type=int, required=True, choices=(1, 2, 3))
    parser.add_argument("--test", action="append", help="plusargs of one run, repeatable (default: the design's "
                        "bench runs and " + HELD_READY + ")")
    parser.add_argument("--patch", help="patch applied to the copy of rtl/, paths a/rtl/... as in git")
    parser.add_argument("--name", help="build folder name (default dN)")
    parser.add_argument("--out", default="build/depth_bench")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator build jobs")
    arguments = parser.parse_args()
    depth = arguments.depth
    label = f"D = {depth}"
    tests = arguments.test or json.loads((ROOT / DESIGN).read_text())["bench"]["plusargs"]
    if not arguments.test and HELD_READY not in tests:
        tests.append(HELD_READY)

    if shutil.which("verilator") is None:
        print(f"DEPTH BENCH FAIL {label}: verilator is not on PATH")
        return 1
    released = package_depth()
    if released is None:
        print(f"DEPTH BENCH FAIL {label}: no single POINT_DEPTH line in {PACKAGE}")
        return 1
    cases = [] if depth == released else [f"+cases=depth{depth}"]

    # Committed cases must match the model
    check = subprocess.run([sys.executable, "tests/gen_cases.py", "--depth", str(depth), "--check"], cwd=ROOT,
                           capture_output=True, text=True)
    if check.returncode != 0:
        print(check.stdout + check.stderr, end="")
        print(f"DEPTH BENCH FAIL {label}: cases stale or not generated (make depth-cases)")
        return 1

    folder = ROOT / arguments.out / (arguments.name or f"d{depth}")
    folder.mkdir(parents=True, exist_ok=True)
    shown = folder.relative_to(ROOT) if folder.is_relative_to(ROOT) else folder
    patch = arguments.patch and ROOT / arguments.patch
    if patch and not patch.is_file():
        print(f"DEPTH BENCH FAIL {label}: no patch {arguments.patch}")
        return 1
    error = copy_rtl(folder, depth, patch)
    if error:
        print(f"DEPTH BENCH FAIL {label}: {error}, in {shown}")
        return 1
    start = time.monotonic()
    binary, period = build(folder, arguments.jobs)
    if binary is None:
        print(f"DEPTH BENCH FAIL {label}: the bench did not build, see {shown / 'build.log'}")
        return 1
    print(f"{label}: bench built in {time.monotonic() - start:.0f} s in {shown}"
          + (f" with {arguments.patch}" if arguments.patch else ""))

    failed = []
    for test in tests:
        plusargs = test.split() + cases + [f"+period_ns={period}"]
        command = [str(binary)] + plusargs
        log_path = folder / ("_".join(arg.lstrip("+").replace("=", "-") for arg in test.split()) + ".log")
        start = time.monotonic()
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
            text = result.stdout + result.stderr
            status = result.returncode
        except subprocess.TimeoutExpired:
            text = ""
            status = f"time-out after {RUN_SECONDS} s"
        seconds = time.monotonic() - start
        log_path.write_text(f"cd {ROOT} && {' '.join(command)}\n{text}")
        passed, note = judge(text, status)
        print(f"{'PASS' if passed else 'FAIL'}  {label} {test}: {note} ({seconds:.0f} s)")
        if not passed:
            failed.append(test)

    if failed:
        print(f"DEPTH BENCH FAIL {label}: {len(failed)} of {len(tests)} runs failed, logs in {shown}")
        return 1
    print(f"DEPTH BENCH PASS {label}: {len(tests)} runs passed, logs in {shown}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
