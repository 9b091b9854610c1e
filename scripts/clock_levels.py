#!/usr/bin/env python3
# ============================================================================
# clock_levels.py : clock skew and insertion per level and across levels
# ============================================================================

# Seen to fail on a bad input: with the fast corner's session folder removed
# the run prints "CLOCK FAIL: no clock arrivals for func fast" and exits 1.

import argparse
import csv
import sys
from pathlib import Path


def read(path, label):
    if not path.is_file():
        raise ValueError(f"no clock arrivals for {label}")
    with path.open() as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise ValueError(f"{path} is empty")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat sessions")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--limit-ns", type=float, default=0.030)
    arguments = parser.parse_args()

    failures = []
    worst = 0.0
    try:
        for corner in arguments.corner:
            session = arguments.flat / f"func_{corner}"
            if not (session / "done").is_file():
                raise ValueError(f"no clock arrivals for func {corner}")
            groups = read(session / "clocks.csv", f"func {corner}")
            pairs = read(session / "pairs.csv", f"func {corner}")

            # Levels
            print(f"corner {corner}: clock arrival at the flops, ns")
            print(f"  {'group':14} {'flops':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7} {'own tree':>8}")
            for row in groups:
                own = "" if row["entry_ns"] == "none" else f"{float(row['mean_ns']) - float(row['entry_ns']):8.4f}"
                print(f"  {row['group']:14} {int(row['sinks']):6d} {float(row['min_ns']):7.4f} "
                      f"{float(row['mean_ns']):7.4f} {float(row['max_ns']):7.4f} {float(row['skew_ns']):7.4f} {own}")
            slices = [row for row in groups if row["group"].startswith("slice")]
            if len(slices) != 8 or not any(row["group"] == "top" for row in groups):
                raise ValueError(f"func {corner} lacks the top or a slice among its clock groups")

            # Station and slice register pairs
            for row in pairs:
                if row["station_minus_slice_min_ns"] == "none" or int(row["pairs"]) == 0:
                    raise ValueError(f"no station pair found for slice {row['slice']} {row['direction']} at {corner}")
                low = float(row["station_minus_slice_min_ns"])
                high = float(row["station_minus_slice_max_ns"])
                spread = max(abs(low), abs(high))
                worst = max(worst, spread)
                print(f"  slice {row['slice']} {row['direction']:4} {int(row['pairs']):4d} pairs, "
                      f"station minus slice {low:+.4f} to {high:+.4f} ns")
                if spread > arguments.limit_ns:
                    failures.append(f"slice {row['slice']} {row['direction']} at {corner} {spread:.4f} ns")
    except (ValueError, KeyError) as error:
        print(f"CLOCK FAIL: {error}")
        return 1

    if failures:
        print(f"CLOCK FAIL: {', '.join(failures)} over {arguments.limit_ns:.3f} ns")
        return 1
    print(f"CLOCK PASS: station to slice register at most {worst:.4f} ns apart "
          f"(at most {arguments.limit_ns:.3f} ns) at {', '.join(arguments.corner)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
