#!/usr/bin/env python3
# ============================================================================
# slice_outline.py : slice utilization and aspect from its DEF
# ============================================================================

# Seen to fail on a bad input: the slice's floorplan DEF, whose cells are not
# yet placed, gives "OUTLINE FAIL: ... declares 22290 components and places
# 1620" and exit 1.

import argparse
import sys

from layout_figures import FILL, Def, ReadError, footprint, lef_sizes

UTILIZATION_MIN = 56.0
ASPECT_RANGE = (1.0, 1.5)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    try:
        layout = Def(arguments.def_path)
        sizes = lef_sizes(arguments.lef)
        x0, y0, x1, y1 = layout.core()
        core_area = (x1 - x0) * (y1 - y0)
        cells = 0.0
        for name, master, x, y, orientation in layout.components:
            if FILL.match(master):
                continue
            if master not in sizes:
                raise ReadError(f"no LEF size for {master} ({name})")
            width, height = footprint(sizes[master], orientation)
            cells += width * height
    except ReadError as error:
        print(f"OUTLINE FAIL: {error}")
        return 1

    die_x0, die_y0, die_x1, die_y1 = layout.die
    width, height = die_x1 - die_x0, die_y1 - die_y0
    aspect = max(width, height) / min(width, height)
    utilization = 100.0 * cells / core_area

    print(f"die {width:.3f} x {height:.3f} um, core {x1 - x0:.3f} x {y1 - y0:.3f} um, "
          f"cells and macros {cells:.1f} um2 of {core_area:.1f} um2")
    failures = []
    if round(utilization, 1) < UTILIZATION_MIN:
        failures.append(f"utilization {utilization:.1f}% (at least {UTILIZATION_MIN:.1f}%)")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        failures.append(f"aspect 1:{aspect:.3f} (1:{ASPECT_RANGE[0]} to 1:{ASPECT_RANGE[1]})")
    if failures:
        print(f"OUTLINE FAIL: {', '.join(failures)}")
        return 1
    print(f"OUTLINE PASS: utilization {utilization:.1f}% (at least {UTILIZATION_MIN:.1f}%), "
          f"aspect 1:{aspect:.3f} (1:{ASPECT_RANGE[0]} to 1:{ASPECT_RANGE[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
