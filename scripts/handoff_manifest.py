#!/usr/bin/env python3
"""Manifest of the hand-off: every file with its size, its sha256 and what it was made from."""

import argparse
import csv
import datetime
import hashlib
import io
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("cse_tile", "cse")
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
# Analysis that each corner's Liberty carries in its delay arcs
DELAY_ARCS = {"ss": "late", "tt": "late", "ff": "early"}
# Folders of the hand-off that hold its working files rather than deliverables
SKIPPED = {"work"}
VIEW_DATE = re.compile(r"^(\d{4}-\d\d-\d\d)\.(\d\d:\d\d:\d\d) (\S+)$")


class ManifestError(Exception):
    pass


def describe(relative):
    """(content, source kind) of one deliverable, or None for a file that has no place here."""
    parts = relative.parts
    if relative == Path("model/cse_model.py"):
        return "bit-exact reference model, copy of model/cse_model.py", "checkout"
    if relative == Path("model/exp_table.py"):
        return "exp(-r^2) table generator, copy of model/exp_table.py", "checkout"
    if relative == Path("cse/cse_pin_order.csv"):
        return "stream pin order, copy of doc/cse_pin_order.csv", "checkout"
    level = parts[0]
    if level not in LEVELS:
        return None
    if len(parts) == 3 and parts[1] == "constraints" and parts[2].endswith(".sdc"):
        return f"copy of constraints/{parts[2]}", "checkout"
    if len(parts) != 2:
        return None
    name = parts[1]
    if name == f"{level}.gds":
        return "GDS, copy of 6_final.gds", level
    if name == f"{level}.v":
        return "routed netlist, copy of 6_final.v", level
    if name == f"{level}.lef":
        return "abstract from write_abstract_lef in the SS session", level
    for corner, label in CORNERS.items():
        if name == f"{level}_{corner}.lib":
            return (f"Liberty at {label}, write_timing_model with the derates added to its check arcs "
                    f"and the {DELAY_ARCS[corner]} arrival in its delay arcs"), level
        if name == f"{level}_{corner}.spef":
            return f"parasitics for {label}, extract_parasitics with rcx_patterns.rules", level
    if match := re.fullmatch(rf"{re.escape(level)}\.(\w+)\.sdc", name):
        return f"constraints of mode {match.group(1)}, read after the netlist and SPEF", level
    return None


def expected_files():
    """Deliverables that every hand-off must hold."""
    files = [Path("model/cse_model.py"), Path("model/exp_table.py"), Path("cse/cse_pin_order.csv")]
    for level in LEVELS:
        files += [Path(level) / f"{level}{suffix}" for suffix in (".gds", ".v", ".lef", ".func.sdc", ".shift.sdc")]
        files += [Path(level) / f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    return files


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        while block := stream.read(1 << 20):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def database(level, odb, stamp):
    """One line that names the routed database of a level."""
    if not odb.is_file():
        raise ManifestError(f"{odb} is missing")
    if not stamp.is_file():
        raise ManifestError(f"{stamp} is missing")
    key = stamp.read_text().strip()
    if not re.fullmatch(r"[0-9a-f]{64}", key):
        raise ManifestError(f"{stamp} holds no sha256: {key[:40]!r}")
    when = datetime.datetime.fromtimestamp(odb.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
    return f"{level} routed database {odb.name} of {when}, final stage stamp {key[:12]}"


def tile_view_dates(path):
    """'from DATE TIME to DATE TIME' of the tile views that the block was built on."""
    if not path.is_file():
        raise ManifestError(f"{path} is missing, so the tile views of the block's run are unknown")
    dates = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = VIEW_DATE.match(line)
        if not match:
            raise ManifestError(f"{path} line {number} not understood: {line!r}")
        dates.append(f"{match.group(1)} {match.group(2)}")
    if not dates:
        raise ManifestError(f"{path} lists no views")
    return f"built on the cse_tile views of {min(dates)} to {max(dates)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, required=True, help="hand-off folder")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "ODB", "STAMP"),
                        help="level, its routed database and the stamp of its final stage")
    parser.add_argument("--tile-view-dates", type=Path, required=True,
                        help="views.txt of the tile views that the block was built on")
    args = parser.parse_args()

    sources = {}
    for name, odb, stamp in args.level:
        if name not in LEVELS:
            raise ManifestError(f"unknown level {name}")
        sources[name] = database(name, Path(odb), Path(stamp))
    if set(sources) != set(LEVELS):
        raise ManifestError(f"give every level once: {', '.join(LEVELS)}")
    sources["cse"] += ", " + tile_view_dates(args.tile_view_dates)

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changes else f"with {len(changes)} changed or untracked paths"
    sources["checkout"] = f"checkout {commit[:12]}"

    # Deliverables
    rows = []
    unknown = []
    for path in sorted(args.output.rglob("*")):
        relative = path.relative_to(args.output)
        if not path.is_file() or relative.parts[0] in SKIPPED or relative.name == "MANIFEST.csv":
            continue
        found = describe(relative)
        if found is None:
            unknown.append(str(relative))
            continue
        content, kind = found
        rows.append([str(relative), path.stat().st_size, sha256(path), content, sources[kind]])
    if unknown:
        raise ManifestError(f"{len(unknown)} files of {args.output} have no place in the hand-off, "
                            f"for example {unknown[0]}")
    listed = {Path(row[0]) for row in rows}
    missing = [str(path) for path in expected_files() if path not in listed]
    if missing:
        raise ManifestError(f"the hand-off lacks {', '.join(missing)}")

    text = io.StringIO()
    text.write(f"# Hand-off of cse and cse_tile, written by make handoff from commit {commit}, work tree {tree}\n")
    for level in LEVELS:
        text.write(f"# {sources[level]}\n")
    text.write("# Liberty: func constraints without a driving cell, source latency 0, the 5% derates of the "
               "level's SDC added to its setup and hold arcs, delay arcs from the early arrival at FF and from "
               "the late one at SS and TT; cse is timed on the cse_tile Liberty of this hand-off\n")
    text.write("# SPEF: one extraction per level; the rules hold a single process corner, so the SS, TT and FF "
               "files are the same\n")
    text.write("# SDC: LEVEL.MODE.sdc is a wrapper, not a resolved copy; it sets SIGNOFF_MODE and ::clock_tree_built "
               "and sources the copies under LEVEL/constraints/ in sign-off's order; cse.sdc and cse_tile.sdc source "
               "/opt/signoff/sdc.tcl for at_mean_arrival\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(["file", "bytes", "sha256", "content", "made from"])
    writer.writerows(rows)

    manifest = args.output / "MANIFEST.csv"
    partial = manifest.with_name(manifest.name + ".partial")
    partial.write_text(text.getvalue())
    partial.replace(manifest)
    print(f"{manifest}: {len(rows)} files, commit {commit[:12]}, work tree {tree}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ManifestError, OSError) as error:
        print(f"handoff manifest: {error}", file=sys.stderr)
        sys.exit(1)
