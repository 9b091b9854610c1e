#!/usr/bin/env python3
# ============================================================================
# grade_tables.py : tables of the 1,200 MHz grade's document
# ============================================================================

# Writes the tables between the "grade-table begin NAME" and "grade-table
# end NAME" markers of the grade's document from the sign-off reports of
# both grades, the slice's clock reports, the top's clock reports, the flat
# clock pairs and the path family reports.
#
# Seen to fail on a bad input: a sign-off report without a power figure
# stops with "GRADE TABLES FAIL: no power_mw in REPORT" and exit 1, and the
# document is left as it was.

import argparse
import csv
import json
import re
import sys
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]


class ReadError(Exception):
    pass


def figures(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ReadError(f"cannot read {path}: {error}")
    values = report.get("figures")
    if not isinstance(values, dict):
        raise ReadError(f"no figures in {path}")
    return report.get("verdict", ""), values


def figure(values, name, path):
    if name not in values:
        raise ReadError(f"no {name} in {path}")
    return float(values[name])


def grid(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def power_table(reports):
    rows = []
    for label, path in reports:
        _, values = figures(path)
        total = figure(values, "power_mw", path)
        leakage = figure(values, "leakage_power_mw", path)
        clock = figure(values, "clock_power_mw", path)
        period = figure(values, "period_ns", path)
        rows.append([label, f"{period * 1000:.0f}", f"{total:.1f}", f"{clock:.1f}", f"{leakage:.2f}",
                     f"{100 * leakage / total:.1f}"])
    return grid(["level and release", "period, ps", "power, mW", "clock, mW", "leakage, mW", "leakage, %"],
                rows)


def signoff_table(reports):
    names = [("setup_slack_ns", "setup slack, ps", 1000, "+.1f"), ("hold_slack_ns", "hold slack, ps", 1000, "+.1f"),
             ("hold_slack_func_SS_ns", "hold slack at SS, ps", 1000, "+.1f"),
             ("hold_slack_func_FF_ns", "hold slack at FF, ps", 1000, "+.1f"),
             ("synth_cells", "cells (synthesis)", 1, ",.0f"), ("placed_cells", "cells (placed)", 1, ",.0f"),
             ("utilisation_pct", "utilization, %", 1, ".1f"), ("ir_drop_pct", "static IR drop, %", 1, ".2f"),
             ("clock_latency_ns", "clock latency at SS, ps", 1000, ".1f"),
             ("router_violations", "router violations", 1, ".0f"), ("drc_violations", "DRC violations", 1, ".0f")]
    header = ["figure"] + [label for label, _ in reports]
    loaded = [(path, figures(path)) for _, path in reports]
    rows = [["verdict"] + [verdict.replace("SIGNOFF ", "") or "none" for _, (verdict, _) in loaded]]
    for name, title, scale, spec in names:
        rows.append([title] + [format(figure(values, name, path) * scale, spec) for path, (_, values) in loaded])
    return grid(header, rows)


def insertion_table(clock_dir):
    rows = []
    for corner in CORNERS:
        path = Path(clock_dir) / f"mxq_slice_clock_{corner}.rpt"
        try:
            text = path.read_text()
        except OSError:
            raise ReadError(f"no slice clock report {path}")
        found = {}
        for name in ("port registers", "whole tree"):
            match = re.search(rf"^{name}\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", text, re.M)
            if not match:
                raise ReadError(f"no {name} row in {path}")
            found[name] = [float(value) for value in match.groups()[1:]]
        port, tree = found["port registers"], found["whole tree"]
        rows.append([corner, f"{port[0]:.1f}", f"{port[1]:.1f}", f"{port[2]:.1f}", f"{tree[0]:.1f}",
                     f"{tree[1]:.1f}", f"{tree[2]:.1f}", f"{(tree[0] + tree[1]) / 2:.1f}"])
    return grid(["corner", "port registers, earliest", "latest", "mean", "whole tree, earliest", "latest",
                 "mean", "middle of earliest and latest"], rows)


def clock_table(top_dir, flat_dir):
    rows = []
    for corner in CORNERS:
        path = Path(top_dir) / f"clock_{corner}.rpt"
        try:
            text = path.read_text()
        except OSError:
            raise ReadError(f"no top clock report {path}")
        match = re.search(r"^largest station to slice difference\s+(-?[\d.]+)\s*$", text, re.M)
        if not match:
            raise ReadError(f"no station to slice difference in {path}")
        pairs = Path(flat_dir) / f"func_{corner}" / "pairs.csv"
        try:
            with pairs.open() as stream:
                flat = list(csv.DictReader(stream))
        except OSError:
            raise ReadError(f"no flat clock pairs {pairs}")
        if len(flat) != 16:
            raise ReadError(f"{len(flat)} rows in {pairs}, not 16")
        # The pair furthest apart keeps its sign, as the top's report does.
        worst = max((float(row[name]) for row in flat
                     for name in ("station_minus_slice_min_ns", "station_minus_slice_max_ns")), key=abs)
        rows.append([corner, f"{float(match.group(1)):+.1f}", f"{1000 * worst:+.1f}", "30.0"])
    return grid(["corner", "top's clock report, station minus port registers' mean, ps",
                 "flat timing, station minus slice register, ps", "limit either way, ps"], rows)


def families_table(reports):
    columns = []
    titles = None
    for label, path in reports:
        try:
            text = Path(path).read_text()
        except OSError:
            raise ReadError(f"no path family report {path}")
        table = text.split("\n====")[0]
        found = []
        for line in table.splitlines():
            match = re.match(r"^(.+?)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\S+ -> \S+$", line)
            if match:
                found.append((match.group(1).strip(), float(match.group(2))))
        if not found:
            raise ReadError(f"no families in {path}")
        if titles is None:
            titles = [title for title, _ in found]
        elif titles != [title for title, _ in found]:
            raise ReadError(f"the families of {path} differ from the first report's")
        columns.append((label, dict(found)))
    rows = [[title] + [f"{values[title]:+.1f}" for _, values in columns] for title in titles]
    return grid(["path family, slack at slow, ps"] + [label for label, _ in columns], rows)


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def replace(doc, blocks, run):
    text = Path(doc).read_text()
    for name, lines in blocks.items():
        pattern = re.compile(rf"(^\.\. grade-table begin {re.escape(name)}\n).*?(^\.\. grade-table end {re.escape(name)}\n)",
                             re.M | re.S)
        if not pattern.search(text):
            raise ReadError(f"no '{name}' markers in {doc}")
        body = ["", f"*{run}*", ""] + lines + [""]
        text = pattern.sub(lambda match: match.group(1) + "\n".join(body) + "\n" + match.group(2), text)
    Path(doc).write_text(text)


def pairs(values):
    result = []
    for value in values:
        if "=" not in value:
            raise ReadError(f"'{value}' is not LABEL=PATH")
        label, path = value.split("=", 1)
        result.append((label, path))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--run", required=True, help="run and commit that the tables come from")
    parser.add_argument("--report", action="append", required=True, help="LABEL=sign-off report.json")
    parser.add_argument("--slice-clock", required=True, help="folder of the grade slice's clock reports")
    parser.add_argument("--top-clock", required=True, help="folder of the grade top's clock reports")
    parser.add_argument("--flat", required=True, help="folder of the grade's flat timing sessions")
    parser.add_argument("--families", action="append", required=True, help="LABEL=path family report")
    arguments = parser.parse_args()
    try:
        reports = pairs(arguments.report)
        blocks = {"power": power_table(reports), "signoff": signoff_table(reports),
                  "insertion": insertion_table(arguments.slice_clock),
                  "clock": clock_table(arguments.top_clock, arguments.flat),
                  "families": families_table(pairs(arguments.families))}
        replace(arguments.doc, blocks, arguments.run)
    except ReadError as error:
        print(f"GRADE TABLES FAIL: {error}")
        return 1
    print(f"GRADE TABLES DONE: {len(blocks)} tables written to {arguments.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
