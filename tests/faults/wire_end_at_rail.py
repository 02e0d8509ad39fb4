import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from macro_rails import macro_rails  # noqa: E402

parser = argparse.ArgumentParser(description="Stretch one M4 wire end towards a macro's supply rail")
parser.add_argument("gds", help="GDS, rewritten in place")
parser.add_argument("--macros", nargs="+", default=["fakeregfile_128x64", "fakeram7_256x32"])
parser.add_argument("--layer", type=int, default=40, help="GDS layer of M4")
parser.add_argument("--pin-datatype", type=int, default=251)
parser.add_argument("--gap", type=float, default=0.024, help="space left to the rail in um")
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                    help="the kit's folder, with the macros' LEF and the layer map")
parser.add_argument("--search", type=float, default=0.200, help="farthest wire end taken, in um")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
drawn = layout.find_layer(arguments.layer, 0)
if drawn is None:
    sys.exit(f"{arguments.gds} has no layer {arguments.layer}/0")

# RAILS
# The long pin shapes of each macro's LEF are its supply rails; the GDS holds the macros as empty cells.
rails, _ = macro_rails(layout, top, arguments.macros, arguments.platform, arguments.layer, arguments.pin_datatype)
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
