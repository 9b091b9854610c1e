#!/usr/bin/env python3
# ============================================================================
# spare_check.py : spare cell clusters, their ties, clocks and reach
# ============================================================================

# Seen to fail on a bad input: tests/cases/spares_cluster_removed.def.gz
# gives "SPARES FAIL mxq_slice: largest distance ... over the limit" and
# "planned cluster spare_c.. is not in the layout", and exit 1.

import argparse
import csv
import math
import re
import sys
from pathlib import Path

from layout_figures import ReadError, footprint, read_text

KINDS = {
    "NAND2x1_ASAP7_75t_R": "nand2",
    "NOR2x1_ASAP7_75t_R": "nor2",
    "INVx1_ASAP7_75t_R": "inv",
    "AOI22x1_ASAP7_75t_R": "aoi22",
    "OAI22x1_ASAP7_75t_R": "oai22",
    "XOR2x1_ASAP7_75t_R": "xor2",
    "BUFx2_ASAP7_75t_R": "buf2",
    "BUFx4_ASAP7_75t_R": "buf4",
    "HB1xp67_ASAP7_75t_R": "hb1",
    "SDFHx1_ASAP7_75t_R": "sdfh",
}
TIE_MASTER = "TIELOx1_ASAP7_75t_R"
FLOP = "sdfh"

SPARE = re.compile(r"^spare_c(\d\d)_")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_CHAIN = re.compile(r"^(BUF|CLKBUF|INV|HB)")
DATA_CHAIN = re.compile(r"^(BUF|INV|HB)")
REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK_PORT = "clk"
QUIET_PORTS = ("clk", "scan_en")


# ============================================================================
# Reading
# ============================================================================

def unescape(name):
    return name.replace("\\", "")


class Masters:
    def __init__(self, paths):
        self.kind, self.size, self.pins = {}, {}, {}
        for path in paths:
            text = read_text(path)
            for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
                head = re.split(r"^\s*PIN ", body, maxsplit=1, flags=re.M)[0]
                kind = re.search(r"^\s*CLASS (\w+)", head, re.M)
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", head)
                if not kind or not size:
                    raise ReadError(f"no CLASS or SIZE for {name} in {path}")
                self.kind[name] = kind.group(1)
                self.size[name] = (float(size.group(1)), float(size.group(2)))
                pins = self.pins[name] = {}
                for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                    use = re.search(r"USE (\w+)", pin_body)
                    direction = re.search(r"DIRECTION (\w+)", pin_body)
                    if use and use.group(1) in ("POWER", "GROUND"):
                        continue
                    if not direction:
                        raise ReadError(f"no DIRECTION for {name} pin {pin} in {path}")
                    pins[pin] = direction.group(1)
        if not self.kind:
            raise ReadError("no MACRO in the LEF files")


class Layout:
    def __init__(self, path, masters):
        text = read_text(path)
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not design or not units:
            raise ReadError(f"no DESIGN or UNITS in {path}")
        self.level = design.group(1)
        dbu = float(units.group(1))

        # Components with their centres, um
        block = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not block:
            raise ReadError(f"no COMPONENTS in {path}")
        self.master, self.centre = {}, {}
        for entry in block.group(2).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            name, master = unescape(match.group(1)), match.group(2)
            if master not in masters.kind:
                raise ReadError(f"unknown master {master} ({name})")
            self.master[name] = master
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            if place:
                width, height = footprint(masters.size[master], place.group(3))
                self.centre[name] = (int(place.group(1)) / dbu + width / 2, int(place.group(2)) / dbu + height / 2)
        if len(self.master) != int(block.group(1)):
            raise ReadError(f"{path} declares {block.group(1)} components and holds {len(self.master)}")

        ports = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
        self.ports = {unescape(name): direction for name, direction in re.findall(
            r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)", ports.group(1) if ports else "", re.M)}

        # Signal nets and the pin of each
        block = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
        if not block:
            raise ReadError(f"no NETS in {path}")
        self.nets, self.net_of = {}, {}
        count = 0
        for entry in block.group(2).split(";"):
            head = entry.split("+", 1)[0].split(None, 2)
            if not head or head[0] != "-":
                continue
            count += 1
            name = unescape(head[1])
            pins = [(unescape(inst), pin) for inst, pin in
                    re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[2] if len(head) > 2 else "")]
            for inst, pin in pins:
                if inst == "PIN":
                    if pin not in self.ports:
                        raise ReadError(f"net {name} names port {pin}, which has no PINS entry")
                elif pin not in masters.pins.get(self.master.get(inst), {}):
                    raise ReadError(f"net {name} names {inst} {pin}, which no component and LEF pin match")
                self.net_of[(inst, pin)] = name
            self.nets[name] = pins
        if count != int(block.group(1)):
            raise ReadError(f"{path} declares {block.group(1)} nets and holds {count}")
        self.masters = masters

    def direction(self, inst, pin):
        # A port that is an input drives its net.
        if inst == "PIN":
            return "OUTPUT" if self.ports[pin] == "INPUT" else "INPUT"
        return self.masters.pins[self.master[inst]][pin]

    def pins_of(self, inst, direction):
        return [pin for pin, way in self.masters.pins[self.master[inst]].items() if way == direction]

    def driver(self, net):
        drivers = [pin for pin in self.nets[net] if self.direction(*pin) == "OUTPUT"]
        return drivers[0] if drivers else None

    def others(self, net, inst, pin):
        return [other for other in self.nets.get(net, []) if other != (inst, pin)]


def read_plan(path):
    lines = [line for line in read_text(path).splitlines() if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or any(set(row) != {"cluster", "kind", "x_um", "y_um", "cells"} for row in rows):
        raise ReadError(f"{path} holds no cluster,kind,x_um,y_um,cells rows")
    return {row["cluster"]: row for row in rows}


# ============================================================================
# Rules
# ============================================================================

def port_registers(layout):
    # Flops whose D a data input reaches, or whose output reaches a data
    # output, through buffers and inverters
    registers = set()
    for port, direction in layout.ports.items():
        net = layout.net_of.get(("PIN", port))
        if net is None or port in QUIET_PORTS:
            continue
        if direction == "INPUT":
            queue, seen = [net], set()
            while queue:
                net = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                for inst, pin in layout.nets[net]:
                    if inst == "PIN" or layout.direction(inst, pin) != "INPUT":
                        continue
                    if DATA_CHAIN.match(layout.master[inst]):
                        queue += [layout.net_of[(inst, out)] for out in layout.pins_of(inst, "OUTPUT")
                                  if (inst, out) in layout.net_of]
                    elif REGISTER.match(layout.master[inst]) and pin == "D":
                        registers.add(inst)
        elif direction == "OUTPUT":
            for _ in range(100):
                source = layout.driver(net)
                if source is None or source[0] == "PIN":
                    break
                inst, pin = source
                if REGISTER.match(layout.master[inst]) and pin in ("Q", "QN"):
                    registers.add(inst)
                if not DATA_CHAIN.match(layout.master[inst]):
                    break
                net = layout.net_of.get((inst, layout.pins_of(inst, "INPUT")[0]))
                if net is None:
                    break
    return registers


def clock_fault(layout, net, root):
    # Why a leaf net is not on the free-running tree, or None
    for _ in range(100):
        if net == root:
            return None
        source = layout.driver(net)
        if source is None:
            return f"net {net} has no driver"
        inst, pin = source
        if inst == "PIN" or not CLOCK_CHAIN.match(layout.master[inst]):
            label = f"port {pin}" if inst == "PIN" else f"{inst} ({layout.master[inst]})"
            return f"net {net} is driven by {label}, not by the clock tree"
        inputs = layout.pins_of(inst, "INPUT")
        net = layout.net_of.get((inst, inputs[0])) if len(inputs) == 1 else None
        if net is None:
            return f"{inst} ({layout.master[inst]}) has no single connected input"
    return "the driver chain does not end"


def check_cells(layout, stage, used):
    problems = []
    clusters = {}
    for name, master in layout.master.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            problems.append(f"{name} is not named for a cluster")
            continue
        cluster = clusters.setdefault(f"spare_c{match.group(1)}", {"tie": None, "cells": {}, "used": {}})
        if name in used and master in KINDS:
            cluster["used"][name] = KINDS[master]
        elif name in used:
            problems.append(f"{name} is listed as used by a fix but is a {master}")
        elif master == TIE_MASTER:
            if name != f"spare_c{match.group(1)}_tie":
                problems.append(f"{name} is a tie cell beside the cluster's own")
            else:
                cluster["tie"] = name
        elif master in KINDS:
            cluster["cells"][name] = KINDS[master]
        else:
            problems.append(f"{name} is a {master}, which is no spare kind")
    if not clusters:
        return ["no spare cells"], clusters, []
    for net in layout.nets:
        match = re.match(r"^(spare_c\d\d)_tie_lo$", net)
        if match and match.group(1) not in clusters:
            problems.append(f"tie net {net} belongs to no cluster")

    root = layout.net_of.get(("PIN", CLOCK_PORT))
    if root is None:
        problems.append(f"the {CLOCK_PORT} port is on no net")
    registers = port_registers(layout) if stage == "final" else set()
    leaves = {}

    for cluster, members in sorted(clusters.items()):
        tie_net = f"{cluster}_tie_lo"
        missing = sorted(set(KINDS.values()) - set(members["cells"].values()))
        if missing:
            problems.append(f"cluster {cluster} has no {', '.join(missing)}")
        if members["tie"] is None:
            problems.append(f"cluster {cluster} has no tie cell")
        else:
            for pin in layout.pins_of(members["tie"], "OUTPUT"):
                if layout.net_of.get((members["tie"], pin)) != tie_net:
                    problems.append(f"{members['tie']} {pin} is not on {tie_net}")

        # Tie net: the cluster's tie output and its spares' inputs only
        for inst, pin in layout.nets.get(tie_net, []):
            if inst == members["tie"] and layout.direction(inst, pin) == "OUTPUT":
                continue
            if inst in members["cells"] and layout.direction(inst, pin) == "INPUT" and pin != "CLK":
                continue
            if inst in members["used"]:
                continue
            problems.append(f"{tie_net} carries {inst} {pin}")

        for inst, kind in sorted(members["cells"].items()):
            for pin, direction in layout.masters.pins[layout.master[inst]].items():
                net = layout.net_of.get((inst, pin))
                if direction == "OUTPUT":
                    if layout.others(net, inst, pin):
                        fault = "is on a chain" if kind == FLOP else "drives a used net"
                        problems.append(f"{inst} {fault}: {pin} is on {net} with "
                                        f"{len(layout.others(net, inst, pin))} other pins")
                elif kind == FLOP and pin == "CLK":
                    if net is None or not layout.others(net, inst, pin):
                        problems.append(f"{inst} CLK is unconnected")
                    elif stage == "placed":
                        if net != root:
                            problems.append(f"{inst} CLK is on {net}, not on the {CLOCK_PORT} port's net")
                    else:
                        if net not in leaves:
                            leaves[net] = clock_fault(layout, net, root)
                        if leaves[net]:
                            problems.append(f"{inst} CLK is off the free-running tree: {leaves[net]}")
                        loads = layout.others(net, inst, pin)
                        macros = [f"{other} {other_pin}" for other, other_pin in loads
                                  if other != "PIN" and layout.masters.kind[layout.master[other]] == "BLOCK"]
                        ports = [other for other, _ in loads if other in registers]
                        for label, names in (("macro clock pins", macros), ("port registers", ports)):
                            if names:
                                problems.append(f"{inst} CLK is on leaf {net} with {len(names)} {label}, "
                                                f"{names[0]} first")
                elif net != tie_net:
                    fault = "is on a chain: SI" if kind == FLOP and pin == "SI" else f"input {pin}"
                    problems.append(f"{inst} {fault} is on {net or 'no net'}, not on {tie_net}")
    if stage == "placed":
        return problems, clusters, []
    flops = sum(list(members["cells"].values()).count(FLOP) for members in clusters.values())
    return problems, clusters, [f"clock: {flops} spare flops on {len(leaves)} leaves, "
                                f"{len(registers)} port registers in the level"]


# ============================================================================
# Reach
# ============================================================================

def reach(layout, clusters):
    # Per complete cluster, the spare centres of each kind and their box,
    # whose distance bounds the cluster's reach from below
    sites = []
    for cluster, members in sorted(clusters.items()):
        points = {}
        for inst, kind in members["cells"].items():
            if inst in layout.centre:
                points.setdefault(kind, []).append(layout.centre[inst])
        if len(points) == len(set(KINDS.values())):
            every = [point for group in points.values() for point in group]
            box = (min(x for x, _ in every), min(y for _, y in every),
                   max(x for x, _ in every), max(y for _, y in every))
            sites.append((cluster, box, list(points.values())))
    if not sites:
        return None

    worst = (-1.0, None, None)
    for name, master in layout.master.items():
        if layout.masters.kind[master] != "CORE" or name.startswith("spare_") or NOT_LOGIC.match(master):
            continue
        x, y = layout.centre[name]
        bounds = sorted((math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])), cluster, groups)
                        for cluster, box, groups in sites)
        best = (math.inf, None)
        for bound, cluster, groups in bounds:
            if bound >= best[0]:
                break
            distance = max(min(math.hypot(px - x, py - y) for px, py in group) for group in groups)
            best = min(best, (distance, cluster))
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    return worst


# ============================================================================
# Report
# ============================================================================

def tables(layout, clusters):
    kinds = list(dict.fromkeys(KINDS.values()))
    lines = ["Spare cells by kind", "", f"{'kind':8}{'master':24}{'cells':>7}"]
    for master, kind in KINDS.items():
        count = sum(list(members["cells"].values()).count(kind) for members in clusters.values())
        lines.append(f"{kind:8}{master:24}{count:7d}")
    ties = sum(members["tie"] is not None for members in clusters.values())
    lines += [f"{'tie':8}{TIE_MASTER:24}{ties:7d}", "", "Spare cells by cluster", "",
              f"{'cluster':11}" + "".join(f"{kind:>6}" for kind in kinds) + f"{'tie':>5}{'cells':>7}{'x_um':>9}{'y_um':>9}"]
    for cluster, members in sorted(clusters.items()):
        names = list(members["cells"]) + ([members["tie"]] if members["tie"] else [])
        placed = [layout.centre[name] for name in names if name in layout.centre]
        x = sum(point[0] for point in placed) / len(placed) if placed else math.nan
        y = sum(point[1] for point in placed) / len(placed) if placed else math.nan
        cells = list(members["cells"].values())
        lines.append(f"{cluster:11}" + "".join(f"{cells.count(kind):6d}" for kind in kinds)
                     + f"{int(members['tie'] is not None):5d}{len(names):7d}{x:9.3f}{y:9.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True, help="largest distance allowed, um")
    parser.add_argument("--stage", choices=("placed", "final"), required=True)
    parser.add_argument("--plan", help="the flow's spares.csv, whose clusters must all be placed")
    parser.add_argument("--used", help="file of spares taken by metal fixes, one name a line")
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()

    level = Path(arguments.def_path).name.split(".")[0]
    lines, problems = [], []
    try:
        layout = Layout(arguments.def_path, Masters(arguments.lef))
        level = layout.level
        unplaced = [name for name in layout.master if name not in layout.centre
                    and layout.masters.kind[layout.master[name]] in ("CORE", "BLOCK")]
        if unplaced:
            raise ReadError(f"{len(unplaced)} cells are not placed, {unplaced[0]} first")
        used = set()
        if arguments.used:
            try:
                used = {line.split("#")[0].strip() for line in Path(arguments.used).read_text().splitlines()}
            except OSError as error:
                raise ReadError(f"can't read {arguments.used}: {error}")
            used.discard("")
            unknown = sorted(name for name in used if name not in layout.master)
            if unknown:
                raise ReadError(f"{len(unknown)} spares listed as used are not in the layout, {unknown[0]} first")
        problems, clusters, facts = check_cells(layout, arguments.stage, used)
        if used:
            facts.append(f"used by fixes: {len(used)} spares, {', '.join(sorted(used))}; "
                         f"their rules are not judged, and each cluster is judged on the rest")
        lines += [f"Spare cells of {level} at stage {arguments.stage}, {arguments.def_path}", ""]
        lines += tables(layout, clusters) + [""] + facts

        if arguments.plan:
            plan = read_plan(arguments.plan)
            for cluster, row in plan.items():
                count = len(clusters[cluster]["cells"]) + len(clusters[cluster]["used"]) \
                    + (clusters[cluster]["tie"] is not None) if cluster in clusters else 0
                if cluster not in clusters:
                    problems.append(f"planned cluster {cluster} ({row['kind']} at {row['x_um']}, "
                                    f"{row['y_um']} um) is not in the layout")
                elif count != int(row["cells"]):
                    problems.append(f"cluster {cluster} has {count} cells, planned {row['cells']}")
            problems += [f"cluster {cluster} is not in the plan" for cluster in clusters if cluster not in plan]
            lines.append(f"plan: {len(plan)} clusters in {arguments.plan}")

        worst = reach(layout, clusters) if clusters else None
        if worst is None:
            problems.append("no cluster has every kind, so no distance is measured")
        else:
            distance, cell, cluster = worst
            lines.append(f"largest distance {distance:.3f} um from {cell} to {cluster} "
                         f"(limit {arguments.reach:g} um)")
            if distance > arguments.reach:
                problems.append(f"largest distance {distance:.3f} um over the limit {arguments.reach:g} um, "
                                f"from {cell} to {cluster}")
        if arguments.stage == "placed":
            lines.append("note: the rule on leaves of port registers and macros is not judged, "
                         "because the placed DEF has no clock tree yet")
    except ReadError as error:
        problems.append(str(error))
        worst, clusters = None, {}

    lines += [f"SPARES FAIL {level}: {problem}" for problem in problems]
    if problems:
        lines.append(f"SPARES FAIL {level}: {len(problems)} problems")
    else:
        spares = sum(len(members["cells"]) for members in clusters.values())
        lines.append(f"SPARES PASS {level}: {len(clusters)} clusters, {spares} spares, "
                     f"largest distance {worst[0]:.3f} um (limit {arguments.reach:g})")
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text("\n".join(lines) + "\n")
        lines = [line for line in lines if line.startswith(("clock", "largest", "plan", "note", "used", "SPARES"))]
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
