"""Streams a routed DEF to GDS with the cells' own layouts placed as instances."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
parser.add_argument("--gds", action="append", default=[], help="cell layouts")
parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
parser.add_argument("--top", required=True)
parser.add_argument("output")
args = parser.parse_args()

# reader settings from the technology, with this flow's LEF files
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.paths_relative_to_cwd = True

# cells with a FOREIGN layout are taken from the cell libraries, never drawn from their LEF
config.macro_resolution_mode = 0
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)

# one top cell, the design
tops = [layout.cell(index).name for index in layout.each_top_cell()]
if tops != [args.top]:
    sys.exit(f"expected the single top cell {args.top}, found {tops}")
top = layout.cell(args.top)

# every placed cell has a layout, unless it is allowed to stand empty
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.bbox().empty() and not (allowed and allowed.fullmatch(cell.name)):
        empty.add(cell.name)
if empty:
    sys.exit(f"cells without a layout: {', '.join(sorted(empty))}")

# the routing must have come through with its vias
library_cells = {cell.name for library in libraries for cell in library.each_cell()}
cuts = 0
for index in layout.layer_indexes():
    if re.fullmatch(r"V\d", layout.get_info(index).name or ""):
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells([cell.cell_index() for cell in layout.each_cell() if cell.name in library_cells])
        cuts += sum(1 for _ in shapes.each())
if cuts == 0:
    sys.exit("the top cell holds no via: the technology LEF was not read")

layout.write(args.output)
print(f"wrote {args.output}: {top.child_instances()} instances, {cuts} cuts outside the cells")
