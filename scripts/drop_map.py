import argparse
import csv
import math
import re
import shutil
import subprocess
import sys

BUMP = re.compile(r'^# bump (VDD|VSS) at \(([-\d.]+), ([-\d.]+)\)', re.M)


# INPUTS
def read_voltages(path, net, supply):
    drops = []
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            if row["Terminal"] != net:
                continue
            voltage = float(row["Voltage"])
            drop = supply - voltage if net == "VDD" else voltage
            drops.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / supply))
    if not drops:
        sys.exit("no %s terminals in %s" % (net, path))
    return drops


def read_bumps(path, net):
    with open(path) as file:
        bumps = [(float(x), float(y)) for name, x, y in BUMP.findall(file.read()) if name == net]
    if not bumps:
        sys.exit("no %s bumps in %s" % (net, path))
    return sorted(bumps)


# PICTURE
def colour(fraction):
    # Blue at no drop through green and yellow to red at the limit, white above it.
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 200)), (0.6, (60, 190, 60)), (0.8, (240, 220, 40)),
             (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def draw(args, drops, bumps, other_bumps, worst):
    columns = int(math.ceil(args.die[0] / args.tile))
    rows = int(math.ceil(args.die[1] / args.tile))
    tiles = {}
    for x, y, drop in drops:
        key = (min(int(x / args.tile), columns - 1), min(int(y / args.tile), rows - 1))
        tiles[key] = max(tiles.get(key, 0.0), drop)
    pixels = []
    for row in reversed(range(rows)):
        for column in range(columns):
            drop = tiles.get((column, row))
            pixels.extend((40, 40, 40) if drop is None else colour(drop / args.limit))
    portable = b"P6\n%d %d\n255\n" % (columns, rows) + bytes(pixels)

    scale = args.scale / args.tile
    def at(x, y):
        return x * scale, (args.die[1] - y) * scale

    commands = ["-fill", "none", "-stroke", "white", "-strokewidth", "2"]
    radius = args.pad / 2.0 * scale
    for x, y in bumps:
        px, py = at(x, y)
        commands += ["-draw", "rectangle %.0f,%.0f %.0f,%.0f" % (px - radius, py - radius, px + radius, py + radius)]
    commands += ["-stroke", "black", "-strokewidth", "1"]
    for x, y in other_bumps:
        px, py = at(x, y)
        commands += ["-draw", "rectangle %.0f,%.0f %.0f,%.0f" % (px - radius, py - radius, px + radius, py + radius)]
    px, py = at(worst[0], worst[1])
    commands += ["-stroke", "magenta", "-strokewidth", "3",
                 "-draw", "line %.0f,%.0f %.0f,%.0f" % (px - 12, py - 12, px + 12, py + 12),
                 "-draw", "line %.0f,%.0f %.0f,%.0f" % (px - 12, py + 12, px + 12, py - 12)]
    subprocess.run(["convert", "-", "-filter", "point", "-resize", "%d%%" % (100 * args.scale)]
                   + commands + [args.image], input=portable, check=True)


def main():
    parser = argparse.ArgumentParser(description="Static drop map of one rail, with the bumps of both rails.")
    parser.add_argument("voltages", help="CSV of instance terminals and voltages from the drop analysis")
    parser.add_argument("--net", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--sources", required=True, help="power sources of both rails, with a comment line for each bump (TOML)")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--supply", type=float, default=0.70)
    parser.add_argument("--limit", type=float, default=2.4, help="drop limit in percent of the supply")
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--tile", type=float, default=1.0)
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--image")
    args = parser.parse_args()

    drops = read_voltages(args.voltages, args.net, args.supply)
    bumps = read_bumps(args.sources, args.net)
    other_bumps = read_bumps(args.sources, "VSS" if args.net == "VDD" else "VDD")
    worst = max(drops, key=lambda point: point[2])
    nearest = min(bumps, key=lambda bump: math.hypot(bump[0] - worst[0], bump[1] - worst[1]))
    distance = math.hypot(nearest[0] - worst[0], nearest[1] - worst[1])
    average = sum(drop for _, _, drop in drops) / len(drops)
    print("%s: %d terminals, %d bumps; worst %.2f%% at (%.1f, %.1f) um, %.1f um from the nearest %s bump at "
          "(%.1f, %.1f); average %.2f%%" % (args.net, len(drops), len(bumps), worst[2], worst[0], worst[1],
                                          distance, args.net, nearest[0], nearest[1], average))
    if args.image:
        if not shutil.which("convert"):
            sys.exit("no picture: ImageMagick's convert is not installed")
        draw(args, drops, bumps, other_bumps, worst)


if __name__ == "__main__":
    main()
