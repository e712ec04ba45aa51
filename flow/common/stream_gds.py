#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--copy-pins", action="store_true", help="copy pin shapes from datatype 16 to 20")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# the technology's DEF reading rules, with our own LEF paths. Relative
# paths would count from the DEF's folder.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# cell and macro geometry fills the empty cells that the DEF left
for gds in args.gds:
    layout.read(gds)

empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    sys.exit(f"stream: {len(empty)} cells have no layout, among them {', '.join(sorted(empty)[:5])}")

# A partition's pins sit on datatype 16 only, where the top's wires are not
# seen to join them, so they are drawn on 20 as well.
if args.copy_pins:
    copied = 0
    for metal in range(68, 73):
        pin = layout.find_layer(metal, 16)
        if pin is None:
            continue
        drawing = layout.layer(metal, 20)
        shapes = top.shapes(pin)
        for shape in shapes.each():
            top.shapes(drawing).insert(shape)
            copied += 1
    print(f"stream: {copied} pin shapes copied to datatype 20")


# library cells that the design does not use
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in unused:
    layout.prune_cell(index, -1)
# no time stamps, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"stream: {args.out} written, top cell {top.name}")
