#!/usr/bin/env python3
"""Workload power of both levels at each corner, from signoff's own power check."""

import argparse
import hashlib
import json
import math
import re
import subprocess
import sys
import time
from pathlib import Path

LEVELS = {"tile": ("cse_tile", "signoff/cse_tile.toml"), "top": ("cse", "signoff/cse.toml")}
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"]
VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR) ")


class RunError(Exception):
    pass


def write_config(path, level, corner, tile_mw):
    design, included = LEVELS[level]
    lines = [
        f"include = {json.dumps(included)}",
        f"name = {json.dumps(f'{design}-power-{corner}')}",
        "",
        "[power]",
        f"corner = {json.dumps(corner)}",
    ]
    if tile_mw is not None:
        lines.append(f"macro_mw.cse_tile = {tile_mw!r}")
    path.write_text("\n".join(lines) + "\n")


def verdict_of(log):
    if not log.is_file():
        raise RunError(f"{log} is missing")
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if not lines or not VERDICT.match(lines[-1]):
        raise RunError(f"{log} does not end in a verdict line")
    return VERDICT.match(lines[-1]).group(1)


def read_run(paths, corner):
    """Figures of one run, once its log, report, check status and corner agree with what was asked."""
    config, log, report_file = paths
    verdict = verdict_of(log)
    if not report_file.is_file():
        raise RunError(f"signoff said {verdict} and wrote no {report_file}")
    try:
        report = json.loads(report_file.read_text())
        check = report["checks"]["power"]
        figures = report["figures"]
        items = check["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise RunError(f"{report_file} has no power check: {error!r}") from None
    if report.get("verdict") != verdict:
        raise RunError(f"{report_file} says {report.get('verdict')}, the log's verdict line {verdict}")

    if check.get("status") != "pass":
        missed = "; ".join(f"{item['name']}: {item['text']}" for item in items if item.get("status") != "pass")
        raise RunError(f"power {check.get('status')}: {missed or 'no item failed'} (see {log})")

    totals = [item["text"] for item in items if item.get("name") == "total"]
    found = re.search(r", corner (\S+)$", totals[0]) if len(totals) == 1 else None
    if not found:
        raise RunError(f"{report_file} does not say which corner was measured")
    if found.group(1) != corner:
        raise RunError(f"{config} asked for corner {corner}, and {report_file} measured {found.group(1)}")

    values = {}
    for figure in FIGURES:
        value = figures.get(figure)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise RunError(f"{report_file} has no figure {figure}")
        values[figure] = float(value)
    if values["power_mw"] <= 0:
        raise RunError(f"{report_file} gives power_mw = {values['power_mw']}")
    return values


def unchanged(report_file):
    """An earlier run stands only while every file that it read is as it was then."""
    inputs = json.loads(report_file.read_text()).get("inputs")
    if not inputs:
        raise RunError(f"{report_file} lists no inputs")
    for name, digest in inputs.items():
        path = Path(name)
        if not path.is_file() or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            raise RunError(f"{name} has changed since {report_file} was written; measure the tile again")


def files_of(out, level, corner):
    stem = out / f"{LEVELS[level][0]}_{corner}"
    return stem.with_suffix(".toml"), stem.with_suffix(".log"), stem / "report.json"


def measure(args, level, corner, tile_mw):
    config, log, report_file = files_of(args.out, level, corner)
    folder = report_file.parent
    write_config(config, level, corner, tile_mw)

    # A report or log of an earlier run must never be read as this one's.
    log.unlink(missing_ok=True)
    report_file.unlink(missing_ok=True)

    command = [args.signoff, "run", str(config), "--only", "power", "--out", str(folder), "-j", str(args.jobs)]
    print(" ".join(command), flush=True)
    start = time.monotonic()
    with log.open("w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    values = read_run((config, log, report_file), corner)
    if status != 0:
        raise RunError(f"signoff exited with {status} (see {log})")
    return values, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", choices=list(LEVELS), help="tile, top or both (default both)")
    parser.add_argument("--corner", action="append", help="corner name as signoff knows it (default SS, TT, FF)")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    levels = [level for level in LEVELS if level in (args.level or LEVELS)]
    corners = args.corner or ["SS", "TT", "FF"]

    for included in (LEVELS[level][1] for level in levels):
        if not Path(included).is_file():
            print(f"POWER CORNERS FAIL {included} is missing; run from the project's root")
            return 1
    args.out.mkdir(parents=True, exist_ok=True)
    summary = args.out / "summary.txt"
    summary.unlink(missing_ok=True)

    # Tile first, since each top run counts every tile at the tile's figure of its corner
    rows, failed = [], []
    tile_figures = {}
    for level in ["tile", "top"]:
        for corner in corners:
            design = LEVELS[level][0]
            try:
                if level in levels:
                    tile_mw = None
                    if level == "top":
                        if corner not in tile_figures:
                            raise RunError(f"no figure of cse_tile at {corner}")
                        tile_mw = tile_figures[corner]
                    values, seconds = measure(args, level, corner, tile_mw)
                elif "top" in levels:
                    # A tile run of an earlier call stands in, as long as its files still hold up.
                    paths = files_of(args.out, level, corner)
                    values, seconds = read_run(paths, corner), None
                    unchanged(paths[2])
                else:
                    continue
            except RunError as error:
                print(f"POWER CORNERS FAIL {design} {corner}: {error}", flush=True)
                failed.append(f"{design} {corner}")
                continue
            if level == "tile":
                tile_figures[corner] = values["power_mw"]
            report = files_of(args.out, level, corner)[2]
            rows.append((design, corner, values, seconds, report))
            took = "read from an earlier run" if seconds is None else f"{seconds:.0f} s"
            print(f"{design} {corner}: {values['power_mw']:.4g} mW ({took})", flush=True)

    if failed:
        print(f"POWER CORNERS FAIL {len(failed)} of {len(failed) + len(rows)} runs: {', '.join(failed)}; no summary written")
        return 1

    header = ("level", "corner", "total mW", "internal mW", "switching mW", "leakage mW", "macro mW", "wall s", "report")
    table = [header]
    for design, corner, values, seconds, report in rows:
        table.append((design, corner, *(f"{values[figure]:.4f}" for figure in FIGURES),
                      "earlier" if seconds is None else f"{seconds:.0f}", str(report)))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    lines += [
        "",
        "Each row is one run of signoff run --only power, on the level's sign-off workload at the corner named.",
        "At the top, macro holds every cse_tile at the tile's total of the same corner (power.macro_mw.cse_tile),",
        "and every SRAM at its Liberty's power plus power.macro_mw of signoff/cse.limits.toml. The SRAM Liberty",
        "has a single corner, so that part is the same at SS, TT and FF.",
    ]
    summary.write_text("\n".join(lines) + "\n")
    print(summary.read_text(), end="")
    print(f"POWER CORNERS PASS {len(rows)} runs, summary in {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
