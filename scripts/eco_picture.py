#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : cells that an ECO added, over the released slice
# ============================================================================

# Draws every placed cell of the ECO's DEF as a box: cells that the start DEF
# also has in grey, new cells in red, cells whose master changed in orange,
# the register files in blue and fillers left out. Needs KLayout's Python module.

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def components(path):
    text = path.read_text()
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    return {match.group(1): (match.group(2), int(match.group(3)), int(match.group(4)))
            for match in COMPONENT.finditer(text[start:end])}


def die(path):
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", path.read_text(), re.M)
    if not match:
        sys.exit(f"PICTURE FAIL: no DIEAREA in {path}")
    return [int(value) for value in match.groups()]


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in lef.read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", type=Path, required=True)
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--mark-um", type=float, default=0.0,
                        help="draw new and resized cells this much larger on each side, to see them")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    before = components(args.start)
    after = components(args.layout)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "start", "new", "resized", "memory"], 1)}
    x0, y0, x1, y1 = die(args.layout)
    top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))
    counts = {"start": 0, "new": 0, "resized": 0, "memory": 0}
    for name, (master, x, y) in after.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            sys.exit(f"PICTURE FAIL: no LEF size for {master}")
        width, height = sizes[master]
        kind = "memory" if master.startswith("fakeregfile") else "start" if name in before else "new"
        if kind == "start" and before[name][0] != master:
            kind = "resized"
        counts[kind] += 1
        mark = round(args.mark_um * 1000) if kind in ("new", "resized") else 0
        top.shapes(layers[kind]).insert(db.Box(x - mark, y - mark, x + round(width * 1000) + mark,
                                               y + round(height * 1000) + mark))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "eco"
    colours = {"die": 0x000000, "start": 0xb0b0b0, "memory": 0x3060c0, "resized": 0xf08000, "new": 0xd01010}
    for kind, colour in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(str(args.out), args.width, height)
    print(f"PICTURE DONE: {counts['start']} start cells, {counts['new']} new cells, {counts['resized']} resized, "
          f"{counts['memory']} register files, {args.out}")


if __name__ == "__main__":
    main()
