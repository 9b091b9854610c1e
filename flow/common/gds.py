# ============================================================================
# gds.py : routed DEF to GDS, merged with the cells' layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

# The platform's layer map is kept. LEF paths are given in full, because the
# technology's own paths count from the DEF's folder, and a via cell missing
# through them is only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The DEF leaves every cell empty. Each GDS fills those still empty, and a
# cell that an earlier file has drawn keeps that layout.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for gds in args.gds:
    layout.read(gds, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if allowed and allowed.fullmatch(cell.name):
            continue
        missing.append(cell.name)
if missing:
    print("gds: no layout for " + ", ".join(sorted(missing)), file=sys.stderr)
    sys.exit(1)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Port shapes come out on the pin datatype alone. They are copied to the
# drawing datatype, so that a wire of the level above that ends on a pin
# meets metal.
pin_datatype = 251
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 0)
    copied += top.shapes(source).size()
    top.shapes(target).insert(top.shapes(source))

layout.write(args.out)
print(f"gds: {args.out}, top {top.name}, {len(list(top.called_cells()))} cells, "
      f"{copied} pin shapes copied to drawing")
