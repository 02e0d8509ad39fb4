import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, read")
parser.add_argument("--out", required=True, help="DEF with the trimmed wire ends, written")
parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEF")
parser.add_argument("--layer", default="M4")
parser.add_argument("--spacing", type=float, default=0.040, help="end-to-end spacing of the layer in um")
arguments = parser.parse_args()

# MACRO PINS NEXT TO A SUPPLY RAIL
# A macro's signal pin ends 24 nm west of a supply rail of the same macro on the same track. A wire that ends
# on the pin with the usual extension reaches the pin's east edge and breaks the layer's end-to-end spacing to
# the rail, so such a wire must end within the pin's first 8 nm.
def read_macro_pins(path, layer):
    macros = {}
    macro = pin = None
    use = "SIGNAL"
    current_layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"signal": [], "supply": []}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                use = "SIGNAL"
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "LAYER":
                current_layer = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
                current_layer = None
            elif words[0] == "RECT" and pin and current_layer == layer:
                box = tuple(float(value) for value in words[1:5])
                kind = "supply" if use in ("POWER", "GROUND") else "signal"
                macros[macro][kind].append((pin, box))
    return macros


def crowded_pins(macro, spacing):
    pins = []
    for name, (left, bottom, right, top) in macro["signal"]:
        limit = None
        for _, (rail_left, rail_bottom, rail_right, rail_top) in macro["supply"]:
            overlaps = rail_bottom < top and rail_top > bottom
            if overlaps and rail_left >= right and rail_left - right < spacing:
                limit = min(limit, rail_left - spacing) if limit is not None else rail_left - spacing
        if limit is not None:
            pins.append((name, (left, bottom, right, top), limit))
    return pins


macros = {}
for path in arguments.lef:
    macros.update(read_macro_pins(path, arguments.layer))

with open(arguments.def_file) as file:
    lines = file.readlines()

scale = None
for line in lines:
    match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        scale = int(match.group(1))
        break
if scale is None:
    sys.exit("no UNITS line in " + arguments.def_file)

# PIN BOXES IN THE DESIGN
# Only unrotated macros are handled; any other orientation stops the script.
targets = []
component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
for line in lines:
    match = component.match(line)
    if not match or match.group(2) not in macros:
        continue
    name, master, x, y, orientation = match.groups()
    if orientation != "N":
        sys.exit(f"{name} is placed {orientation}; only N is handled")
    for pin, (left, bottom, right, top), limit in crowded_pins(macros[master], arguments.spacing):
        box = [int(x) + round(left * scale), int(y) + round(bottom * scale),
               int(x) + round(right * scale), int(y) + round(top * scale)]
        targets.append((name, pin, box, int(x) + round(limit * scale)))

# WIRES
# A horizontal segment whose east end lies on such a pin is shortened so that its metal, with the half-width
# extension, ends at the limit. Any other shape on the pin that crosses the limit is reported and stops the
# script, since it cannot be mended here.
segment = re.compile(r"^(\s*(?:\+ ROUTED|NEW) " + arguments.layer +
                     r" )\( (-?\d+) (-?\d+)( -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)( -?\d+)? \)(.*)$")
on_pin = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) (?:VIA\S+|RECT)")
half_width = round(0.012 * scale)


def target_at(x, y):
    for target in targets:
        left, bottom, right, top = target[2]
        if left <= x <= right and bottom <= y <= top:
            return target
    return None


trimmed = 0
problems = []
output = []
for number, line in enumerate(lines, 1):
    match = segment.match(line.rstrip("\n"))
    if match:
        head, x1, y1, ext1, x2, y2, ext2, tail = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if y1 == y2:
            east, west = (x2, x1) if x2 >= x1 else (x1, x2)
            target = target_at(east, y1)
            extension = int((ext2 if x2 >= x1 else ext1) or half_width)
            if target and east + extension > target[3]:
                new_east = target[3] - extension
                if new_east < west or tail.strip():
                    problems.append(f"line {number}: {target[0]}/{target[1]}: a wire that cannot be shortened")
                else:
                    trimmed += 1
                    if x2 >= x1:
                        line = f"{head}( {x1} {y1}{ext1 or ''} ) ( {new_east} *{ext2 or ''} ){tail}\n"
                    else:
                        line = f"{head}( {new_east} {y1}{ext1 or ''} ) ( {x2} *{ext2 or ''} ){tail}\n"
    else:
        match = on_pin.match(line)
        if match and match.group(1) == arguments.layer:
            target = target_at(int(match.group(2)), int(match.group(3)))
            if target:
                problems.append(f"line {number}: {target[0]}/{target[1]}: a via or patch on the pin")
        elif match and match.group(1) != arguments.layer and "VIA" in line:
            target = target_at(int(match.group(2)), int(match.group(3)))
            if target and re.search(r"VIA(34|45)", line):
                problems.append(f"line {number}: {target[0]}/{target[1]}: a via onto the pin")
    output.append(line)

with open(arguments.out, "w") as file:
    file.writelines(output)

print(f"TRIM {len(targets)} macro pins beside a supply rail, {trimmed} wire ends shortened, "
      f"{len(problems)} shapes not mended")
for problem in problems:
    print("TRIM " + problem)
sys.exit(1 if problems else 0)
