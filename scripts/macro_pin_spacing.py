import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--macros", nargs="+", required=True, help="cell names of the macros")
parser.add_argument("--layer", type=int, default=40, help="GDS layer of M4")
parser.add_argument("--pin-datatype", type=int, default=251)
parser.add_argument("--spacing", type=float, default=0.040, help="end-to-end spacing of the layer in um")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# READ
layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
drawn = layout.find_layer(arguments.layer, 0)
pins = layout.find_layer(arguments.layer, arguments.pin_datatype)
if drawn is None or pins is None:
    sys.exit(f"FAIL macro-spacing: {arguments.gds} has no layer {arguments.layer}/0 or its pin datatype")

# SHAPES
# Our metal is every drawn shape of the layer. A macro's supply rails are the long shapes among its pins; its
# signal pins are left out, since each stands 24 nm from a rail inside the macro's own abstract.
wires = db.Region(top.begin_shapes_rec(drawn))
rails = db.Region()
macro_count = 0
for name in arguments.macros:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"FAIL macro-spacing: no cell {name} in {arguments.gds}")
    shapes = db.Region(cell.begin_shapes_rec(pins)).with_bbox_width(int(1.0 / layout.dbu), 10 ** 9, False)
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            rails += shapes.transformed(instance.trans)
            macro_count += 1
if macro_count == 0 or rails.is_empty():
    sys.exit("FAIL macro-spacing: no macro instance or no supply rail found")

# CHECK
# Horizontal end-to-end spacing between our wires and the rails, as the layer's rule measures it.
limit = round(arguments.spacing / layout.dbu)
pairs = wires.separation_check(rails, limit, False, db.Metrics.Projection)
pairs = [pair for pair in pairs.each() if pair.first.dx() == 0 and pair.second.dx() == 0]
with open(arguments.report, "w") as report:
    for pair in pairs:
        box = pair.bbox()
        report.write(f"{box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
                     f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}\n")
verdict = "PASS" if not pairs else "FAIL"
print(f"{verdict} macro-spacing: {len(pairs)} wire ends closer than {arguments.spacing * 1000:.0f} nm to the "
      f"M4 supply rails of {macro_count} macros")
sys.exit(0 if not pairs else 1)
