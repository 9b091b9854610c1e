#!/usr/bin/env python3
# ============================================================================
# top_channels.py : channel widths around the slices in the top DEF
# ============================================================================

# Seen to fail on a bad input: the slice's own DEF, which holds no slice
# instance, gives "CHANNELS FAIL: no mxq_slice instance in ..." and exit 1.

import argparse
import sys

from layout_figures import Def, ReadError, footprint, lef_sizes

CHANNEL_MAX = 8.0
SLICES = 8


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    try:
        layout = Def(arguments.def_path)
        sizes = lef_sizes(arguments.lef)
        boxes = {}
        for name, master, x, y, orientation in layout.components:
            if master == "mxq_slice":
                width, height = footprint(sizes["mxq_slice"], orientation)
                boxes[name] = (x, y, x + width, y + height)
        if len(boxes) != SLICES:
            raise ReadError(f"{len(boxes)} mxq_slice instances in {arguments.def_path}, not {SLICES}"
                            if boxes else f"no mxq_slice instance in {arguments.def_path}")
    except (ReadError, KeyError) as error:
        print(f"CHANNELS FAIL: {error}")
        return 1

    # Free distance from each slice edge to the next slice or the die edge.
    # The gap between the two columns is the spine, which holds the top's
    # logic and is not a plain channel.
    die_x0, die_y0, die_x1, die_y1 = layout.die
    channels = {}
    spine = []
    for name, (x0, y0, x1, y1) in sorted(boxes.items()):
        north = [other[1] - y1 for other in boxes.values() if other[1] >= y1 and overlap(x0, x1, other[0], other[2])]
        south = [y0 - other[3] for other in boxes.values() if other[3] <= y0 and overlap(x0, x1, other[0], other[2])]
        east = [other[0] - x1 for other in boxes.values() if other[0] >= x1 and overlap(y0, y1, other[1], other[3])]
        west = [x0 - other[2] for other in boxes.values() if other[2] <= x0 and overlap(y0, y1, other[1], other[3])]
        spine += east + west
        for side, gaps, edge in (("north", north, die_y1 - y1), ("south", south, y0 - die_y0),
                                 ("east", east, die_x1 - x1), ("west", west, x0 - die_x0)):
            if side in ("east", "west") and gaps:
                continue
            channels[f"{name} {side}"] = min(gaps) if gaps else edge

    failures = []
    for label, width in channels.items():
        print(f"{label:16} {width:8.3f} um")
        if width > CHANNEL_MAX:
            failures.append(f"{label} {width:.3f} um")
    if spine:
        print(f"spine            {min(spine):8.3f} um (top logic, not judged)")
    widest = max(channels.values())
    if failures:
        print(f"CHANNELS FAIL: {', '.join(failures)} over {CHANNEL_MAX:.1f} um")
        return 1
    print(f"CHANNELS PASS: widest channel {widest:.3f} um (at most {CHANNEL_MAX:.1f} um), "
          f"{len(channels)} slice edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
