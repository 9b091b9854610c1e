#!/usr/bin/env python3
# ============================================================================
# spare_map.py : picture of a level with its spare clusters marked
# ============================================================================

# Reads a level's DEF and the LEFs of its masters, and draws the outline,
# the macros, the standard cells in grey and the spare cells in red, with
# each cluster's name beside it, into a PNG through KLayout's view.
#
# Seen to fail on a bad input: a DEF without spare cells stops with
# "SPARE MAP FAIL: no spare_* cell in FILE" and exit 1.

import argparse
import gzip
import re
import sys

import klayout.db as kdb
import klayout.lay as klay


def fail(text):
    print(f"SPARE MAP FAIL: {text}")
    sys.exit(1)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as stream:
                return stream.read()
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    text = read_text(args.def_file)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not die or not section:
        fail(f"no units, die area or COMPONENTS in {args.def_file}")
    scale = int(units.group(1))
    sizes = lef_sizes(args.lef)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(["outline", "macro", "cell", "spare", "label"], start=1)}
    x0, y0, x1, y1 = (int(value) * 1000 // scale for value in die.groups())
    frame = max(100, (x1 - x0) // 400)
    for box in (kdb.Box(x0, y0, x1, y0 + frame), kdb.Box(x0, y1 - frame, x1, y1),
                kdb.Box(x0, y0, x0 + frame, y1), kdb.Box(x1 - frame, y0, x1, y1)):
        top.shapes(layers["outline"]).insert(box)

    clusters = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"master {master} of {name} is in no LEF")
        width, height, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) * 1000 // scale, int(y) * 1000 // scale
        box = kdb.Box(left, bottom, left + int(width * 1000), bottom + int(height * 1000))
        if kind == "BLOCK":
            top.shapes(layers["macro"]).insert(box)
        elif name.startswith("spare_"):
            top.shapes(layers["spare"]).insert(box)
            cluster = re.match(r"spare_(c\d+)", name)
            if cluster:
                clusters.setdefault(cluster.group(1), []).append(box)
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            top.shapes(layers["cell"]).insert(box)
    if not clusters:
        fail(f"no spare_* cell in {args.def_file}")
    # Each cluster also gets a marker around its cells, so that it shows at
    # the top's scale, and its name on the side towards the die's middle.
    label_size = max(1000, (x1 - x0) // 40)
    margin = max(500, (x1 - x0) // 120)
    for cluster, boxes in sorted(clusters.items()):
        bound = kdb.Box()
        for box in boxes:
            bound += box
        top.shapes(layers["spare"]).insert(bound.enlarged(margin, margin))
        y = bound.center().y
        if bound.center().x > (x0 + x1) // 2:
            x = bound.left - margin - label_size * (len(cluster) + 1) * 2 // 3
        else:
            x = bound.right + margin + label_size // 3
        top.shapes(layers["label"]).insert(kdb.Text(cluster, kdb.Trans(x, y)))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", str(label_size / 1000.0))
    index = view.show_layout(layout, False)
    styles = {"outline": ("#000000", True), "macro": ("#8fb8de", True), "cell": ("#c8c8c8", True),
              "spare": ("#d62020", True), "label": ("#a00000", True)}
    for name, layer in layers.items():
        info = layout.get_info(layer)
        properties = klay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        color, filled = styles[name]
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.width, height)
    print(f"spare map: {len(clusters)} clusters drawn to {args.out}")


if __name__ == "__main__":
    main()
