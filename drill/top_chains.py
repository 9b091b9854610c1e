#!/usr/bin/env python3
# ============================================================================
# top_chains.py : top chain report for a slice with changed chains
# ============================================================================

# Seen to fail on a bad input: given the slice's reports the wrong way round,
# it stops with "CHAINS FAIL: top chain 2 runs through 1323 slice flops, the
# slice's chain 2 held 1324", exit 1.

import argparse
import sys
from pathlib import Path


def fail(text):
    print(f"CHAINS FAIL: {text}")
    sys.exit(1)


def read_rows(path, fields):
    if not path.is_file():
        fail(f"no chain report at {path}")
    lines = path.read_text().splitlines()
    rows = []
    for line in lines[1:]:
        parts = line.split()
        if len(parts) != fields:
            fail(f"can't read '{line}' in {path}")
        rows.append(parts)
    if not rows:
        fail(f"{path} lists no chain")
    return lines[0], rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True)
    parser.add_argument("--slice-before", type=Path, required=True)
    parser.add_argument("--slice-after", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    header, top_rows = read_rows(arguments.top, 5)
    _, before_rows = read_rows(arguments.slice_before, 2)
    _, after_rows = read_rows(arguments.slice_after, 2)
    before = {int(index): int(flops) for index, flops in before_rows}
    after = {int(index): int(flops) for index, flops in after_rows}
    if sorted(before) != sorted(after) or sorted(before) != list(range(len(before))):
        fail("the slice reports do not list the same chains from 0")

    # Each slice instance takes four top chains in order, one a slice chain.
    lines = [header]
    changed = 0
    for chain, through, flops, length, inverted in top_rows:
        flops, length = int(flops), int(length)
        if through.startswith("u_slice"):
            slice_chain = int(chain) % len(before)
            if flops != before[slice_chain]:
                fail(f"top chain {chain} runs through {flops} slice flops, the slice's chain {slice_chain} "
                     f"held {before[slice_chain]}")
            grown = after[slice_chain] - flops
            if grown:
                changed += 1
                flops += grown
                length += grown
                if grown % 2:
                    inverted = "no" if inverted == "yes" else "yes"
        lines.append(f"{chain:<6} {through:<11} {flops:>4} {length:>7} {inverted:>9}")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"CHAINS DONE: {len(top_rows)} top chains, {changed} through changed slice chains, {arguments.out}")


if __name__ == "__main__":
    main()
