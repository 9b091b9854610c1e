#!/usr/bin/env python3
# ============================================================================
# port_timing.py : block views against flat timing, by port group
# ============================================================================

# Seen to fail on a bad input: with the slow view's session given as the
# fast one, the run prints "PORT FAIL: func fast in_type setup differs by
# -125.27 ps at in_type (view -296.83, flat -171.56)" among others and
# exits 1.

import argparse
import csv
import re
import sys
import textwrap
from pathlib import Path

# Figures of each direction: (name, column, worst of the bits)
FIGURES = {
    "input": [("setup", "late_ps", max), ("hold", "early_ps", max)],
    "output": [("clock to output max", "late_ps", max), ("clock to output min", "early_ps", min)],
}


class ReadError(Exception):
    pass


def number(text):
    return None if text == "none" else float(text)


def session(folder, source, mode, corner):
    path = folder / f"{source}_{mode}_{corner}.csv"
    if not path.is_file():
        raise ReadError(f"{path} is missing")
    with path.open() as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise ReadError(f"{path} has no ports")
    ports = {}
    for row in rows:
        if (row["mode"], row["corner"], row["source"]) != (mode, corner, source):
            raise ReadError(f"{path} holds a row of {row['source']} {row['mode']} {row['corner']}")
        ports[row["port"]] = row
    return ports


def reference(folder, source, mode, corner):
    path = folder / f"{source}_{mode}_{corner}_reference.csv"
    if not path.is_file():
        raise ReadError(f"{path} is missing")
    with path.open() as stream:
        rows = list(csv.DictReader(stream))
    if len(rows) != 1:
        raise ReadError(f"{path} holds {len(rows)} rows, not one")
    float(rows[0]["early_ps"])
    float(rows[0]["late_ps"])
    return rows[0]


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(view, flat, mode, corner, tolerance, failures):
    if set(view) != set(flat):
        missing = sorted(set(view) ^ set(flat))
        raise ReadError(f"{mode} {corner}: view and flat name different ports, such as {missing[0]}")
    groups = {}
    for port in view:
        groups.setdefault(group_of(port), []).append(port)

    rows = []
    for group, ports in groups.items():
        direction = view[ports[0]]["direction"]
        for figure, column, worst in FIGURES[direction]:
            view_values, flat_values, differences = [], [], []
            for port in ports:
                view_value, flat_value = number(view[port][column]), number(flat[port][column])
                if (view_value is None) != (flat_value is None):
                    failures.append(f"{mode} {corner} {port} {figure} is timed in "
                                    f"{'the flat design' if view_value is None else 'the view'} only")
                    continue
                if view_value is None:
                    continue
                view_values.append(view_value)
                flat_values.append(flat_value)
                differences.append((view_value - flat_value, port, view_value, flat_value))
            if not differences:
                rows.append([mode, corner, group, direction, len(ports), figure, "none", "none", "none", "none", ""])
                continue
            largest = max(differences, key=lambda entry: abs(entry[0]))
            if abs(largest[0]) > tolerance:
                failures.append(f"{mode} {corner} {group} {figure} differs by {largest[0]:.2f} ps at {largest[1]} "
                                f"(view {largest[2]:.2f}, flat {largest[3]:.2f})")
            view_worst, flat_worst = worst(view_values), worst(flat_values)
            rows.append([mode, corner, group, direction, len(ports), figure, f"{view_worst:.2f}",
                         f"{flat_worst:.2f}", f"{view_worst - flat_worst:.2f}", f"{largest[0]:.2f}", largest[1]])
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def document(rows, references, modes, corners, tolerance, label):
    title = "rona_mxq port timing, views against flat timing"
    paragraphs = [
        f"The figures below come from {label}. Each timing view of rona_mxq was read in a wrapper that "
        "instantiates the block as one cell, with the block's own SDC, and set against the flat timing of the "
        "routed top with its eight slices and their extracted parasitics. Times are in ps from the clock edge "
        "at the clk port, ahead of its driving cell. An input's figure includes the driving cell's delay into "
        "the port.",
        "Setup and hold are those of the worst bit of the group, and the clock to output is its latest (max) "
        "or earliest (min) bit. The last column gives the largest difference of any one bit between view and "
        f"flat timing, which must stay within {tolerance:g} ps."]
    lines = [".. Generated by scripts/port_timing.py, and written anew by every make handoff.", "",
             "=" * len(title), title, "=" * len(title), ""]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 78) + [""]

    for section, mode in enumerate(modes, 1):
        heading = f"{section} {mode.capitalize()} mode"
        lines += [heading, "=" * len(heading), ""]
        lines += textwrap.wrap(f"The table below gives {mode} mode at the {', '.join(corners)} corners, "
                               "each as view / flat.", 78) + [""]
        header = ["port", "bits", "figure"] + [f"{corner} view / flat" for corner in corners] + ["largest bit difference"]
        keys = []
        for row in rows:
            if row[0] == mode and (row[2], row[5]) not in keys:
                keys.append((row[2], row[5]))
        body = []
        for group, figure in keys:
            entries = {row[1]: row for row in rows if row[0] == mode and row[2] == group and row[5] == figure}
            cells = []
            differences = []
            for corner in corners:
                row = entries[corner]
                cells.append("untimed" if row[6] == "none" else f"{row[6]} / {row[7]}")
                if row[9] != "none":
                    differences.append(float(row[9]))
            largest = max(differences, key=abs) if differences else None
            body.append([group, entries[corners[0]][4], figure] + cells
                        + ["" if largest is None else f"{largest:.2f}"])
        lines += table(header, body) + [""]

    heading = f"{len(modes) + 1} Budget reference"
    lines += [heading, "=" * len(heading), ""]
    paragraphs = [
        "The SDC counts the port budgets from the clock arrival at one register, the one nearest the mean "
        "arrival of the block's registers. In flat timing that register sits at the end of the block's tree. "
        "In the wrapper the only register is the view's own clk pin, which is reached without insertion delay. "
        "Read with the view, the same SDC therefore puts every budget earlier by the difference of the two "
        "arrivals. Slack against the budgets is then optimistic for setup and pessimistic for hold at the "
        "inputs, and the reverse at the outputs. The figures above do not depend on it.",
        "To time the view against the block's budgets with this SDC, every input and output delay must be "
        "moved later by that difference. The table below gives both references' arrivals, the early one for "
        "hold and the late one for setup."]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 78) + [""]
    body = []
    for mode in modes:
        for corner in corners:
            flat, view = references[("flat", mode, corner)], references[("view", mode, corner)]
            body.append([mode, corner, flat["pin"], flat["early_ps"], flat["late_ps"], view["pin"],
                         view["early_ps"], view["late_ps"]])
    lines += table(["mode", "corner", "flat reference", "early ps", "late ps", "view reference", "early ps",
                    "late ps"], body) + [""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.sessions)
    failures = []
    rows = []
    references = {}
    try:
        for mode in arguments.mode:
            for corner in arguments.corner:
                view = session(folder, "view", mode, corner)
                flat = session(folder, "flat", mode, corner)
                rows += compare(view, flat, mode, corner, arguments.tolerance, failures)
                for source in ("view", "flat"):
                    references[(source, mode, corner)] = reference(folder, source, mode, corner)
    except (ReadError, KeyError, ValueError) as error:
        print(f"PORT FAIL: {error}")
        return 1

    with open(arguments.csv, "w", newline="") as stream:
        stream.write("# Generated by scripts/port_timing.py from the port timing sessions\n")
        writer = csv.writer(stream)
        writer.writerow(["mode", "corner", "port", "direction", "bits", "figure", "view_ps", "flat_ps",
                         "difference_ps", "largest_bit_difference_ps", "largest_bit"])
        writer.writerows(rows)
    Path(arguments.rst).write_text(document(rows, references, arguments.mode, arguments.corner, arguments.tolerance,
                                            arguments.label) + "\n")

    for text in failures[:20]:
        print(f"PORT FAIL: {text}")
    if len(failures) > 20:
        print(f"PORT FAIL: ... {len(failures) - 20} more")
    timed = [abs(float(row[9])) for row in rows if row[9] != "none"]
    verdict = "FAIL" if failures else "PASS"
    print(f"PORT {verdict}: {len(rows)} figures, largest bit difference {max(timed, default=0.0):.2f} ps "
          f"(at most {arguments.tolerance:g} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
