import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEF")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
parser.add_argument("--black-box", nargs="*", default=[], help="macros with no layout: written as empty cells")
parser.add_argument("--top", required=True)
arguments = parser.parse_args()

# READ THE ROUTED DEF
# Standard cells come from their layouts. The DEF's own pins are written on the pin datatype with labels.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.macro_layout_files = [os.path.abspath(path) for path in arguments.gds]
config.macro_resolution_mode = 0
config.produce_obstructions = False
config.produce_lef_pins = True
options.lefdef_config = config

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"no top cell {arguments.top} in {arguments.def_file}")

# MACROS AS BLACK BOXES
# A macro with no layout is written as an empty cell under its own name, placed where the DEF puts it: the
# integrator merges the kit's layout of that cell, and the sign-off takes its pins from the macro's LEF. The
# shapes that the reader drew from the LEF are removed, so that no abstract counts as drawn metal.
for name in arguments.black_box:
    target = layout.cell(name)
    if target is None:
        continue
    for child in list(target.each_child_cell()):
        layout.delete_cell_rec(child)
    target.clear_shapes()
    target.clear_insts()

# CHECK THE CELLS
# Every cell placed in the top is either drawn or one of the named black boxes.
empty = []
black_box = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in arguments.black_box:
        black_box.append(cell.name)
    elif cell.is_empty():
        empty.append(cell.name)
if empty:
    sys.exit("cells without a layout: " + " ".join(sorted(empty)))
missing = sorted(set(arguments.black_box) - set(black_box))
if missing:
    sys.exit("macros not found in the design: " + " ".join(missing))

# WRITE
# Only the top and the cells below it are written, without the unused library cells. No time stamps are
# written, so that the same database always gives the same bytes.
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.no_empty_cells = False
layout.write(arguments.out, save)
print(f"GDS {arguments.out}: {len(list(top.each_child_cell()))} cells, black boxes {' '.join(sorted(black_box))}")
