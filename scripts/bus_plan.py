#!/usr/bin/env python3
# ============================================================================
# bus_plan.py : bus plan tables from the routed top and flat timing
# ============================================================================

# Seen to fail on a bad input: the slice's DEF given as the top's gives
# "BUS PLAN FAIL: 0 mxq_slice instances in ... not 8" and exit 1, and the
# document is left as it was.

import argparse
import csv
import re
import sys
from pathlib import Path

from layout_figures import Def, ReadError, footprint, lef_sizes, read_text

ROWS = 4
SLICES = 8
# The period of the 941 ps grade; --period-ps names another grade's
PERIOD_PS = 941.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")

# Planned layers. The global router takes one layer range for all signal
# nets, so the plan names the layers that it chooses within M2 to M7.
SPINE_LAYERS = "M3, M5, M7"
SLICE_HOP_LAYERS = "M2 to M7"

# Counting rule of the specification, section 8.3
UP_BITS_PER_SLICE = 146
RD_FREE_PER_ROW = 1
DOWN_BITS_PER_ROW = 262
TRACKS = {"M5": 1167, "M7": 875}

DOWN_PORTS = re.compile(r"^(in_valid|in_type|in_data\[\d+\])$")
UP_PORTS = re.compile(r"^(row|col)_(valid|field\[\d+\]|scale\[\d+\])$")


# ============================================================================
# Layout reading
# ============================================================================

def pin_directions(paths):
    directions = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            pins = directions.setdefault(name, {})
            for pin, direction in re.findall(r"^\s*PIN (\S+)\s.*?DIRECTION (\w+)", body, re.M | re.S):
                pins[pin] = direction
    if not directions:
        raise ReadError("no MACRO pins in the LEF files")
    return directions


def unescape(name):
    return name.replace("\\", "")


def points_of(tokens):
    # Points of one routed statement, with '*' taken from the point before
    points = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "RECT":
            index += 6
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = end + 1
            continue
        index += 1
    return points


class Nets:
    def __init__(self, path, dbu):
        text = read_text(path)
        block = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
        if not block:
            raise ReadError(f"no NETS in {path}")
        self.pins = {}
        self.wire = {}
        self.segments = {}
        ports = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
        self.ports = dict(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)",
                                     ports.group(1) if ports else "", re.M))
        count = 0
        for entry in block.group(2).split(";"):
            entry = entry.strip()
            if not entry.startswith("-"):
                continue
            count += 1
            if "USE POWER" in entry or "USE GROUND" in entry:
                continue
            head, _, routes = entry.partition("+")
            name = unescape(head.split()[1])
            self.pins[name] = [(unescape(inst), unescape(pin))
                               for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            lengths = dict.fromkeys(LAYERS, 0.0)
            pieces = []
            _, _, routed = routes.partition("ROUTED")
            for statement in routed.split("NEW"):
                tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens or tokens[0] not in lengths or "VIRTUAL" in tokens:
                    continue
                points = points_of(tokens[1:])
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    lengths[tokens[0]] += (abs(x1 - x0) + abs(y1 - y0)) / dbu
                    pieces.append((tokens[0], x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))
            self.wire[name] = lengths
            self.segments[name] = pieces
        if count != int(block.group(1)):
            raise ReadError(f"{path} declares {block.group(1)} nets and holds {count}")


class Netlist:
    def __init__(self, layout, nets, views):
        self.nets = nets
        self.master = {}
        self.centre = {}
        for name, master, x, y, orientation in layout.components:
            name = unescape(name)
            self.master[name] = master
            if master in views.sizes:
                width, height = footprint(views.sizes[master], orientation)
                self.centre[name] = (x + width / 2, y + height / 2)
        self.directions = views.pins
        self.ports = {unescape(name): direction for name, direction in nets.ports.items()}
        self.net_of = {}
        for net, pins in nets.pins.items():
            for inst, pin in pins:
                if inst != "PIN" and self.master.get(inst) not in self.directions:
                    raise ReadError(f"no LEF pins of {self.master.get(inst, 'an unplaced cell')} ({inst})")
                self.net_of[(inst, pin)] = net

    def direction(self, inst, pin):
        # A block input drives its net, and a block output loads it.
        if inst == "PIN":
            return "OUTPUT" if self.ports.get(pin) == "INPUT" else "INPUT"
        return self.directions.get(self.master.get(inst, ""), {}).get(pin, "INPUT")

    def is_gate(self, inst):
        master = self.master.get(inst, "")
        return master in self.directions and not SEQUENTIAL.match(master) and master != "mxq_slice" \
            and not master.startswith("fakeregfile")

    def index_pins(self):
        self.inst_pins = {}
        for (inst, pin), net in self.net_of.items():
            self.inst_pins.setdefault(inst, []).append((pin, net))

    def driver(self, net):
        for inst, pin in self.nets.pins[net]:
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    # Clock and scan pins are no part of a bus, so the scan link from one
    # register to the next never joins a segment.
    def is_data_load(self, inst, pin):
        if inst == "PIN" or not self.is_gate(inst):
            return pin not in ("CLK", "SI", "SE")
        return True

    def forward(self, starts):
        # Nets and boundary loads reached from the start pins through gates
        seen, ends = set(), set()
        stack = [self.net_of[start] for start in starts if start in self.net_of]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.nets.pins[net]:
                if self.direction(inst, pin) == "OUTPUT" or not self.is_data_load(inst, pin):
                    continue
                if self.is_gate(inst):
                    stack += [other for other_pin, other in self.inst_pins.get(inst, [])
                              if self.direction(inst, other_pin) == "OUTPUT"]
                else:
                    ends.add((inst, pin))
        return seen, ends

    def backward(self, ends):
        # Nets and boundary drivers reached from the end pins through gates
        seen, starts = set(), set()
        stack = [self.net_of[end] for end in ends if end in self.net_of]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found = self.driver(net)
            if found is None:
                continue
            inst, pin = found
            if self.is_gate(inst):
                stack += [other for other_pin, other in self.inst_pins.get(inst, [])
                          if self.direction(inst, other_pin) != "OUTPUT" and self.is_data_load(inst, other_pin)]
            else:
                starts.add((inst, pin))
        return seen, starts


class Views:
    def __init__(self, paths):
        self.sizes = lef_sizes(paths)
        self.pins = pin_directions(paths)


# ============================================================================
# Slice registers behind each pin
# ============================================================================

def slice_registers(netlist):
    # Centre of the registers that each slice pin reaches, in slice coordinates
    centres = {}
    for (inst, pin), net in netlist.net_of.items():
        if inst != "PIN":
            continue
        if DOWN_PORTS.match(pin) or pin in ("rd_adv", "rst_n"):
            _, found = netlist.forward([(inst, pin)])
        elif UP_PORTS.match(pin) or pin == "rd_free":
            _, found = netlist.backward([(inst, pin)])
        else:
            continue
        registers = [netlist.centre[owner] for owner, _ in found if owner in netlist.centre]
        if registers:
            centres[pin] = registers
    return centres


def placed(point, origin, size, orientation):
    x, y = point
    width, height = size
    if orientation in ("FN", "MY"):
        x = width - x
    elif orientation in ("FS", "MX"):
        y = height - y
    elif orientation in ("S", "R180"):
        x, y = width - x, height - y
    return origin[0] + x, origin[1] + y


# ============================================================================
# Segments
# ============================================================================

def matching(netlist, pattern, output):
    # Register pins of the instances that match, outputs or data inputs
    expression = re.compile(pattern)
    found = []
    for inst, pins in netlist.inst_pins.items():
        if not expression.match(inst) or netlist.is_gate(inst):
            continue
        for pin, _ in pins:
            is_output = netlist.direction(inst, pin) == "OUTPUT"
            if is_output == output and (output or netlist.is_data_load(inst, pin)):
                found.append((inst, pin))
    if not found:
        raise ReadError(f"no register pins match {pattern}")
    return found


def slice_pins(netlist, slice_index, ports):
    inst = f"u_slice{slice_index}"
    found = [(inst, pin) for pin, _ in netlist.inst_pins.get(inst, []) if ports.match(pin)]
    if not found:
        raise ReadError(f"no pins of {inst} match {ports.pattern}")
    return found


def segment_list(netlist):
    inputs = matching(netlist, r"^u_in_port\.in_\w+_q", True)
    rd_adv = matching(netlist, r"^u_flow_ctrl\.rd_adv_q", True)
    reset = matching(netlist, r"^u_reset\.rst_n_q", True)
    outputs = matching(netlist, r"^u_out_(row|col)\.", False)
    flow = matching(netlist, r"^u_flow_ctrl\.", False)
    groups = {"data down": [], "data up": [], "advance": [], "reset": [], "release": []}
    for row in range(ROWS):
        down_out = matching(netlist, rf"^u_dn_station{row}\.", True)
        down_in = matching(netlist, rf"^u_dn_station{row}\.", False)
        up_out = matching(netlist, rf"^u_up_station{row}\.", True)
        up_in = matching(netlist, rf"^u_up_station{row}\.", False)
        slices = (2 * row, 2 * row + 1)
        groups["data down"].append((f"input registers to down station {row}", inputs, down_in, 1, SPINE_LAYERS))
        groups["advance"].append((f"rd_adv to down station {row}", rd_adv, down_in, 1, SPINE_LAYERS))
        groups["reset"].append((f"reset to down station {row}", reset, down_in, 1, SPINE_LAYERS))
        groups["reset"].append((f"reset to up station {row}", reset, up_in, 1, SPINE_LAYERS))
        for index in slices:
            groups["data down"].append((f"down station {row} to slice {index}", down_out,
                                        slice_pins(netlist, index, DOWN_PORTS), 2, SLICE_HOP_LAYERS))
            groups["advance"].append((f"rd_adv down station {row} to slice {index}", down_out,
                                      slice_pins(netlist, index, re.compile(r"^rd_adv$")), 2, SLICE_HOP_LAYERS))
            groups["reset"].append((f"reset down station {row} to slice {index}", down_out,
                                    slice_pins(netlist, index, re.compile(r"^rst_n$")), 2, SLICE_HOP_LAYERS))
            groups["data up"].append((f"slice {index} to up station {row}",
                                      slice_pins(netlist, index, UP_PORTS), up_in, 1, SLICE_HOP_LAYERS))
            groups["release"].append((f"rd_free slice {index} to up station {row}",
                                      slice_pins(netlist, index, re.compile(r"^rd_free$")), up_in, 1,
                                      SLICE_HOP_LAYERS))
        groups["data up"].append((f"up station {row} to output registers", up_out, outputs, 2, SPINE_LAYERS))
        groups["release"].append((f"rd_free up station {row} to flow control", up_out, flow, 2, SPINE_LAYERS))
    for name in groups:
        groups[name].sort(key=lambda entry: (entry[3], entry[0]))
    return groups


# The nets of a segment lie on a path through gates (repeaters, hold cells,
# decode) from a sender to a receiver. A net that also feeds other loads is
# counted whole.
def measure(netlist, slice_centres, slice_place, starts, ends):
    forward_nets, reached = netlist.forward(starts)
    backward_nets, sources = netlist.backward(ends)
    nets = forward_nets & backward_nets
    senders = [start for start in starts if start in sources]
    receivers = [end for end in ends if end in reached]
    if not nets or not senders or not receivers:
        raise ReadError(f"no routed path from {starts[0][0]} to {ends[0][0]}")

    def centre(pins):
        points = []
        for inst, pin in pins:
            if inst in slice_place:
                origin, size, orientation = slice_place[inst]
                points += [placed(point, origin, size, orientation) for point in slice_centres.get(pin, [])]
            elif inst in netlist.centre:
                points.append(netlist.centre[inst])
        if not points:
            raise ReadError(f"no placed register behind {pins[0][0]} {pins[0][1]}")
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    wire = dict.fromkeys(LAYERS, 0.0)
    for net in nets:
        for layer, length in netlist.nets.wire[net].items():
            wire[layer] += length
    sender, receiver = centre(senders), centre(receivers)
    return {
        "bits": len(set(senders)),
        "nets": nets,
        "wire": wire,
        "longest": max(sum(netlist.nets.wire[net].values()) for net in nets),
        "distance": abs(sender[0] - receiver[0]) + abs(sender[1] - receiver[1]),
        "sender_y": sender[1],
        "receiver_y": receiver[1],
    }


# ============================================================================
# Flat timing
# ============================================================================

def flat_slack(folder):
    # Worst of every mode and corner, kept to the 0.1 ps of the corner table
    folder = Path(folder)
    for name in ("flat_segments.csv", "flat_segments_by_corner.csv"):
        if not (folder / name).is_file():
            raise ReadError(f"no {name} in {folder}")
    with (folder / "flat_segments.csv").open() as stream:
        summary = {row["segment"]: row for row in csv.DictReader(stream)}
    with (folder / "flat_segments_by_corner.csv").open() as stream:
        by_corner = list(csv.DictReader(stream))

    # A session run again after the report leaves the corner table stale.
    kept = {(row["mode"], row["corner"], row["segment"]): (row["setup_ns"], row["hold_ns"]) for row in by_corner}
    reported = {key[:2] for key in kept}
    for session in sorted(folder.glob("*/segments.csv")):
        with session.open() as stream:
            for row in csv.DictReader(stream):
                key = (row["mode"], row["corner"], row["segment"])
                if key[:2] in reported and kept.get(key) != (row["setup_ns"], row["hold_ns"]):
                    raise ReadError(f"{session} differs from the segment tables in {folder}, "
                                    f"which are older than the session")

    slack = {}
    for row in by_corner:
        entry = slack.setdefault(row["segment"], {})
        for side in ("setup", "hold"):
            if row[f"{side}_ns"] == "none":
                continue
            value = 1000 * float(row[f"{side}_ns"])
            if side not in entry or value < entry[side][0]:
                entry[side] = (value, f"{row['mode']} {row['corner']}")
    if not slack:
        raise ReadError(f"{folder / 'flat_segments_by_corner.csv'} has no segment rows")

    # Both tables must come from one flat timing run.
    for name, entry in slack.items():
        if name not in summary:
            raise ReadError(f"segment '{name}' is in the corner table only")
        for side in ("setup", "hold"):
            if side not in entry or summary[name][f"{side}_ns"] == "none":
                raise ReadError(f"segment '{name}' has no {side} slack")
            if abs(entry[side][0] - 1000 * float(summary[name][f"{side}_ns"])) > 0.6:
                raise ReadError(f"segment '{name}' {side} differs between the two flat timing tables")
    return slack


def commonest(slack, side):
    counts = {}
    for entry in slack.values():
        counts[entry[side][1]] = counts.get(entry[side][1], 0) + 1
    return max(counts, key=counts.get)


def slack_text(entry, side, usual):
    value, place = entry[side]
    return f"{value:.1f}" if place == usual else f"{value:.1f} ({place})"


def run_label(reports, commit):
    for path in reports:
        if Path(path).is_file():
            match = re.search(r"\bcommit\W+([0-9a-f]{7,40})\b", Path(path).read_text())
            if match:
                return f"the build at commit {match.group(1)[:7]}"
    if commit:
        return f"the rebuild at commit {commit}"
    raise ReadError("no commit in the build's reports, and none given with --commit")


# ============================================================================
# Tables
# ============================================================================

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main_layers(wire):
    total = sum(wire.values())
    used = sorted(((length, layer) for layer, length in wire.items() if length >= 0.1 * total), reverse=True)
    return ", ".join(layer for _, layer in used)


def crossings(nets, y, x0, x1):
    counts = {}
    for pieces in nets.segments.values():
        for layer, ax, ay, bx, by in pieces:
            if ax == bx and min(ay, by) < y < max(ay, by):
                place = "spine" if x0 <= ax <= x1 else "slices"
                counts[(layer, place)] = counts.get((layer, place), 0) + 1
    return counts


def generate(arguments):
    slack = flat_slack(arguments.flat)
    setup_at, hold_at = commonest(slack, "setup"), commonest(slack, "hold")
    run = run_label(arguments.report, arguments.commit)

    views = Views(arguments.lef)
    layout = Def(arguments.def_path)
    netlist = Netlist(layout, Nets(arguments.def_path, layout.dbu), views)
    netlist.index_pins()
    slice_layout = Def(arguments.slice_def)
    slice_netlist = Netlist(slice_layout, Nets(arguments.slice_def, slice_layout.dbu), views)
    slice_netlist.index_pins()
    slice_centres = slice_registers(slice_netlist)
    slice_place = {}
    for name, master, x, y, orientation in layout.components:
        if master == "mxq_slice":
            slice_place[name] = ((x, y), views.sizes["mxq_slice"], orientation)
    if len(slice_place) != SLICES:
        raise ReadError(f"{len(slice_place)} mxq_slice instances in {arguments.def_path}, not {SLICES}")

    blocks = {}
    measured = {}
    for group, segments in segment_list(netlist).items():
        rows = []
        for name, starts, ends, hop, planned in segments:
            figures = measure(netlist, slice_centres, slice_place, starts, ends)
            if name not in slack:
                raise ReadError(f"segment '{name}' is missing from the flat timing")
            measured[name] = figures
            rows.append([name, figures["bits"], f"{hop} of 2", planned, main_layers(figures["wire"]),
                         f"{figures['distance']:.1f}", f"{figures['longest']:.1f}",
                         slack_text(slack[name], "setup", setup_at), slack_text(slack[name], "hold", hold_at)])
        blocks[group] = table(["segment", "bits", "hop", "planned", "routed", "centres um", "longest net um",
                               "setup ps", "hold ps"], rows)

    # Routed wire by layer, on every layer that the segments use
    used = [layer for layer in LAYERS if any(figures["wire"][layer] >= 0.5 for figures in measured.values())]
    layer_rows = [[name] + [f"{figures['wire'][layer]:,.0f}" for layer in used]
                  + [f"{sum(figures['wire'].values()):,.0f}"] for name, figures in measured.items()]
    blocks["layers"] = table(["segment"] + used + ["total"], layer_rows)

    # Spine track use at each row boundary
    regions = dict(re.findall(r"^\s*-\s+(\S+)\s+\(\s*-?\d+\s+(-?\d+)\s*\)", read_text(arguments.def_path)
                              .split("REGIONS", 1)[1].split("END REGIONS", 1)[0], re.M))
    if "output" not in regions:
        raise ReadError(f"no output fence in {arguments.def_path}")
    boundaries = []
    for row in range(ROWS - 1):
        below = [slice_place[f"u_slice{index}"] for index in (2 * row, 2 * row + 1)]
        above = [slice_place[f"u_slice{index}"] for index in (2 * row + 2, 2 * row + 3)]
        top = max(origin[1] + size[1] for origin, size, _ in below)
        bottom = min(origin[1] for origin, _, _ in above)
        boundaries.append((f"rows {row} and {row + 1}", (top + bottom) / 2, row))
    boundaries.append(("above row 3", int(regions["output"]) / layout.dbu, ROWS - 1))
    west = max(x + size[0] for (x, y), size, orientation in slice_place.values() if x < layout.die[2] / 2)
    east = min(x for (x, y), size, orientation in slice_place.values() if x > layout.die[2] / 2)

    track_rows = []
    for label, y, below in boundaries:
        # Section 8.3 counts the rows below sending up and the rows above receiving.
        rule = (below + 1) * 2 * UP_BITS_PER_SLICE + (below + 1) * RD_FREE_PER_ROW
        if below < ROWS - 1:
            rule += (ROWS - 1 - below) * DOWN_BITS_PER_ROW
        bits = sum(figures["bits"] for figures in measured.values()
                   if min(figures["sender_y"], figures["receiver_y"]) < y < max(figures["sender_y"],
                                                                                 figures["receiver_y"]))
        counts = crossings(netlist.nets, y, west, east)
        spine = {layer: counts.get((layer, "spine"), 0) for layer in LAYERS}
        track_rows.append([label, f"{y:.1f}", f"{rule:,}", f"{bits:,}",
                           f"{spine['M3']:,}", f"{spine['M5']:,}", f"{spine['M7']:,}",
                           f"{counts.get(('M7', 'slices'), 0):,}",
                           f"{100.0 * (spine['M5'] + spine['M7']) / sum(TRACKS.values()):.0f}"])
    blocks["tracks"] = table(["boundary", "y um", "plan bits", "bits", "M3", "M5", "M7", "M7 over slices",
                              "M5 and M7 use %"], track_rows)

    hop = slack["input registers to down station 3"]
    blocks["runs"] = [f".. |run| replace:: {run}",
                      f".. |setup_at| replace:: {setup_at}",
                      f".. |hold_at| replace:: {hold_at}",
                      f".. |hop_setup| replace:: {hop['setup'][0]:.1f} ps "
                      f"({100 * hop['setup'][0] / PERIOD_PS:.1f}% of the period) at {hop['setup'][1]}",
                      f".. |hop_hold| replace:: {hop['hold'][0]:.1f} ps at {hop['hold'][1]}"]
    return blocks, len(measured)


def replace(doc, blocks):
    text = read_text(doc)
    for name, lines in blocks.items():
        pattern = re.compile(rf"(^\.\. bus-plan begin {re.escape(name)}\n).*?(^\.\. bus-plan end {re.escape(name)}\n)",
                             re.M | re.S)
        if not pattern.search(text):
            raise ReadError(f"no '{name}' markers in {doc}")
        text = pattern.sub(lambda match: match.group(1) + "\n" + "\n".join(lines) + "\n\n" + match.group(2), text)
    Path(doc).write_text(text)


def main():
    global PERIOD_PS
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--report", action="append", default=[])
    parser.add_argument("--commit", default="")
    parser.add_argument("--period-ps", type=float, default=PERIOD_PS)
    arguments = parser.parse_args()
    PERIOD_PS = arguments.period_ps
    try:
        blocks, count = generate(arguments)
        replace(arguments.doc, blocks)
    except (ReadError, KeyError, ValueError) as error:
        print(f"BUS PLAN FAIL: {error}")
        return 1
    print(f"BUS PLAN DONE: {count} segments written to {arguments.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
