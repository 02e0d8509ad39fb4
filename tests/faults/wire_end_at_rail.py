import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stretch one M4 wire end towards a macro's supply rail")
parser.add_argument("gds", help="GDS, rewritten in place")
parser.add_argument("--macros", nargs="+", default=["fakeregfile_128x64", "fakeram7_256x32"])
parser.add_argument("--layer", type=int, default=40, help="GDS layer of M4")
parser.add_argument("--pin-datatype", type=int, default=251)
parser.add_argument("--gap", type=float, default=0.024, help="space left to the rail in um")
parser.add_argument("--search", type=float, default=0.200, help="farthest wire end taken, in um")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
drawn = layout.find_layer(arguments.layer, 0)
pins = layout.find_layer(arguments.layer, arguments.pin_datatype)
if drawn is None or pins is None:
    sys.exit(f"{arguments.gds} has no layer {arguments.layer}/0 or its pin datatype")

# RAILS
# The long pin shapes of each macro are its supply rails.
rails = db.Region()
for name in arguments.macros:
    cell = layout.cell(name)
    if cell is None:
        continue
    shapes = db.Region(cell.begin_shapes_rec(pins)).with_bbox_width(int(1.0 / layout.dbu), 10 ** 9, False)
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            rails += shapes.transformed(instance.trans)
if rails.is_empty():
    sys.exit(f"no supply rail of {' '.join(arguments.macros)} in {arguments.gds}")

# NEAREST WIRE END
# The routed wires of the top cell whose east end faces the west end of a rail on the same track. The nearest
# one, lowest and then leftmost among equals, is taken so that every run damages the same wire.
wires = db.Region(top.shapes(drawn))
pairs = wires.separation_check(rails, round(arguments.search / layout.dbu), False, db.Metrics.Projection)
ends = []
for pair in pairs.each():
    wire, rail = pair.first, pair.second
    if wire.dx() != 0 or rail.dx() != 0 or rail.p1.x <= wire.p1.x:
        continue
    ends.append((rail.p1.x - wire.p1.x, min(wire.p1.y, wire.p2.y), wire.p1.x, wire, rail))
if not ends:
    sys.exit(f"no M4 wire end within {arguments.search * 1000:.0f} nm west of a macro rail")
distance, _, _, wire, rail = min(ends, key=lambda end: end[:3])

# STRETCH
gap = round(arguments.gap / layout.dbu)
if distance <= gap:
    sys.exit(f"the nearest wire end already stands {distance * layout.dbu * 1000:.0f} nm from a rail")
low = min(wire.p1.y, wire.p2.y)
high = max(wire.p1.y, wire.p2.y)
top.shapes(drawn).insert(db.Box(wire.p1.x, low, rail.p1.x - gap, high))
layout.write(arguments.gds)
print(f"M4 wire end at ({wire.p1.x * layout.dbu:.3f}, {low * layout.dbu:.3f}) um moved from "
      f"{distance * layout.dbu * 1000:.0f} nm to {arguments.gap * 1000:.0f} nm of the rail at "
      f"x = {rail.p1.x * layout.dbu:.3f} um")
