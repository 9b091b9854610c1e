#!/usr/bin/env python3
# ============================================================================
# station_stages.py : the stations' clock leaves by stage and corner
# ============================================================================

# Reads the station reports of the top's stages (flow/rona_mxq/station_report.tcl,
# STAGE_CORNER.csv and STAGE_CORNER_leaves.csv in --dir) and the flat timing's
# station pairs (func_CORNER/station_pairs.csv in --flat), and writes one row
# for every leaf of the stations' registers and every corner: the leaf's
# latency minus its target at each stage, the flat latency, the flat check's
# pairs on the leaf (station minus slice register, lowest and highest), and
# what moved the leaf where it moved by more than --move-ps between two
# stages. A leaf is the net that clocks its registers in the first stage
# given; later stages group the same registers.
#
# Seen to fail on a bad input: with --stage naming a stage that has no
# report the run prints "STATIONS FAIL: no station report ..." and exits 1.

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path


def read_csv(path):
    if not path.is_file():
        raise ValueError(f"no station report {path}")
    with path.open() as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise ValueError(f"{path} is empty")
    return rows


def parse_path(text):
    """Clock path cells: list of (name, master, x, y, wire)."""
    cells = []
    for item in text.split(" > "):
        name, rest = item.split(":", 1)
        master, place = rest.split("@")
        x, y, wire = (float(value) for value in place.split(":"))
        cells.append((name, master, x, y, wire))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True, help="folder of the station reports")
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat sessions")
    parser.add_argument("--stage", action="append", required=True,
                        help="stage label, in flow order (its reports are STAGE_CORNER.csv)")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--move-ps", type=float, default=5.0)
    parser.add_argument("--out", type=Path, required=True, help="CSV file of the table")
    parser.add_argument("--summary", type=Path, required=True, help="text summary")
    arguments = parser.parse_args()

    try:
        registers = {}   # (stage, corner) -> register -> row
        leaves = {}      # (stage, corner) -> leaf -> row
        for stage in arguments.stage:
            for corner in arguments.corner:
                rows = read_csv(arguments.dir / f"{stage}_{corner}.csv")
                registers[stage, corner] = {row["register"]: row for row in rows}
                rows = read_csv(arguments.dir / f"{stage}_{corner}_leaves.csv")
                leaves[stage, corner] = {row["leaf"]: row for row in rows}
        pairs = {}
        for corner in arguments.corner:
            session = arguments.flat / f"func_{corner}"
            if not (session / "done").is_file():
                raise ValueError(f"no flat session func_{corner} in {arguments.flat}")
            pairs[corner] = read_csv(session / "station_pairs.csv")
    except ValueError as error:
        print(f"STATIONS FAIL: {error}")
        return 1

    first = arguments.stage[0]
    corner0 = arguments.corner[0]
    groups = defaultdict(list)
    for name, row in registers[first, corner0].items():
        groups[row["leaf"]].append(name)

    # Flat register names: the netlist writes the registers' names as the
    # database holds them, and pairs name the clock pin.
    def register_of(pin):
        return pin.rsplit("/", 1)[0]

    flat_station = {}
    flat_pairs = defaultdict(list)
    for corner in arguments.corner:
        for row in pairs[corner]:
            register = register_of(row["station_clock_pin"])
            station = float(row["station_ns"]) * 1000.0
            slice_latency = float(row["slice_ns"]) * 1000.0
            flat_station[corner, register] = station
            flat_pairs[corner, register].append(station - slice_latency)

    fields = ["leaf", "corner", "side_row", "registers", "first_cell"]
    for stage in arguments.stage:
        fields.append(f"{stage}_ps")
    fields += ["flat_ps", "flat_pairs", "flat_low_ps", "flat_high_ps", "moves"]

    table = []
    summary = []
    worst_flat = {corner: (0.0, "") for corner in arguments.corner}
    move_counts = defaultdict(int)
    cause_counts = defaultdict(int)
    for leaf in sorted(groups, key=lambda name: (registers[first, corner0][groups[name][0]]["side"],
                                                 registers[first, corner0][groups[name][0]]["row"], name)):
        members = sorted(groups[leaf])
        head = registers[first, corner0][members[0]]
        side_row = f"{head['side']}{head['row']}"
        path0 = parse_path(leaves[first, corner0][leaf]["clock_path"])
        first_cell = next((master for name, master, *_ in path0 if name.startswith("station_clock_delay")), "none")
        for corner in arguments.corner:
            row = {"leaf": leaf, "corner": corner, "side_row": side_row, "registers": len(members),
                   "first_cell": first_cell}
            deviations = []
            latencies = []
            targets = []
            for stage in arguments.stage:
                values = [registers[stage, corner][name] for name in members if name in registers[stage, corner]]
                if len(values) != len(members):
                    print(f"STATIONS FAIL: {len(members) - len(values)} registers of {leaf} missing at {stage} {corner}")
                    return 1
                latency = sum(float(value["latency_ps"]) for value in values) / len(values)
                target = sum(float(value["target_ps"]) for value in values) / len(values)
                latencies.append(latency)
                targets.append(target)
                deviations.append(latency - target)
                row[f"{stage}_ps"] = f"{latency - target:+.1f}"

            flat = [flat_station[corner, name] for name in members if (corner, name) in flat_station]
            differences = [value for name in members for value in flat_pairs.get((corner, name), [])]
            row["flat_ps"] = f"{sum(flat) / len(flat) - targets[-1]:+.1f}" if flat else "none"
            row["flat_pairs"] = len(differences)
            row["flat_low_ps"] = f"{min(differences):+.1f}" if differences else "none"
            row["flat_high_ps"] = f"{max(differences):+.1f}" if differences else "none"
            if differences:
                spread = max(abs(min(differences)), abs(max(differences)))
                if spread > worst_flat[corner][0]:
                    worst_flat[corner] = (spread, leaf)

            # What moved the leaf between stages
            moves = []
            for index in range(1, len(arguments.stage)):
                before, after = arguments.stage[index - 1], arguments.stage[index]
                step = deviations[index] - deviations[index - 1]
                if abs(step) <= arguments.move_ps:
                    continue
                path_before = parse_path(leaves[before, corner][registers[before, corner][members[0]]["leaf"]]["clock_path"])
                path_after = parse_path(leaves[after, corner][registers[after, corner][members[0]]["leaf"]]["clock_path"])
                names_before = {cell[0] for cell in path_before}
                added = [cell for cell in path_after if cell[0] not in names_before]
                resized = [f"{a[0]} {b[1]}->{a[1]}" for a in path_after for b in path_before
                           if a[0] == b[0] and a[1] != b[1]]
                moved = [f"{a[0]} {abs(a[2] - b[2]) + abs(a[3] - b[3]):.1f} um" for a in path_after for b in path_before
                         if a[0] == b[0] and abs(a[2] - b[2]) + abs(a[3] - b[3]) > 1.0]
                target_step = targets[index] - targets[index - 1]
                latency_step = latencies[index] - latencies[index - 1]
                causes = [f"station {latency_step:+.1f}, slices' registers {target_step:+.1f}"]
                if added:
                    causes.append("cells added on the clock path: " + " ".join(f"{cell[0]}:{cell[1]}" for cell in added))
                if resized:
                    causes.append("resized: " + " ".join(resized))
                if moved:
                    causes.append("moved: " + " ".join(moved))
                if len(causes) == 1:
                    causes.append("parasitics")
                moves.append(f"{before}->{after} {step:+.1f} ({'; '.join(causes)})")
                move_counts[before, after] += 1
                kind = "parasitics" if causes[-1] == "parasitics" else "cells"
                if abs(target_step) > abs(latency_step):
                    kind += ", mostly the slices' registers"
                else:
                    kind += ", mostly the station"
                cause_counts[before, after, kind] += 1
            row["moves"] = " | ".join(moves)
            table.append(row)

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with arguments.out.open("w", newline="") as stream:
        stream.write("# written by scripts/station_stages.py from the station reports of the top's stages "
                     "and the flat timing's station pairs\n")
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        writer.writerows(table)

    # Summary: by stage and corner, the leaves' deviation range and mean
    lines = [f"stations' clock leaves: {len(groups)} leaves, deviation from target in ps (latency minus target)"]
    lines.append(f"{'stage':10} {'corner':8} {'min':>7} {'mean':>7} {'max':>7} {'>5 ps':>6} {'>10 ps':>6}")
    for stage in arguments.stage + ["flat"]:
        for corner in arguments.corner:
            values = [float(row[f"{stage}_ps"]) for row in table if row["corner"] == corner and row[f"{stage}_ps"] != "none"]
            if not values:
                continue
            lines.append(f"{stage:10} {corner:8} {min(values):+7.1f} {sum(values) / len(values):+7.1f} {max(values):+7.1f} "
                         f"{sum(abs(value) > 5 for value in values):6d} {sum(abs(value) > 10 for value in values):6d}")
    lines.append("")
    lines.append("leaves moved by more than %.1f ps between stages (all corners)" % arguments.move_ps)
    for (before, after), count in sorted(move_counts.items(), key=lambda item: arguments.stage.index(item[0][0])):
        lines.append(f"  {before} -> {after}: {count}")
        for (cause_before, cause_after, kind), cause_count in sorted(cause_counts.items()):
            if (cause_before, cause_after) == (before, after):
                lines.append(f"    {kind}: {cause_count}")
    lines.append("")
    for corner in arguments.corner:
        spread, leaf = worst_flat[corner]
        lines.append(f"flat pairs at {corner}: worst station minus slice {spread:.1f} ps on {leaf}")
    arguments.summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
