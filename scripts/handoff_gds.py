#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py : contents of a merged GDS against its blocks' own
# ============================================================================

# Seen to fail on a bad input: with the slice's GDS given as the top's, the
# run prints "GDS FAIL: rona_mxq.gds has top cell mxq_slice, not rona_mxq"
# and exits 1.

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


class LayoutError(Exception):
    pass


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def lef_size(path, macro):
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"^MACRO {re.escape(macro)}\n.*?^\s*SIZE (\S+) BY (\S+) ;", text, re.M | re.S)
    if not match:
        raise LayoutError(f"no size of {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def content(layout, cell):
    # Shapes per layer and child instances by cell, one level deep
    shapes = Counter()
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = Counter()
    for instance in cell.each_inst():
        children[instance.cell.name] += instance.size()
    return shapes, children


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("CELL", "COUNT", "GDS"))
    parser.add_argument("--empty", action="append", default=[])
    arguments = parser.parse_args()

    try:
        layout = read(arguments.gds)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [arguments.top]:
            raise LayoutError(f"{arguments.gds.split('/')[-1]} has top cell {', '.join(tops)}, not {arguments.top}")
        top = layout.cell(arguments.top)
        box = top.dbbox()
        width, height = lef_size(arguments.lef, arguments.top)
        if abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
            raise LayoutError(f"{arguments.top} spans {box.width():.3f} x {box.height():.3f} um, "
                              f"not the abstract's {width:.3f} x {height:.3f}")

        # Placed copies of every cell below the top
        placed = Counter()
        for iterator in top.begin_instances_rec():
            placed[iterator.inst_cell().name] += 1

        lines = []
        for name, count, path in arguments.block:
            if placed[name] != int(count):
                raise LayoutError(f"{placed[name]} placed {name}, not {count}")
            cell = layout.cell(name)
            if cell.is_empty() or cell.is_ghost_cell():
                raise LayoutError(f"{name} is placed without its layout")

            # The merged copy must hold the block's own layout, shape for shape.
            own = read(path)
            if [cell.name for cell in own.top_cells()] != [name]:
                raise LayoutError(f"{path} is not the layout of {name}")
            if content(layout, cell) != content(own, own.cell(name)):
                raise LayoutError(f"{name} in {arguments.gds} differs from {path}")
            lines.append(f"{count} {name} equal to {path.split('/')[-1]}")

        # Cells that the kit has no layout for stay empty, and no other may.
        empty = sorted({layout.cell(index).name for index in top.called_cells()
                        if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()})
        unexpected = [name for name in empty if name not in arguments.empty]
        if unexpected:
            raise LayoutError(f"no layout for {', '.join(unexpected)}")
        for name in empty:
            lines.append(f"{placed[name]} {name} empty, as allowed")
    except (LayoutError, RuntimeError) as error:
        print(f"GDS FAIL: {error}")
        return 1

    print(f"GDS PASS {arguments.top}: " + ", ".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
