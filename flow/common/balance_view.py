#!/usr/bin/env python3
"""Copy of a block's timing view whose clock tree paths are its port registers'.

The top's clock tree builder and clock reports take a block's insertion delay
from the min_clock_tree_path and max_clock_tree_path tables of its clock pin,
which span the block's whole tree: the builder balances on the shortest path
and the reports on the middle of both. This copy shifts the min table by the
difference between the port registers' mean insertion and the tree's
earliest arrival, and the max table by the difference to the tree's latest
arrival, both read from the block's clock report at the view's corner, so
that both tables give the port registers' mean at the report's slew and the
top balances the clock pin on the registers that talk to it. Every other
line of the view is kept.

Seen to fail on a bad input: a report without its "port registers" row stops
with "balance view: no port registers row in REPORT" and exit 1.
"""
import argparse
import re
import sys


def fail(text):
    print(f"balance view: {text}")
    sys.exit(1)


def report_rows(path):
    rows = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^(port registers|whole tree)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", line)
            if match:
                rows[match.group(1)] = (float(match.group(3)), float(match.group(4)), float(match.group(5)))
    for name in ("port registers", "whole tree"):
        if name not in rows:
            fail(f"no {name} row in {path}")
    return rows


def shift_values(block, delta):
    def shift(match):
        numbers = [float(value) for value in match.group(1).replace(" ", "").split(",")]
        return 'values("' + ",".join(f"{value + delta:.2f}" for value in numbers) + '")'
    return re.sub(r'values\("([^"]*)"\)', shift, block)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = report_rows(arguments.report)
    delta = {"min": rows["port registers"][2] - rows["whole tree"][0],
             "max": rows["port registers"][2] - rows["whole tree"][1]}

    with open(arguments.view) as stream:
        text = stream.read()
    changed = 0
    for kind in ("min", "max"):
        pattern = re.compile(r"(timing\(\)\s*\{\s*timing_sense\s*:\s*positive_unate;\s*timing_type\s*:\s*"
                             + kind + r"_clock_tree_path;.*?\n\s*\}\s*\n\s*\})", re.S)
        blocks = pattern.findall(text)
        if len(blocks) != 1:
            fail(f"{len(blocks)} {kind}_clock_tree_path groups in {arguments.view}, expected 1")
        text = text.replace(blocks[0], shift_values(blocks[0], delta[kind]))
        changed += 1
    with open(arguments.out, "w") as stream:
        stream.write(text)
    print(f"balance view: {arguments.out}, clock tree paths shifted by {delta['min']:+.1f} ps (min) "
          f"and {delta['max']:+.1f} ps (max) to the port registers' mean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
