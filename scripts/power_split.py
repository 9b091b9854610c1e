#!/usr/bin/env python3
# ============================================================================
# power_split.py : sign-off power by class and by unit
# ============================================================================

"""Split a signed-off release's power by class and by unit.

Reads the sign-off run folders of the slice and, optionally, the top (report,
power table, activity, parasitics and the power script's Liberty list), the
finished netlists of the layout build, and optionally a trial netlist with
inferred clock gates. A session of the timer (scripts/power_split.tcl)
reproduces sign-off's power table from the finished netlist and reads the
registers' internal power again with only their clock pins toggling.

Classes: register-file access, register-file fixed power, clock network,
register clock pins, register and logic switching, leakage. Leakage holds
every cell's leakage, the register files' included. A cell without a module
in its name takes the unit whose named cells its outputs reach first, else
the unit whose named cells drive it. A clock network cell takes the unit
whose registers it clocks most, through every later stage of the tree.

The run fails (FAIL line, exit 1) on a missing file or column, a timer
session that is more than 0.1% off sign-off's table, a class total more than
0.1% off the report's power_mw, or a trial register missing from the
release. Seen to fail on a bad input: an instance table without its
switching_w column gives "POWER FAIL: .../instances.tsv has no column
switching_w", and a fixed power of 1.0 mW per register file gives
"POWER FAIL: mxq_slice: classes add up to 37.74 mW, power_mw is 41.74 mW".
"""

import argparse
import csv
import fnmatch
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path


class Fail(Exception):
    pass


TOLERANCE = 0.001
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER_CELLS = ["DFF*", "SDF*"]
CLOCK_GATE_CELLS = ["ICG*"]

CLASSES = [
    ("access",    "register-file access"),
    ("fixed",     "register-file fixed power"),
    ("clock",     "clock network"),
    ("clock_pin", "register clock pins"),
    ("logic",     "register and logic switching"),
    ("leakage",   "leakage"),
]

# Units by the first name in an instance's path, in table order
UNITS = {
    "mxq_slice": [
        ("tile store",     ["u_tile_store"]),
        ("block maxima",   ["u_blockmax"]),
        ("read sequencer", ["u_rd_seq"]),
        ("lanes",          ["g_row_lane[[]*", "g_col_lane[[]*"]),
        ("packers",        ["u_row_packer", "u_col_packer"]),
        ("slice output",   ["u_slice_out"]),
        ("write control",  ["u_wr_ctrl"]),
        ("others",         []),
    ],
    "rona_mxq": [
        ("stations",       ["u_up_station*", "u_dn_station*"]),
        ("decoder",        ["u_cfg_decode"]),
        ("output merge",   ["u_out_row", "u_out_col"]),
        ("others",         []),
    ],
}

# The configuration decode is combinational and leaves no name in the
# netlist, so its cells are found as the fan-out of the register it decodes.
DECODED_FROM = {"rona_mxq": ("decoder", ["u_in_port.in_valid_q*"])}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def need_file(path):
    if not Path(path).is_file():
        raise Fail(f"no file {path}")
    return Path(path)


def read_table(path, columns):
    with need_file(path).open() as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise Fail(f"{path} has no column {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        raise Fail(f"{path} is empty")
    return rows


def power_rows(path):
    rows = {}
    for number, row in enumerate(read_table(path, TABLE_COLUMNS), start=2):
        try:
            values = [float(row[column]) for column in TABLE_COLUMNS[2:]]
        except (TypeError, ValueError):
            raise Fail(f"{path} line {number}: unreadable power")
        rows[row["instance"]] = (row["cell"], *values)
    return rows


def read_figures(run):
    report = json.loads(need_file(run / "report.json").read_text())
    figures = report.get("figures", {})
    for name in ["power_mw", "macro_power_mw", "leakage_power_mw"]:
        if not isinstance(figures.get(name), (int, float)):
            raise Fail(f"{run}/report.json has no figure {name}")
    return report.get("top"), figures


def power_script(run):
    """Liberty files and parasitics that sign-off's power table used."""
    text = need_file(run / "power" / "power.tcl").read_text()
    libraries = re.search(r"set ::so::libs \[list (.*)\]", text)
    spef = re.search(r'set ::so::spef "([^"]*)"', text)
    if not libraries or not spef or not spef.group(1):
        raise Fail(f"{run}/power/power.tcl names no Liberty list or parasitics")
    files = re.findall(r'"([^"]+)"', libraries.group(1))
    for path in files + [spef.group(1)]:
        need_file(path)
    return files, spef.group(1)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with need_file(path).open() as stream:
        for line in stream:
            match = pattern.match(line.rstrip("\n"))
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Fail(f"{path} sets no activity")
    return activity


def matches(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


def is_macro(cell):
    return "_ASAP7_" not in cell


# ----------------------------------------------------------------------------
# Timer session
# ----------------------------------------------------------------------------

def run_session(level, run, netlist, folder, arguments):
    libraries, spef = power_script(run)
    folder.mkdir(parents=True, exist_ok=True)
    done = folder / "done"
    if arguments.reuse and done.is_file():
        return
    done.unlink(missing_ok=True)
    environment = dict(os.environ,
                       POWER_LIBS=" ".join(libraries), POWER_NETLIST=str(need_file(netlist)),
                       POWER_TOP=level, POWER_SPEF=spef,
                       POWER_SDC=str(need_file(run / "power" / "ports.sdc")),
                       POWER_ACTIVITY=str(need_file(run / "activity" / "activity.tcl")),
                       POWER_OUT=str(folder.resolve()), POWER_REGISTERS=" ".join(REGISTER_CELLS))
    script = Path(__file__).with_name("power_split.tcl")
    log = folder / "session.log"
    with log.open("w") as stream:
        status = subprocess.run([arguments.sta, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(script)],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status or "POWER DONE" not in log.read_text():
        raise Fail(f"{level}: timer session failed, see {log}")
    done.write_text("")


def check_session(level, signoff, session):
    # Fill and tap cells have no Liberty view, so the session leaves them out.
    differ = sorted(set(session) - set(signoff)) + sorted(name for name in set(signoff) - set(session)
                                                           if any(signoff[name][1:]))
    if differ:
        raise Fail(f"{level}: {len(differ)} instances differ between sign-off's table and the session, such as {differ[0]}")
    for index, column in enumerate(TABLE_COLUMNS[2:], start=1):
        theirs = sum(row[index] for row in signoff.values())
        ours = sum(row[index] for row in session.values())
        if abs(ours - theirs) > TOLERANCE * max(abs(theirs), 1e-12):
            raise Fail(f"{level}: session's {column} {ours * 1e3:.4f} mW, sign-off's {theirs * 1e3:.4f} mW")
        print(f"{level}: {column[:-2]} {theirs * 1e3:.4f} mW in sign-off's table, {ours * 1e3:.4f} mW in the session")


# ----------------------------------------------------------------------------
# Connectivity and units
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, pins_path, cells):
        self.cells = cells
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for row in read_table(pins_path, ["instance", "pin", "direction", "net"]):
            name, pin, net = row["instance"], row["pin"], row["net"]
            if row["direction"] == "output":
                self.drivers[net] = (name, pin)
                self.outputs[name].append(net)
            else:
                self.sinks[net].append((name, pin))
                self.inputs[name].append((pin, net))

    def fanout(self, name):
        return [sink for net in self.outputs[name] for sink, _ in self.sinks[net]]

    def fanin(self, name):
        return [self.drivers[net][0] for _, net in self.inputs[name] if net in self.drivers]


def module_unit(name, units):
    if "." not in name:
        return None
    head = name.split(".", 1)[0]
    for unit, patterns in units:
        if matches(head, patterns):
            return unit
    return "others"


def clock_network(netlist, clock):
    """Clock cells and, for each, the unit counts of the sinks it clocks."""
    children = defaultdict(set)
    sinks = defaultdict(list)
    cells = set()
    seen = set()
    pending = [(None, clock)]
    while pending:
        parent, net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.sinks[net]:
            cell = netlist.cells[name]
            if matches(cell, REGISTER_CELLS) or is_macro(cell):
                sinks[parent].append(name)
            elif matches(cell, CLOCK_GATE_CELLS) and pin != "CLK":
                continue
            else:
                cells.add(name)
                children[parent].add(name)
                pending.extend((name, output) for output in netlist.outputs[name])
    return cells, children, sinks


def assign_units(level, netlist, units, clock):
    unit = {}
    for name in netlist.cells:
        named = module_unit(name, units)
        if named:
            unit[name] = named

    clock_cells, children, clock_sinks = clock_network(netlist, clock)
    if not clock_cells:
        raise Fail(f"{level}: no clock network from the port {clock}")
    clocked = {}

    def clocked_units(name):
        if name not in clocked:
            counts = Counter(unit.get(sink, "others") for sink in clock_sinks[name])
            for child in children[name]:
                counts.update(clocked_units(child))
            clocked[name] = counts
        return clocked[name]

    sys.setrecursionlimit(100000)
    for name in clock_cells:
        counts = clocked_units(name)
        unit[name] = counts.most_common(1)[0][0] if counts else "others"

    # Cells of a flattened module, from the fan-out of the register it decodes
    if level in DECODED_FROM:
        decoded, sources = DECODED_FROM[level]
        pending = [name for name in netlist.cells if matches(name, sources)]
        if not pending:
            raise Fail(f"{level}: no register {' '.join(sources)} for the {decoded}")
        reached = set()
        while pending:
            for name in netlist.fanout(pending.pop()):
                if name in unit or name in reached or matches(netlist.cells[name], REGISTER_CELLS):
                    continue
                reached.add(name)
                pending.append(name)
        for name in reached:
            unit[name] = decoded

    # Unnamed logic, by the named cells it reaches, else by those behind it
    def boundary(name, step, memo):
        if name in memo:
            return memo[name]
        memo[name] = Counter()
        counts = Counter()
        for other in step(name):
            if other in unit:
                if not is_macro(netlist.cells[other]):
                    counts[unit[other]] += 1
            elif not matches(netlist.cells[other], REGISTER_CELLS):
                counts.update(boundary(other, step, memo))
        memo[name] = counts
        return counts

    forward, backward = {}, {}
    for name, cell in netlist.cells.items():
        if name in unit:
            continue
        if is_macro(cell) or matches(cell, REGISTER_CELLS):
            unit[name] = "others"
            continue
        counts = boundary(name, netlist.fanout, forward) or boundary(name, netlist.fanin, backward)
        unit[name] = counts.most_common(1)[0][0] if counts else "others"
    return unit, clock_cells


# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

def split_level(level, run, netlist_path, folder, arguments):
    top, figures = read_figures(run)
    if top != level:
        raise Fail(f"{run}/report.json is of {top}, not {level}")
    signoff = power_rows(run / "power" / "instances.tsv")
    run_session(level, run, netlist_path, folder, arguments)
    session = power_rows(folder / "instances.tsv")
    check_session(level, signoff, session)
    clock_pins = {row["instance"]: float(row["clock_internal_w"])
                  for row in read_table(folder / "registers.tsv", ["instance", "clock_internal_w"])}

    cells = {name: row[0] for name, row in signoff.items()}
    netlist = Netlist(folder / "pins.tsv", cells)
    units = UNITS[level]
    unit, clock_cells = assign_units(level, netlist, units, arguments.clock)

    split = defaultdict(Counter)
    macros = Counter()
    for name, (cell, internal, switching, leakage, total) in signoff.items():
        part = split[unit.get(name, "others")]
        part["leakage"] += leakage
        if is_macro(cell):
            macros[cell] += 1
            part["access"] += internal + switching
            if cell in arguments.fixed:
                part["fixed"] += arguments.fixed[cell]
        elif name in clock_cells:
            part["clock"] += internal + switching
        elif matches(cell, REGISTER_CELLS):
            if name not in clock_pins:
                raise Fail(f"{level}: register {name} has no clock-pin power in the session")
            clock_pin = min(clock_pins[name], internal)
            part["clock_pin"] += clock_pin
            part["logic"] += internal - clock_pin + switching
        else:
            part["logic"] += internal + switching
    split = {name: Counter({key: value * 1e3 for key, value in counts.items()}) for name, counts in split.items()}
    print(f"{level}: {len(clock_cells)} clock network cells, {len(clock_pins)} registers, "
          + ", ".join(f"{count} {cell}" for cell, count in sorted(macros.items())))
    return {"figures": figures, "split": split, "unit": unit, "macros": macros,
            "clock_pins": clock_pins, "clock_cells": clock_cells, "activity": run / "activity" / "activity.tcl"}


def total(split):
    counts = Counter()
    for values in split.values():
        counts.update(values)
    return counts


def check_total(level, counts, power_mw):
    summed = sum(counts[key] for key, _ in CLASSES)
    if abs(summed - power_mw) > TOLERANCE * power_mw:
        raise Fail(f"{level}: classes add up to {summed:.2f} mW, power_mw is {power_mw:.2f} mW")
    print(f"{level}: classes add up to {summed:.4f} mW, power_mw {power_mw:.4f} mW")


# ----------------------------------------------------------------------------
# Enable banks of the trial netlist
# ----------------------------------------------------------------------------

def read_trial(path):
    text = need_file(path).read_text()
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    gates, registers = {}, defaultdict(list)
    for cell, name, body in statement.findall(text):
        name = name.lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)", body))
        pins = {pin: net.strip().lstrip("\\") for pin, net in pins.items()}
        if matches(cell, CLOCK_GATE_CELLS):
            if "GCLK" not in pins:
                raise Fail(f"{path}: clock gate {name} has no GCLK")
            gates[pins["GCLK"]] = name
        elif matches(cell, REGISTER_CELLS):
            if "CLK" not in pins:
                raise Fail(f"{path}: register {name} has no CLK")
            registers[pins["CLK"]].append(name)
    if not gates:
        raise Fail(f"{path} has no clock gate")
    return gates, registers


def enable_banks(path, slice_result):
    gates, registers = read_trial(path)
    activity = read_activity(slice_result["activity"])
    period = 2.0 / activity["clk"][0]
    clock_pins = slice_result["clock_pins"]
    unit = slice_result["unit"]
    banks = []
    for net, gate in sorted(gates.items(), key=lambda item: item[1]):
        if gate.endswith("u_icg"):
            continue
        flops = registers.get(net, [])
        if not flops:
            raise Fail(f"{path}: inferred gate {gate} clocks no register")
        missing = [flop for flop in flops if flop not in clock_pins]
        if missing:
            raise Fail(f"{path}: register {missing[0]} of {gate} is not in the release's netlist")
        toggles = []
        for flop in flops:
            outputs = [activity[f"{flop}.{pin}"][0] for pin in ("Q", "QN") if f"{flop}.{pin}" in activity]
            if not outputs:
                raise Fail(f"no workload activity on the output of {flop}")
            toggles.append(max(outputs) * period)
        owners = Counter(unit[flop] for flop in flops)
        banks.append({"gate": gate, "width": len(flops), "unit": owners.most_common(1)[0][0],
                      "clock_pin_mw": sum(clock_pins[flop] for flop in flops) * 1e3,
                      "mean_toggle": sum(toggles) / len(toggles), "max_toggle": max(toggles),
                      "first": min(flops)})
    gated_rtl = sum(1 for gate in gates.values() if gate.endswith("u_icg"))
    print(f"trial: {len(banks)} inferred gates over {sum(bank['width'] for bank in banks)} registers, "
          f"{gated_rtl} gates of the design, clock at {period * 1e9:.3f} ns in the workload")
    return banks, period


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_csv(path, header, rows):
    with path.open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)


def simple_table(header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in text[1:]]
    return "\n".join(lines + [rule])


def mw(value):
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice", type=Path, required=True, help="sign-off run folder of the slice")
    parser.add_argument("--top", type=Path, help="sign-off run folder of the top")
    parser.add_argument("--build", type=Path, required=True, help="layout build with LEVEL/finish/LEVEL.v")
    parser.add_argument("--trial", type=Path, help="trial netlist of the slice with inferred clock gates")
    parser.add_argument("--out", type=Path, required=True, help="folder of the tables")
    parser.add_argument("--release", default="", help="release label of the tables")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--fixed", action="append", default=[], metavar="CELL=MW",
                        help="fixed power of a macro outside the table (default fakeregfile_128x64=2.0)")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="keep finished timer sessions in --out")
    arguments = parser.parse_args()
    try:
        fixed = {}
        for item in arguments.fixed or ["fakeregfile_128x64=2.0"]:
            cell, _, value = item.partition("=")
            fixed[cell] = float(value) * 1e-3
    except ValueError:
        print(f"POWER FAIL: --fixed takes CELL=MW, not {item}")
        return 1
    arguments.fixed = fixed

    try:
        arguments.out.mkdir(parents=True, exist_ok=True)
        levels = {"mxq_slice": split_level("mxq_slice", arguments.slice,
                                           arguments.build / "mxq_slice/finish/mxq_slice.v",
                                           arguments.out / "session_mxq_slice", arguments)}
        if arguments.top:
            levels["rona_mxq"] = split_level("rona_mxq", arguments.top,
                                             arguments.build / "rona_mxq/finish/rona_mxq.v",
                                             arguments.out / "session_rona_mxq", arguments)
        slice_level = levels["mxq_slice"]
        slice_total = total(slice_level["split"])
        check_total("mxq_slice", slice_total, slice_level["figures"]["power_mw"])
        if arguments.top:
            top = levels["rona_mxq"]
            blocks = top["macros"].get("mxq_slice", 0)
            if not blocks:
                raise Fail("rona_mxq: the top's netlist holds no mxq_slice")
            top_total = total(top["split"])
            chip = Counter(top_total)
            for key, _ in CLASSES:
                chip[key] += blocks * slice_total[key]
            check_total("rona_mxq", chip, top["figures"]["power_mw"])
        banks = None
        if arguments.trial:
            banks, period = enable_banks(arguments.trial, slice_level)
    except Fail as error:
        print(f"POWER FAIL: {error}")
        return 1

    out = arguments.out
    release = f"release {arguments.release}" if arguments.release else "the release"
    sections = []

    # Class by level
    header = ["class", "slice (mW)"]
    if arguments.top:
        header += ["top cells (mW)", f"{blocks} slices (mW)", "chip (mW)"]
    rows = []
    for key, label in CLASSES + [("total", "total")]:
        value = (lambda counts: sum(counts[k] for k, _ in CLASSES) if key == "total" else counts[key])
        row = [label, mw(value(slice_total))]
        if arguments.top:
            row += [mw(value(top_total)), mw(blocks * value(slice_total)), mw(value(chip))]
        rows.append(row)
    write_csv(out / "classes.csv", header, rows)
    sections.append(f"The table below splits the power of {release} at TT with the workload's activity by class "
                    "and level. Leakage holds the register files' own leakage.\n\n" + simple_table(header, rows))

    # Unit by class
    for level, result in levels.items():
        header = ["unit"] + [label for _, label in CLASSES] + ["total"]
        rows = []
        names = [name for name, _ in UNITS[level]]
        for name in names:
            counts = result["split"].get(name, Counter())
            rows.append([name] + [mw(counts[key]) for key, _ in CLASSES] + [mw(sum(counts[key] for key, _ in CLASSES))])
        if level == "rona_mxq":
            rows.append([f"{blocks} slices"] + [mw(blocks * slice_total[key]) for key, _ in CLASSES]
                        + [mw(blocks * sum(slice_total[key] for key, _ in CLASSES))])
        counts = chip if level == "rona_mxq" else slice_total
        rows.append(["total"] + [mw(counts[key]) for key, _ in CLASSES] + [mw(sum(counts[key] for key, _ in CLASSES))])
        write_csv(out / f"units_{level}.csv", header, rows)
        title = {"mxq_slice": "slice (``mxq_slice``)", "rona_mxq": "top (``rona_mxq``)"}[level]
        sections.append(f"The table below gives the power of the {title} in {release} by unit and class, in mW. "
                        "A clock network cell is counted in the unit whose registers it clocks most.\n\n"
                        + simple_table(header, rows))

    # Enable banks
    if banks is not None:
        write_csv(out / "banks.csv", ["gate", "width", "unit", "clock_pin_mw", "mean_q_toggle_per_cycle",
                                      "max_q_toggle_per_cycle", "first_register"],
                  [[bank["gate"], bank["width"], bank["unit"], f"{bank['clock_pin_mw']:.5f}",
                    f"{bank['mean_toggle']:.5f}", f"{bank['max_toggle']:.5f}", bank["first"]] for bank in banks])
        widths = Counter(bank["width"] for bank in banks)
        rows = [[width, widths[width], width * widths[width],
                 mw(sum(bank["clock_pin_mw"] for bank in banks if bank["width"] == width))] for width in sorted(widths)]
        rows.append(["all", len(banks), sum(bank["width"] for bank in banks), mw(sum(bank["clock_pin_mw"] for bank in banks))])
        header = ["width", "banks", "registers", "clock pins (mW)"]
        write_csv(out / "banks_by_width.csv", header, rows)
        sections.append(f"The enable registers of the trial synthesis with clock gating form the banks below, by "
                        f"width, with the clock-pin power of their registers in {release}. That power bounds what "
                        "gating them can save.\n\n" + simple_table(header, rows))
        rows = []
        for name, _ in UNITS["mxq_slice"]:
            group = [bank for bank in banks if bank["unit"] == name]
            if not group:
                continue
            registers = sum(bank["width"] for bank in group)
            rows.append([name, len(group), registers, mw(sum(bank["clock_pin_mw"] for bank in group)),
                         f"{sum(bank['mean_toggle'] * bank['width'] for bank in group) / registers:.4f}",
                         f"{sum(bank['max_toggle'] for bank in group) / len(group):.4f}"])
        header = ["unit", "banks", "registers", "clock pins (mW)", "mean Q toggles per cycle", "mean of bank maxima"]
        write_csv(out / "banks_by_unit.csv", header, rows)
        sections.append("The banks by unit follow, with the toggles per cycle of their registers' outputs in the "
                        f"workload (clock of {period * 1e9:.3f} ns). A bank loads in at least as many cycles as its "
                        "busiest register toggles, so the maximum bounds the enable's duty from below. The duty "
                        "itself is not known from the release.\n\n" + simple_table(header, rows))

    (out / "power_split.rst").write_text("\n\n".join(sections) + "\n")
    print(f"POWER PASS: tables in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
