#!/usr/bin/env python3
# ============================================================================
# compare_views.py : port timing of two releases' slice views
# ============================================================================

# Every timing arc of every port is read from both Liberty views of a corner
# and evaluated at one input slew and one load. An arc that one view lacks or
# a table that can't be read fails the comparison, and so does a difference
# above --tolerance when one is given. Without it the table is the result,
# for the run record.
#
# Seen to fail on a bad input: the views of release 1.0 against those of the
# ECO with --tolerance 3 gave "COMPARE FAIL: slow col_valid rising_edge early
# cell_rise differs by 5.99 ps" and exit 1.

import argparse
import bisect
import re
import sys
from pathlib import Path

# Checks of the clock pin itself follow the slowest path inside the slice,
# not its ports, and are left out.
CLOCK_CHECKS = ("minimum_period", "min_pulse_width")

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")


def fail(text):
    print(f"COMPARE FAIL: {text}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


# Groups of a Liberty file as (kind, name, body, children), by brace depth
def parse_groups(text):
    root = ("root", "", [], [])
    stack = [root]
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*\(([^)]*)\)\s*;|(\w+)\s*:\s*([^;]*);')
    for match in token.finditer(text):
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), [], [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if len(stack) == 1:
                fail("unbalanced braces")
            stack.pop()
        elif match.group(3):
            stack[-1][2].append((match.group(3), match.group(4)))
        else:
            stack[-1][2].append((match.group(5), match.group(6).strip().strip('"')))
    if len(stack) != 1:
        fail("unbalanced braces")
    return root


def attribute(group, name):
    for key, value in group[2]:
        if key == name:
            return value
    return None


def interpolate(axis, values, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, share


def evaluate(table, templates, slew, load):
    if table[1] == "scalar":
        values = numbers(attribute(table, "values") or "")
        if len(values) != 1:
            fail(f"scalar table {table[0]} has {len(values)} values")
        return values[0]
    template = templates.get(table[1])
    if template is None:
        fail(f"table template {table[1]} not found")
    variables, axes = template
    own_1 = attribute(table, "index_1")
    own_2 = attribute(table, "index_2")
    axis_1 = numbers(own_1) if own_1 else axes[0]
    axis_2 = numbers(own_2) if own_2 else (axes[1] if len(axes) > 1 else [])
    values = numbers(attribute(table, "values") or "")
    point = {"input_net_transition": slew, "related_pin_transition": slew,
             "constrained_pin_transition": slew, "total_output_net_capacitance": load}
    try:
        x = point[variables[0]]
        y = point[variables[1]] if len(variables) > 1 else None
    except KeyError as error:
        fail(f"unknown table variable {error}")
    if y is None:
        if len(values) != len(axis_1):
            fail(f"table {table[0]} has {len(values)} values for {len(axis_1)} points")
        low, high, share = interpolate(axis_1, values, x)
        return values[low] + share * (values[high] - values[low])
    if len(values) != len(axis_1) * len(axis_2):
        fail(f"table {table[0]} has {len(values)} values for {len(axis_1)} x {len(axis_2)} points")
    row = len(axis_2)
    low_1, high_1, share_1 = interpolate(axis_1, values, x)
    low_2, high_2, share_2 = interpolate(axis_2, values, y)
    def value(i, j):
        return values[i * row + j]
    first = value(low_1, low_2) + share_2 * (value(low_1, high_2) - value(low_1, low_2))
    second = value(high_1, low_2) + share_2 * (value(high_1, high_2) - value(high_1, low_2))
    return first + share_1 * (second - first)


def read_view(path, slew, load):
    if not path.is_file():
        fail(f"no view at {path}")
    root = parse_groups(re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S))
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            variables = [attribute(group, f"variable_{n}") for n in (1, 2) if attribute(group, f"variable_{n}")]
            axes = [numbers(attribute(group, f"index_{n}")) for n in (1, 2) if attribute(group, f"index_{n}")]
            templates[group[1]] = (variables, axes)
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells")
    arcs = {}

    def pins_of(group, prefix=""):
        for child in group[3]:
            if child[0] == "pin":
                yield child
            elif child[0] == "bus":
                yield from pins_of(child)

    for pin in pins_of(cells[0]):
        for timing in (child for child in pin[3] if child[0] == "timing"):
            related = attribute(timing, "related_pin") or ""
            kind = attribute(timing, "timing_type") or "combinational"
            if kind in CLOCK_CHECKS:
                continue
            if attribute(timing, "sdf_cond"):
                kind += " early"
            for table in (child for child in timing[3] if child[0] in TABLES):
                key = (pin[1], related, kind, table[0])
                value = evaluate(table, templates, slew, load)
                arcs[key] = max(arcs.get(key, value), value)
    if not arcs:
        fail(f"{path} has no timing arcs")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", type=Path, required=True, help="folder of the earlier release's views")
    parser.add_argument("--after", type=Path, required=True, help="folder of the later release's views")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--slew", type=float, default=20.0, help="input slew, ps")
    parser.add_argument("--load", type=float, default=11.0, help="output load, fF")
    parser.add_argument("--tolerance", type=float, help="largest difference allowed, ps")
    parser.add_argument("--rst", type=Path)
    args = parser.parse_args()

    rows = []
    failures = []
    for corner in args.corner:
        before = read_view(args.before / f"mxq_slice_{corner}.lib", args.slew, args.load)
        after = read_view(args.after / f"mxq_slice_{corner}.lib", args.slew, args.load)
        if set(before) != set(after):
            missing = sorted(set(before) ^ set(after))
            fail(f"{corner}: {len(missing)} arcs are in one view only, such as {missing[0]}")
        worst = max(before, key=lambda key: abs(after[key] - before[key]))
        largest = abs(after[worst] - before[worst])
        kinds = {}
        for key in before:
            kind = "output" if key[3] in ("cell_rise", "cell_fall", "rise_transition", "fall_transition") else "input"
            change = after[key] - before[key]
            low, high = kinds.get(kind, (change, change))
            kinds[kind] = (min(low, change), max(high, change))
        rows.append((corner, len(before), kinds, largest, worst))
        for key in before:
            if args.tolerance is not None and abs(after[key] - before[key]) > args.tolerance:
                failures.append(f"{corner} {key[0]} {key[2]} {key[3]} differs by "
                                f"{abs(after[key] - before[key]):.2f} ps")

    lines = ["=======  =====  ====================  ====================  =======  ==================================",
             "corner   arcs   inputs (ps)           outputs (ps)          largest  at",
             "=======  =====  ====================  ====================  =======  =================================="]
    for corner, count, kinds, largest, worst in rows:
        def span(kind):
            if kind not in kinds:
                return "none"
            low, high = kinds[kind]
            return f"{low:+.2f} to {high:+.2f}"
        lines.append(f"{corner:<7}  {count:>5}  {span('input'):<20}  {span('output'):<20}  {largest:>7.2f}  "
                     f"{worst[0]} {worst[2]} {worst[3]}")
    lines.append(lines[0])
    print("\n".join(lines))
    if args.rst:
        args.rst.write_text("\n".join(lines) + "\n")
    if failures:
        for failure in failures[:10]:
            print(f"COMPARE FAIL: {failure}")
        sys.exit(1)
    bound = f" within {args.tolerance} ps" if args.tolerance is not None else ", largest difference " \
        f"{max(row[3] for row in rows):.2f} ps"
    print(f"COMPARE PASS: {sum(row[1] for row in rows)} arcs in {len(rows)} corners{bound}")


if __name__ == "__main__":
    main()
