#!/usr/bin/env python3
# ============================================================================
# power_tables.py : tables of the release 2.2 power document
# ============================================================================

# Writes the tables between the "power-table begin NAME" and "power-table
# end NAME" markers of the power document: release 2.2's figures beside
# 2.1's, from the sign-off reports and both releases' final netlists, and
# the power by class, by unit and by enable bank, from the power split of
# each release.
#
# A development run is signed off before its row is recorded, so
# --allow-fail-record accepts a failing report whose only failed check is
# "record". Every other check must pass or be n/a.
#
# Seen to fail on a bad input: a split folder without classes.csv stops with
# "POWER TABLES FAIL: can't read /tmp/power_split_bad/classes.csv: [Errno 2]
# No such file or directory: '/tmp/power_split_bad/classes.csv'" and exit 1,
# and the document is left as it was.

import argparse
import csv
import json
import re
import sys
from pathlib import Path

from slvt_share import count as flavour_count

LEVELS = ["mxq_slice", "rona_mxq"]
RELEASES = ["2.1", "2.2"]
CORNERS = [("SS", "slow"), ("TT", "typical"), ("FF", "fast")]
PASSING = {"pass", "n/a"}

# Columns of classes.csv, by level
CLASS_COLUMNS = [("slice", "slice (mW)"), ("top's own cells", "top cells (mW)"), ("chip", "chip (mW)")]

INSTANCE = re.compile(r"^\s*(\w+)_ASAP7_75t_(?:R|L|SL)\s+\\?(\S+)\s*\(", re.M)


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def pairs(items, what):
    result = {}
    for item in items:
        key, _, value = item.partition("=")
        if not value:
            raise ReadError(f"{what} '{item}' is not NAME=PATH")
        result[key.strip()] = value
    return result


def read_report(path, allow_fail_record):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ReadError(f"can't read {path}: {error}")
    verdict = str(report.get("verdict", "")).lower()
    if verdict != "pass":
        checks = report.get("checks")
        if not allow_fail_record or not isinstance(checks, dict) or not checks:
            raise ReadError(f"{path} is no passing sign-off (verdict {report.get('verdict')})")
        failed = sorted(name for name, check in checks.items()
                        if str(check.get("status", "")).lower() not in PASSING)
        if failed != ["record"] or report.get("not_run"):
            others = ", ".join(name for name in failed if name != "record") or "none"
            raise ReadError(f"{path} fails more than its record (failed: {others}; "
                            f"not run: {', '.join(report.get('not_run') or []) or 'none'})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ReadError(f"{path} holds no figures")
    return figures


def figure(reports, label, name):
    value = reports[label].get(name)
    if not isinstance(value, (int, float)):
        raise ReadError(f"no {name} in the report of '{label}'")
    return float(value)


def netlist_counts(build, level):
    path = Path(build) / level / "finish" / f"{level}.v"
    try:
        text = path.read_text()
    except OSError as error:
        raise ReadError(f"can't read {path}: {error}")
    flavours = flavour_count(path)
    if sum(flavours.values()) == 0:
        raise ReadError(f"no cells in {path}")
    counts = {"flavours": flavours, "gates": 0, "buffers": 0, "flops": 0}
    for cell, name in INSTANCE.findall(text):
        if cell.startswith("ICG"):
            counts["gates"] += 1
        elif cell.startswith(("DFF", "SDF")):
            counts["flops"] += 1
        if name.startswith("clkbuf"):
            counts["buffers"] += 1
    if counts["flops"] == 0:
        raise ReadError(f"no flops in {path}")
    return counts


def read_csv(folder, name):
    path = Path(folder) / name
    try:
        with path.open(newline="") as stream:
            rows = list(csv.reader(stream))
    except OSError as error:
        raise ReadError(f"can't read {path}: {error}")
    if len(rows) < 2:
        raise ReadError(f"{path} holds no rows")
    header = rows[0]
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header) or any(not value.strip() for value in row):
            raise ReadError(f"{path} line {number} is not {len(header)} filled fields")
    return header, rows[1:], path


def column(folder, name, wanted):
    """First column against one named column, as numbers."""
    header, rows, path = read_csv(folder, name)
    if wanted not in header:
        raise ReadError(f"{path} has no column '{wanted}'")
    index = header.index(wanted)
    values = {}
    for row in rows:
        try:
            values[row[0]] = float(row[index])
        except ValueError:
            raise ReadError(f"{path}: '{row[index]}' of {row[0]} is no number")
    return values


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def change(before, after, digits):
    # The change is taken between the rounded figures, so that the row adds
    # up as printed. Adding 0.0 turns a negative zero into "+0.00".
    return f"{round(round(after, digits) - round(before, digits), digits) + 0.0:+.{digits}f}"


def labelled(run, header, rows):
    return [f"*{run}*", ""] + table(header, rows)


def compare_table(reports, counts, run):
    rows = []

    def add(name, level, values, digits, signed=False):
        shown = [f"{value:+.{digits}f}" if signed else f"{value:.{digits}f}" for value in values]
        rows.append([name, level, *shown, change(*values, digits)])

    def add_figure(name, key, scale=1.0, digits=2, signed=False):
        for level in LEVELS:
            add(name, level, [figure(reports, f"{level}, {release}", key) * scale for release in RELEASES],
                digits, signed)

    def add_count(name, key):
        for level in LEVELS:
            values = [counts[level, release][key] for release in RELEASES]
            rows.append([name, level, *(f"{value:,}" for value in values), f"{values[1] - values[0]:+,}"])

    for corner, title in CORNERS:
        add_figure(f"setup slack, {title}, ps", f"setup_slack_func_{corner}_ns", 1000.0, 1, True)
    for corner, title in CORNERS:
        add_figure(f"hold slack, {title}, ps", f"hold_slack_func_{corner}_ns", 1000.0, 1, True)
    add_figure("utilization routed, %", "utilisation_pct", digits=1)
    add_figure("power at TT, workload, mW", "power_mw")
    add("top's own cells, mW", "rona_mxq",
        [figure(reports, f"rona_mxq, {release}", "power_mw") - figure(reports, f"rona_mxq, {release}", "macro_power_mw")
         for release in RELEASES], 2)
    add_figure("clock network, mW", "clock_power_mw")
    add_figure("sequential, mW", "sequential_power_mw")
    add_figure("combinational, mW", "combinational_power_mw")
    add_figure("macros, mW", "macro_power_mw")
    add_figure("leakage at TT, mW", "leakage_power_mw", digits=3)
    add_figure("static IR drop, %", "ir_drop_pct")

    for level in LEVELS:
        shares = [100.0 * counts[level, release]["flavours"]["SL"] / sum(counts[level, release]["flavours"].values())
                  for release in RELEASES]
        add("SLVT share, %", level, shares, 1)
    for level in LEVELS:
        totals = [sum(counts[level, release]["flavours"].values()) for release in RELEASES]
        rows.append(["cells, final netlist", level, *(f"{value:,}" for value in totals), f"{totals[1] - totals[0]:+,}"])
    add_count("clock gates", "gates")
    add_count("clock buffers", "buffers")
    add_count("flops", "flops")
    return labelled(run, ["figure", "level", *RELEASES, "change"], rows)


def classes_table(splits, run):
    rows = []
    for level, wanted in CLASS_COLUMNS:
        values = {release: column(splits[release], "classes.csv", wanted) for release in RELEASES}
        for name in values["2.1"]:
            if name not in values["2.2"]:
                raise ReadError(f"class '{name}' is missing from {splits['2.2']}/classes.csv")
            before, after = values["2.1"][name], values["2.2"][name]
            rows.append([name, level, f"{before:.2f}", f"{after:.2f}", change(before, after, 2)])
        extra = sorted(set(values["2.2"]) - set(values["2.1"]))
        if extra:
            raise ReadError(f"class '{extra[0]}' is missing from {splits['2.1']}/classes.csv")
    return labelled(run, ["class", "level", "2.1 (mW)", "2.2 (mW)", "change (mW)"], rows)


def units_table(splits, level, run):
    name = f"units_{level}.csv"
    values = {release: column(splits[release], name, "total") for release in RELEASES}
    if list(values["2.1"]) != list(values["2.2"]):
        raise ReadError(f"the units of {splits['2.1']}/{name} and {splits['2.2']}/{name} differ")
    rows = [[unit, f"{before:.2f}", f"{values['2.2'][unit]:.2f}", change(before, values["2.2"][unit], 2)]
            for unit, before in values["2.1"].items()]
    return labelled(run, ["unit", "2.1 (mW)", "2.2 (mW)", "change (mW)"], rows)


def banks_tables(folder, run):
    lines = []
    for name in ("banks_by_width.csv", "banks_by_unit.csv"):
        header, rows, _ = read_csv(folder, name)
        if lines:
            lines.append("")
        lines += labelled(run, header, rows)
    return lines


def replace(text, name, lines, doc):
    begin = f".. power-table begin {name}"
    end = f".. power-table end {name}"
    pattern = re.compile(re.escape(begin) + r"\n(?:.*?\n)?" + re.escape(end), re.S)
    if not pattern.search(text):
        raise ReadError(f"no markers for {name} in {doc}")
    return pattern.sub(lambda match: "\n".join([begin, ""] + lines + ["", end]), text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--run", required=True, help="run and commit of the build")
    parser.add_argument("--report", action="append", required=True, help="'LEVEL, RELEASE=report.json'")
    parser.add_argument("--build", action="append", required=True, help="RELEASE=build folder of the release")
    parser.add_argument("--split", action="append", required=True, help="RELEASE=folder of the power split")
    parser.add_argument("--allow-fail-record", action="store_true",
                        help="accept a report whose only failed check is record")
    args = parser.parse_args()

    try:
        labels = pairs(args.report, "report")
        builds = pairs(args.build, "build")
        splits = pairs(args.split, "split")
        for release in RELEASES:
            if release not in builds:
                raise ReadError(f"no build folder for {release}")
            if release not in splits:
                raise ReadError(f"no power split for {release}")
            for level in LEVELS:
                if f"{level}, {release}" not in labels:
                    raise ReadError(f"no sign-off report for '{level}, {release}'")
        reports = {label: read_report(path, args.allow_fail_record) for label, path in labels.items()}
        counts = {(level, release): netlist_counts(builds[release], level) for level in LEVELS for release in RELEASES}

        text = Path(args.doc).read_text()
        text = replace(text, "compare", compare_table(reports, counts, args.run), args.doc)
        text = replace(text, "classes", classes_table(splits, args.run), args.doc)
        text = replace(text, "units", units_table(splits, "mxq_slice", args.run), args.doc)
        text = replace(text, "top-units", units_table(splits, "rona_mxq", args.run), args.doc)
        text = replace(text, "banks", banks_tables(splits["2.1"], args.run), args.doc)
    except (ReadError, OSError) as error:
        print(f"POWER TABLES FAIL: {error}")
        return 1
    Path(args.doc).write_text(text)
    print(f"power tables: comparison, classes, units and banks written to {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
