#!/usr/bin/env python3
# ============================================================================
# spare_tables.py : tables of the spare cells' document
# ============================================================================

# Writes the tables between the "spare-table begin NAME" and "spare-table
# end NAME" markers of the spare cells' document: the spares of each level
# by kind and cluster size, from the spare check's reports, and release
# 2.1's figures beside 2.0's, from the sign-off reports, both releases'
# final netlists and their stage logs.
#
# Seen to fail on a bad input: a spare report without its verdict line stops
# with "SPARE TABLES FAIL: no verdict in REPORT" and exit 1, and the document
# is left as it was.

import argparse
import json
import re
import sys
from pathlib import Path

from slvt_share import count as flavour_count

LEVELS = ["mxq_slice", "rona_mxq"]
CORNERS = [("SS", "slow"), ("TT", "typical"), ("FF", "fast")]


class ReadError(Exception):
    pass


def pairs(items, what):
    result = {}
    for item in items:
        key, _, value = item.partition("=")
        if not value:
            raise ReadError(f"{what} '{item}' is not NAME=PATH")
        result[key] = value
    return result


def read_spares(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"can't read {path}: {error}")
    verdict = re.search(r"^SPARES PASS (\S+): (\d+) clusters, (\d+) spares, largest distance ([\d.]+) um "
                        r"\(limit ([\d.]+)\)", text, re.M)
    if not verdict:
        raise ReadError(f"no verdict in {path}")
    by_cluster = re.search(r"^cluster .*? cells\s+x_um\s+y_um\n(.*?)\n\n", text, re.M | re.S)
    if not by_cluster:
        raise ReadError(f"no table by cluster in {path}")
    sizes = {}
    for line in by_cluster.group(1).splitlines():
        fields = line.split()
        if len(fields) < 4 or not fields[0].startswith("spare_c"):
            raise ReadError(f"unread line '{line}' in {path}")
        cells = int(fields[-3])
        sizes[cells] = sizes.get(cells, 0) + 1
    return {"clusters": int(verdict.group(2)), "spares": int(verdict.group(3)),
            "distance": float(verdict.group(4)), "limit": float(verdict.group(5)), "sizes": sizes}


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ReadError(f"can't read {path}: {error}")
    if str(report.get("verdict", "")).lower() != "pass":
        raise ReadError(f"{path} is no passing sign-off (verdict {report.get('verdict')})")
    return report["figures"]


def figure(figures, name, path):
    if name not in figures:
        raise ReadError(f"no {name} in {path}")
    return figures[name]


def flavours(build, level):
    path = Path(build) / level / "finish" / f"{level}.v"
    if not path.is_file():
        raise ReadError(f"no netlist at {path}")
    counts = flavour_count(path)
    if sum(counts.values()) == 0:
        raise ReadError(f"no cells in {path}")
    return counts


def log_figure(build, level, stage, pattern):
    path = Path(build) / level / stage / f"{level}.log"
    try:
        found = re.findall(pattern, path.read_text(), re.M)
    except OSError as error:
        raise ReadError(f"can't read {path}: {error}")
    if not found:
        raise ReadError(f"no '{pattern}' in {path}")
    return float(found[-1])


def table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def counts_table(spares, builds, run):
    rows = []
    for level in LEVELS:
        data = spares[level]
        placed = sum(flavours(builds["2.1"], level).values())
        cells = data["spares"] + data["clusters"]
        sizes = ", ".join(f"{count} of {size}" for size, count in sorted(data["sizes"].items(), reverse=True))
        rows.append([level, data["clusters"], sizes, data["spares"], data["clusters"], cells,
                     f"{100.0 * cells / placed:.1f}%", f"{data['distance']:.1f} of {data['limit']:.0f} um"])
    header = ["level", "clusters", "cells a cluster", "spares", "ties", "cells", "of the level's cells",
              "largest distance"]
    return [f"*{run}*", ""] + table(header, rows)


def compare_table(spares, reports, builds, run):
    rows = []

    def add(name, key, scale, unit, digits=1):
        for level in LEVELS:
            values = []
            for release in ("2.0", "2.1"):
                label = f"{level}, {release}"
                value = figure(reports[label], key, label) * scale
                values.append(f"{value:+.{digits}f}" if unit == "ps" else f"{value:.{digits}f}")
            rows.append([name, level, *values])

    for corner, title in CORNERS:
        add(f"setup slack, {title}, ps", f"setup_slack_func_{corner}_ns", 1000.0, "ps")
    for corner, title in CORNERS:
        add(f"hold slack, {title}, ps", f"hold_slack_func_{corner}_ns", 1000.0, "ps")
    floorplan_pattern = r'^utilization ([0-9.]+) %'
    placed_pattern = r'DPL-0009\] Utilization: ([0-9.]+)%'
    rows.append(["utilization at the floorplan, %", "mxq_slice",
                 *("%.1f" % log_figure(builds[release], 'mxq_slice', 'floorplan', floorplan_pattern)
                   for release in ("2.0", "2.1"))])
    for level in LEVELS:
        rows.append(["utilization placed, %", level,
                     *("%.1f" % log_figure(builds[release], level, 'place', placed_pattern)
                       for release in ("2.0", "2.1"))])
    add("utilization routed, %", "utilisation_pct", 1.0, "%")
    add("power at TT, workload, mW", "power_mw", 1.0, "mW")
    add("leakage at TT, mW", "leakage_power_mw", 1.0, "mW", 3)
    add("static IR drop, %", "ir_drop_pct", 1.0, "%", 2)
    counts = {(level, release): flavours(builds[release], level) for level in LEVELS for release in ("2.0", "2.1")}
    for level in LEVELS:
        rows.append(["SLVT share, %", level, *(f"{100.0 * counts[level, release]['SL'] / sum(counts[level, release].values()):.1f}"
                                               for release in ("2.0", "2.1"))])
    for level in LEVELS:
        before = sum(counts[level, "2.0"].values())
        after = sum(counts[level, "2.1"].values())
        spare_cells = spares[level]["spares"] + spares[level]["clusters"]
        rows.append(["cells, final netlist", level, f"{before:,}", f"{after:,}"])
        rows.append(["cells without spares", level, f"{before:,}", f"{after - spare_cells:,}"])
    return [f"*{run}*", ""] + table(["figure", "level", "2.0", "2.1"], rows)


def replace(text, name, lines, doc):
    begin = f".. spare-table begin {name}"
    end = f".. spare-table end {name}"
    pattern = re.compile(re.escape(begin) + r"\n.*?\n" + re.escape(end), re.S)
    if not pattern.search(text):
        raise ReadError(f"no markers for {name} in {doc}")
    return pattern.sub(lambda match: "\n".join([begin, ""] + lines + ["", end]), text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--run", required=True, help="run and commit of the build")
    parser.add_argument("--report", action="append", required=True, help="'LEVEL, RELEASE=report.json'")
    parser.add_argument("--spares", action="append", required=True, help="LEVEL=spare check report")
    parser.add_argument("--build", action="append", required=True, help="RELEASE=build folder of the release")
    args = parser.parse_args()

    try:
        reports = {label: read_report(path) for label, path in pairs(args.report, "report").items()}
        spares = {level: read_spares(path) for level, path in pairs(args.spares, "spares").items()}
        builds = pairs(args.build, "build")
        for release in ("2.0", "2.1"):
            if release not in builds:
                raise ReadError(f"no build folder for {release}")
        for level in LEVELS:
            if level not in spares:
                raise ReadError(f"no spare report for {level}")
            for release in ("2.0", "2.1"):
                if f"{level}, {release}" not in reports:
                    raise ReadError(f"no sign-off report for '{level}, {release}'")
        text = Path(args.doc).read_text()
        text = replace(text, "counts", counts_table(spares, builds, args.run), args.doc)
        text = replace(text, "compare", compare_table(spares, reports, builds, args.run), args.doc)
    except ReadError as error:
        print(f"SPARE TABLES FAIL: {error}")
        return 1
    Path(args.doc).write_text(text)
    print(f"spare tables: counts and comparison written to {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
