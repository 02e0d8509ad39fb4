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
parser.add_argument("--abstract", nargs="*", default=[], help="macros with no layout: drawn from their LEF")
parser.add_argument("--top", required=True)
arguments = parser.parse_args()

# READ THE ROUTED DEF
# Standard cells come from their layouts. A macro with no layout keeps the abstract that its LEF gives: the
# outline and the pin shapes on the pin datatype with labels, and no drawn metal, so that the deck sees the
# macro as a black box and the router's wires end on its pins.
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

# MACRO ABSTRACTS
# Each macro's LEF alone is read with LEF geometry always produced, and its shapes go into the macro's cell.
for name in arguments.abstract:
    target = layout.cell(name)
    if target is None:
        continue
    lef_options = technology.load_layout_options
    lef_config = lef_options.lefdef_config
    lef_config.lef_files = [os.path.abspath(arguments.lef[0])]
    lef_config.macro_resolution_mode = 1
    lef_config.produce_obstructions = False
    lef_options.lefdef_config = lef_config
    macro_lefs = [path for path in arguments.lef[1:] if os.path.basename(path).startswith(name)]
    if not macro_lefs:
        sys.exit(f"no LEF for the macro {name}")
    source_layout = db.Layout()
    source_layout.dbu = layout.dbu
    source_layout.read(macro_lefs[0], lef_options)
    source = source_layout.cell(name)
    if source is None:
        sys.exit(f"{macro_lefs[0]} has no macro {name}")
    target.clear()
    target.copy_shapes(source)

# CHECK THE CELLS
# Every cell placed in the top is either drawn or one of the named abstracts.
empty = []
abstract = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in arguments.abstract:
        abstract.append(cell.name)
    elif cell.is_empty():
        empty.append(cell.name)
if empty:
    sys.exit("cells without a layout: " + " ".join(sorted(empty)))
missing = sorted(set(arguments.abstract) - set(abstract))
if missing:
    sys.exit("macros not found in the design: " + " ".join(missing))

# WRITE
# Only the top and the cells below it are written, without the unused library cells.
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(arguments.out)
print(f"GDS {arguments.out}: {len(list(top.each_child_cell()))} cells, abstracts {' '.join(sorted(abstract))}")
