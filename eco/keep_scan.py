#!/usr/bin/env python3
# ============================================================================
# keep_scan.py : scan connections of the released slice on a new netlist
# ============================================================================

# The patched RTL's netlist has plain flops. Each flop that the released
# slice has takes that slice's scan master, scan enable and chain order, and
# each chain ends on the same scan_out port, so that the layout keeps its
# chains when it takes on the new netlist. Flops that only the new netlist
# has stay plain here and are stitched in the layout.

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PASS_THROUGH = ("BUF", "HB")
INVERTERS = ("INV",)


def fail(text):
    print(f"KEEP_SCAN FAIL: {text}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    text = path.read_text()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances[plain(name)] = (master, pins, match.span())
    return text, instances


def drivers(instances):
    driven = {}
    for name, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "H", "L", "GCLK"):
                driven[net] = (name, pin)
    return driven


# Source of a scan input through buffers and inverter pairs: a flop's name
# or a port's net
def scan_source(net, instances, driven):
    start = net
    inverted = False
    for _ in range(100):
        if net not in driven:
            break
        name, pin = driven[net]
        master = instances[name][0]
        if pin == "QN" and master.startswith(("SDF", "DFF")):
            if inverted:
                fail(f"scan net {start} is the inverse of {name}/QN")
            return ("flop", name)
        if master.startswith(PASS_THROUGH + INVERTERS) and pin == "Y":
            inverted ^= master.startswith(INVERTERS)
            net = instances[name][1]["A"]
            continue
        fail(f"scan net {net} is driven by {master} {name}/{pin}, not a buffer, an inverter or a flop")
    if inverted or net in driven:
        fail(f"scan net {start} does not trace to a flop or a port")
    return ("port", net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", type=Path, required=True, help="netlist of the released layout")
    parser.add_argument("--patched", type=Path, required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--chains", type=int, default=4)
    args = parser.parse_args()

    _, released = read_netlist(args.released)
    released_driven = drivers(released)
    text, patched = read_netlist(args.patched)
    patched_driven = drivers(patched)

    # Scan connections of the released flops
    scan = {}
    for name, (master, pins, _) in released.items():
        if not master.startswith("SDF"):
            continue
        enable = scan_source(pins["SE"], released, released_driven)
        if enable != ("port", "scan_en"):
            fail(f"{name}/SE comes from {enable}, not scan_en")
        scan[name] = (master, scan_source(pins["SI"], released, released_driven))
    ends = {}
    for chain in range(args.chains):
        port = f"scan_out[{chain}]"
        source = scan_source(port, released, released_driven) if port in released_driven else None
        if source is None or source[0] != "flop":
            fail(f"{port} is not driven from a flop in {args.released}")
        ends[port] = source[1]

    # Output pin of each flop in the patched netlist
    output = {}
    for name, (master, pins, _) in patched.items():
        if master.startswith("DFF"):
            if "QN" not in pins:
                fail(f"{name} ({master}) has no QN pin")
            output[name] = pins["QN"]
    missing = sorted(set(scan) - set(output))
    if missing:
        fail(f"{len(missing)} scan flops of the released slice are not in the patched netlist, such as {missing[0]}")

    def source_net(source):
        kind, name = source
        return output[name] if kind == "flop" else name

    def escaped(net):
        return f"\\{net} " if re.search(r"[^\w\[\]]", net) else net

    # Edits from the end of the text, so that earlier spans stay valid
    edits = []
    for name, (master, source) in scan.items():
        old_master, pins, span = patched[name]
        body = text[span[0]:span[1]]
        body = body.replace(old_master, master, 1)
        body = re.sub(r"\s*\);$", f",\n    .SE(scan_en),\n    .SI({escaped(source_net(source))})\n  );", body)
        edits.append((span, body))
    for port, flop in ends.items():
        if port not in patched_driven:
            fail(f"{port} has no driver in {args.patched}")
        driver, pin = patched_driven[port]
        master, pins, span = patched[driver]
        if not master.startswith("BUF"):
            fail(f"{port} is driven by {master} in {args.patched}, not by a buffer")
        body = text[span[0]:span[1]]
        body = re.sub(r"\.A\([^()]*\)", f".A({escaped(output[flop])})", body)
        edits.append((span, body))
    for (start, end), body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]

    args.out.write_text(text)
    new_flops = sorted(set(output) - set(scan))
    print(f"KEEP_SCAN DONE: {len(scan)} flops keep their chains, {len(ends)} chain ends, "
          f"{len(new_flops)} new flops left plain, written to {args.out}")


if __name__ == "__main__":
    main()
