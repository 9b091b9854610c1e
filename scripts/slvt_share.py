#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells in each level's final netlist
# ============================================================================

# Seen to fail on a bad input: the slice netlist with its RVT cells renamed
# to SLVT (sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /') gives "SLVT FAIL: mxq_slice
# 93.0% (at most 35%)" and exit 1.

import argparse
import re
import sys
from pathlib import Path

SHARE_MAX = 35.0

# Fill, decap and tap cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.M)


def count(path):
    text = Path(path).read_text()
    flavours = {"R": 0, "L": 0, "SL": 0}
    for cell, flavour in CELL.findall(text):
        if not PHYSICAL.match(cell):
            flavours[flavour] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=PATH")
    arguments = parser.parse_args()

    failures = []
    figures = []
    for item in arguments.netlist:
        level, _, path = item.partition("=")
        if not Path(path).is_file():
            print(f"SLVT FAIL: no netlist for {level} at {path}")
            return 1
        flavours = count(path)
        total = sum(flavours.values())
        if total == 0:
            print(f"SLVT FAIL: no ASAP7 cells in {path}")
            return 1
        share = 100.0 * flavours["SL"] / total
        print(f"{level:10} {total:7d} cells: RVT {flavours['R']:6d}, LVT {flavours['L']:6d}, "
              f"SLVT {flavours['SL']:6d} ({share:.1f}%)")
        figures.append(f"{level} {share:.1f}%")
        if share > SHARE_MAX:
            failures.append(f"{level} {share:.1f}%")

    if failures:
        print(f"SLVT FAIL: {', '.join(failures)} (at most {SHARE_MAX:.0f}%)")
        return 1
    print(f"SLVT PASS: {', '.join(figures)} (at most {SHARE_MAX:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
