#!/usr/bin/env python3
# ============================================================================
# flat_report.py : verdict and tables of the flat timing sessions
# ============================================================================

# Seen to fail on a bad input: with one session's segments.csv cut to its
# header, the run prints "FLAT FAIL: func fast has no segments rows" and
# exits 1.

import csv
import sys
from pathlib import Path

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]

# Port groups that may go untimed. Functional mode holds the top's scan_in by
# case analysis. In shift mode every station captures on SI, so the slice
# outputs that reach only station D pins have no required time, and untimed
# groups are not judged there.
UNTIMED = {"func": {"scan_in"}, "shift": set()}


def number(text):
    return None if text == "none" else float(text)


def rows(path):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    with path.open() as stream:
        found = list(csv.DictReader(stream))
    if not found:
        raise ValueError(f"{path.parent.name.replace('_', ' ')} has no {path.stem} rows")
    return found


def show(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    if len(sys.argv) != 2:
        print("usage: flat_report.py CHECK_FOLDER")
        return 2
    folder = Path(sys.argv[1])
    failures = []
    summary, segments, budgets = [], [], []

    # Sessions
    try:
        for mode, corner in SESSIONS:
            session = folder / f"{mode}_{corner}"
            if not (session / "done").is_file():
                raise ValueError(f"{mode} {corner} session did not finish")
            summary += rows(session / "summary.csv")
            segments += rows(session / "segments.csv")
            budgets += rows(session / "budgets.csv")
        for row in summary + segments + budgets:
            for key, value in row.items():
                if key.endswith("_ns") and value != "none":
                    float(value)
    except ValueError as error:
        print(f"FLAT FAIL: {error}")
        return 1

    # Whole design
    lines = ["Flat timing of rona_mxq with eight mxq_slice instances", ""]
    lines.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
    for row in summary:
        values = [float(row[key]) for key in ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns")]
        lines.append(f"{row['mode']:6} {row['corner']:6} " + " ".join(f"{value:10.3f}" for value in values))
        if values[0] < 0 or values[2] < 0:
            failures.append(f"{row['mode']} {row['corner']} setup WNS {values[0]:.3f} ns, hold WNS {values[2]:.3f} ns")

    # Segments, worst over modes and corners
    worst = {}
    for row in segments:
        name = row["segment"]
        entry = worst.setdefault(name, {"setup": None, "setup_at": "", "hold": None, "hold_at": ""})
        for side in ("setup", "hold"):
            value = number(row[f"{side}_ns"])
            if value is None:
                if row["mode"] == "func":
                    failures.append(f"segment '{name}' has no {side} path in func {row['corner']}")
                continue
            if entry[side] is None or value < entry[side]:
                entry[side] = value
                entry[f"{side}_at"] = f"{row['mode']} {row['corner']}"
            if value < 0:
                failures.append(f"segment '{name}' {side} {value:.3f} ns in {row['mode']} {row['corner']}")

    lines += ["", "Worst flat slack of each bus segment, ns", ""]
    lines.append(f"{'segment':44} {'setup':>8} {'at':12} {'hold':>8} {'at':12}")
    with (folder / "flat_segments.csv").open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["segment", "setup_ns", "setup_mode_corner", "hold_ns", "hold_mode_corner"])
        for name, entry in worst.items():
            writer.writerow([name, show(entry["setup"]), entry["setup_at"], show(entry["hold"]), entry["hold_at"]])
            lines.append(f"{name:44} {show(entry['setup']):>8} {entry['setup_at']:12} "
                         f"{show(entry['hold']):>8} {entry['hold_at']:12}")
    with (folder / "flat_segments_by_corner.csv").open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(segments[0].keys()))
        writer.writeheader()
        writer.writerows(segments)

    # Port budgets, worst instance of each port group
    groups = {}
    for row in budgets:
        key = (row["mode"], row["corner"], row["port"], row["direction"])
        high, low = number(row["max_ns"]), number(row["min_ns"])
        high_budget, low_budget = float(row["max_budget_ns"]), float(row["min_budget_ns"])
        entry = groups.setdefault(key, {"max": None, "max_slice": "", "min": None, "min_slice": "",
                                        "max_budget": high_budget, "min_budget": low_budget})
        if high is None or low is None:
            if row["port"] not in UNTIMED[row["mode"]] and row["mode"] == "func":
                failures.append(f"u_slice{row['slice']}/{row['port']} not timed in {row['mode']} {row['corner']}")
            continue
        if entry["max"] is None or high > entry["max"]:
            entry["max"], entry["max_slice"] = high, row["slice"]
        if entry["min"] is None or low < entry["min"]:
            entry["min"], entry["min_slice"] = low, row["slice"]
        if high > high_budget:
            failures.append(f"u_slice{row['slice']}/{row['port']} {row['mode']} {row['corner']} "
                            f"{'arrival' if row['direction'] == 'input' else 'outside delay'} "
                            f"{high:.3f} ns over the {high_budget:.3f} ns budget")
        if low < low_budget:
            failures.append(f"u_slice{row['slice']}/{row['port']} {row['mode']} {row['corner']} "
                            f"{'arrival' if row['direction'] == 'input' else 'outside delay'} "
                            f"{low:.3f} ns under the {low_budget:.3f} ns budget")

    lines += ["", "Slice port budgets at the eight instances, ns from the slice's mean register clock", ""]
    lines.append(f"{'mode':6} {'corner':6} {'port':10} {'dir':6} {'max':>7} {'slice':>5} {'budget':>7} "
                 f"{'min':>7} {'slice':>5} {'budget':>7}")
    for (mode, corner, port, direction), entry in groups.items():
        lines.append(f"{mode:6} {corner:6} {port:10} {direction:6} {show(entry['max']):>7} {entry['max_slice']:>5} "
                     f"{entry['max_budget']:7.3f} {show(entry['min']):>7} {entry['min_slice']:>5} "
                     f"{entry['min_budget']:7.3f}")
    with (folder / "flat_budgets.csv").open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(budgets[0].keys()))
        writer.writeheader()
        writer.writerows(budgets)

    # Verdict
    setup = min(float(row["setup_wns_ns"]) for row in summary)
    hold = min(float(row["hold_wns_ns"]) for row in summary)
    verdict = "FAIL" if failures else "PASS"
    lines += ["", "Failures" if failures else "No failures", ""] + [f"  {text}" for text in failures]
    lines += ["", f"FLAT {verdict}: setup WNS {setup:.3f} ns, hold WNS {hold:.3f} ns, "
                  f"{len(worst)} segments, {len(failures)} failures"]
    (folder / "flat_timing.rpt").write_text("\n".join(lines) + "\n")
    for text in failures[:20]:
        print(f"  {text}")
    if len(failures) > 20:
        print(f"  ... {len(failures) - 20} more in {folder / 'flat_timing.rpt'}")
    print(lines[-1])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
