#!/usr/bin/env python3
"""Summary of a sign-off run of both levels, for a run record."""

import argparse
import json
import re
import sys
from pathlib import Path

FIGURES = [
    ("setup_slack_func_SS_ns", "setup at SS, func", 1000, "ps"),
    ("setup_slack_shift_SS_ns", "setup at SS, shift", 1000, "ps"),
    ("hold_slack_func_FF_ns", "hold at FF, func", 1000, "ps"),
    ("hold_slack_shift_FF_ns", "hold at FF, shift", 1000, "ps"),
    ("clock_latency_ns", "clock latency", 1000, "ps"),
    ("clock_skew_ns", "clock skew", 1000, "ps"),
    ("port_skew_ns", "port skew", 1000, "ps"),
    ("clock_slew_ps", "clock slew", 1, "ps"),
    ("power_mw", "power", 1, "mW"),
    ("leakage_power_mw", "leakage", 1, "mW"),
    ("ir_drop_pct", "IR drop", 1, "%"),
    ("ir_drop_mv", "IR drop", 1, "mV"),
    ("drc_violations", "DRC violations", 1, ""),
    ("router_violations", "router violations", 1, ""),
    ("die_area_um2", "die area", 1, "um2"),
    ("utilisation_pct", "utilization", 1, "%"),
    ("placed_cells", "placed cells", 1, ""),
    ("synth_cells", "synthesized cells", 1, ""),
    ("all_levels_cells", "cells over both levels", 1, ""),
    ("registers", "registers", 1, ""),
    ("wire_length_um", "wire length", 1, "um"),
    ("bench_pairs_per_cycle", "pairs a cycle", 1, ""),
    ("lines_percent", "line coverage", 1, "%"),
    ("branches_percent", "branch coverage", 1, "%"),
    ("mutants_percent", "mutants caught", 1, "%"),
    ("control_mutants_percent", "control mutants caught", 1, "%"),
]


def worst_paths(report, count):
    """Start, end and slack (ps) of the first paths of an OpenSTA report."""
    paths = []
    start = end = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint: "):
            start = line.split()[1]
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
        else:
            match = re.match(r"\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if start is None or end is None:
                    raise ValueError(f"{report}: slack line without start and end")
                paths.append((start, end, float(match.group(1)) * 1000))
                start = end = None
    if not paths:
        raise ValueError(f"{report}: no path found")
    return paths[:count]


def level(folder, count):
    report_file = folder / "report.json"
    report = json.loads(report_file.read_text())
    checks = report["checks"]
    passed = [name for name, check in checks.items() if check["status"] == "pass"]
    skipped = [name for name, check in checks.items() if check["status"] in ("n/a", "na", "not applicable")]
    other = [f"{name} {check['status']}" for name, check in checks.items()
             if name not in passed and name not in skipped]
    release = " release" if report.get("release") else ""
    print(f"{report['name']}: SIGNOFF {report['verdict']}{release}, {len(passed)} passed; "
          f"not applicable: {', '.join(skipped) or 'none'}; other: {', '.join(other) or 'none'}")
    if report.get("not_run"):
        print(f"  not run: {', '.join(report['not_run'])}")

    figures = report["figures"]
    for key, label, scale, unit in FIGURES:
        if key in figures:
            value = figures[key] * scale
            text = f"{value:,.2f}" if isinstance(value, float) and not value.is_integer() else f"{value:,.0f}"
            print(f"  {label:26s} {text} {unit}".rstrip())

    for mode, corner, side in (("func", "SS", "setup"), ("func", "FF", "hold")):
        rpt = folder / "timing" / mode / corner / f"{side}.rpt"
        print(f"  worst {side} paths, {mode} {corner}")
        for start, end, slack in worst_paths(rpt, count):
            print(f"    {slack:+8.1f} ps  {start} -> {end}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output folders (build/signoff/NAME)")
    parser.add_argument("--paths", type=int, default=5)
    args = parser.parse_args()
    status = 0
    for folder in args.folders:
        try:
            level(folder, args.paths)
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL  {folder}: {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
