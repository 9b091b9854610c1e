#!/usr/bin/env python3
# ============================================================================
# ir_levels.py : static IR drop of both levels added per rail
# ============================================================================

# Seen to fail on bad inputs: with no sign-off report of the top the run
# prints "IR FAIL: no sign-off report of rona_mxq at ..." and exits 1, and
# with release 1.0's slice DEF given for the report of the ECO's slice, which
# reads that DEF as the start of its frozen check, "IR FAIL:
# build/mxq_slice/finish/mxq_slice.def is not the layout that
# signoff/mxq_slice_eco1.toml signs off (build/eco1/mxq_slice/finish/mxq_slice.def)".

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

LIMIT_PCT = 3.0


def rail_drops(level, path, layout):
    if not path.is_file():
        raise ValueError(f"no sign-off report of {level} at {path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path} has no ir check")

    # A report of another layout would judge the wrong drop. Inputs go by
    # their whole path, since an ECO's report also reads its start layout,
    # which has the same file name.
    recorded = {Path(name).resolve(): digest for name, digest in report.get("inputs", {}).items()}
    if layout is not None:
        if not layout.is_file():
            raise ValueError(f"no layout of {level} at {layout}")
        digest = hashlib.sha256(layout.read_bytes()).hexdigest()
        if recorded.get(layout.resolve()) != digest:
            raise ValueError(f"{path} was not made on {layout}")
        config = Path("signoff") / f"{report.get('name')}.toml"
        if not config.is_file():
            raise ValueError(f"no configuration {config} for the report {path}")
        with config.open("rb") as stream:
            final = tomllib.load(stream).get("files", {}).get("def")
        if final is None or Path(final).resolve() != layout.resolve():
            raise ValueError(f"{layout} is not the layout that {config} signs off ({final})")

    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if not value:
            raise ValueError(f"can't read the drop of {match.group(1)} in {path}: '{item.get('text')}'")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError(f"{path} gives no drop per rail")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, help="LEVEL=report.json")
    parser.add_argument("--layout", action="append", default=[], help="LEVEL=DEF the report must have read")
    arguments = parser.parse_args()

    layouts = {}
    for item in arguments.layout:
        level, _, path = item.partition("=")
        layouts[level] = Path(path)
    levels = {}
    try:
        for item in arguments.report:
            level, _, path = item.partition("=")
            levels[level] = rail_drops(level, Path(path), layouts.get(level))
    except (ValueError, json.JSONDecodeError) as error:
        print(f"IR FAIL: {error}")
        return 1

    rails = sorted(set().union(*levels.values()))
    failures = []
    figures = []
    for rail in rails:
        parts = []
        total = 0.0
        for level, drops in levels.items():
            if rail not in drops:
                print(f"IR FAIL: {level} gives no drop on {rail}")
                return 1
            parts.append(f"{level} {drops[rail]:.3f}%")
            total += drops[rail]
        print(f"{rail:4} {' + '.join(parts)} = {total:.3f}%")
        figures.append(f"{rail} {total:.3f}%")
        if total > LIMIT_PCT:
            failures.append(f"{rail} {total:.3f}%")

    if failures:
        print(f"IR FAIL: {', '.join(failures)} (at most {LIMIT_PCT:.0f}% per rail)")
        return 1
    print(f"IR PASS: {', '.join(figures)} over {len(levels)} levels (at most {LIMIT_PCT:.0f}% per rail)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
