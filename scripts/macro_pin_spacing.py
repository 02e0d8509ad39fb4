import argparse
import os
import sys

import klayout.db as db

from macro_rails import macro_rails

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--macros", nargs="+", required=True, help="cell names of the macros")
parser.add_argument("--layer", type=int, default=40, help="GDS layer of M4")
parser.add_argument("--pin-datatype", type=int, default=251)
parser.add_argument("--spacing", type=float, default=0.040, help="end-to-end spacing of the layer in um")
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                    help="the kit's folder, with the macros' LEF and the layer map")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# READ
layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
drawn = layout.find_layer(arguments.layer, 0)
if drawn is None:
    sys.exit(f"FAIL macro-spacing: {arguments.gds} has no layer {arguments.layer}/0")

# SHAPES
# Our metal is every drawn shape of the layer. The macros are empty cells in the GDS; their supply rails are
# the long pin shapes of their LEF, placed at each instance. Their signal pins are left out, since each stands
# 24 nm from a rail inside the macro's own abstract.
wires = db.Region(top.begin_shapes_rec(drawn))
try:
    rails, macro_count = macro_rails(layout, top, arguments.macros, arguments.platform, arguments.layer,
                                     arguments.pin_datatype)
except (LookupError, RuntimeError) as error:
    sys.exit(f"FAIL macro-spacing: {error}")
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
