#!/usr/bin/env python3
"""Constraints of one level by mode, in the order and with the mode that sign-off reads them."""

import argparse
import shutil
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class SdcError(Exception):
    pass


def read_modes(config):
    """[(mode, [SDC paths])] of a sign-off configuration."""
    settings = tomllib.loads(config.read_text())
    modes = settings.get("mode")
    if not modes:
        raise SdcError(f"{config} has no [[mode]] tables")
    found = []
    for number, mode in enumerate(modes, 1):
        name = mode.get("name")
        files = mode.get("sdc")
        if not name or not files:
            raise SdcError(f"{config}: mode {number} lacks a name or an sdc list")
        paths = [ROOT / file for file in files]
        for path in paths:
            if not path.is_file():
                raise SdcError(f"{config}: mode {name} reads {path}, which is missing")
        found.append((name, paths))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration of the level")
    parser.add_argument("--level", required=True, help="level name, which begins each mode file's name")
    parser.add_argument("--output", type=Path, required=True, help="folder of the level's hand-off")
    args = parser.parse_args()

    modes = read_modes(args.config)

    # Copies of the sources, under constraints/
    sources = args.output / "constraints"
    if sources.exists():
        shutil.rmtree(sources)
    sources.mkdir(parents=True)
    copied = {}
    for name, paths in modes:
        for path in paths:
            if copied.setdefault(path.name, path) != path:
                raise SdcError(f"{path} and {copied[path.name]} share a file name")
    for name, path in sorted(copied.items()):
        shutil.copyfile(path, sources / name)

    # One file per mode
    # Sign-off sets SIGNOFF_MODE and then reads the mode's files in order. cse.sdc takes its mode
    # from that variable, and the tile's files set theirs themselves, so each mode file does both.
    # The port budgets count from the propagated clock only with ::clock_tree_built set, which
    # sign-off also sets, so the files must be read after the netlist and its parasitics.
    for old in args.output.glob(f"{args.level}.*.sdc"):
        old.unlink()
    for name, paths in modes:
        lines = [f"# {args.level} in mode {name}, read as sign-off reads it, after the netlist and its parasitics",
                 f"set ::env(SIGNOFF_MODE) {name}",
                 "set ::clock_tree_built 1"]
        for path in paths:
            lines.append(f"source [file join [file dirname [file normalize [info script]]] constraints {path.name}]")
        target = args.output / f"{args.level}.{name}.sdc"
        target.write_text("\n".join(lines) + "\n")
        print(f"{target}: {' then '.join(path.name for path in paths)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SdcError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"handoff sdc: {error}", file=sys.stderr)
        sys.exit(1)
