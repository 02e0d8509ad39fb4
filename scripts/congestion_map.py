import argparse
import collections
import shutil
import subprocess
import sys

# Track pitch (um) and the share of tracks that the supply straps take, per routing layer of flow/pdn.tcl.
LAYERS = {
    "M2": (0.036, 0.0),
    "M3": (0.036, 0.0),
    "M4": (0.048, 0.0),
    "M5": (0.048, 2 * 0.12 / 4.32),
    "M6": (0.064, 2 * 0.288 / 4.32),
    "M7": (0.064, 2 * 0.544 / 5.0),
}
HORIZONTAL = {"M2", "M4", "M6"}


def read_segments(path):
    demand = collections.Counter()
    step = None
    with open(path) as segments:
        for line in segments:
            fields = line.split()
            if len(fields) != 6 or fields[2] != fields[5] or fields[2] not in LAYERS:
                continue
            x1, y1, layer, x2, y2 = int(fields[0]), int(fields[1]), fields[2], int(fields[3]), int(fields[4])
            length = abs(x2 - x1) + abs(y2 - y1)
            if length == 0:
                continue
            step = length if step is None else min(step, length)
            demand[(layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))] += 1
    return demand, step


def main():
    parser = argparse.ArgumentParser(description="Routing usage by tile from the global router's segments.")
    parser.add_argument("segments")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bands", nargs=2, type=float, required=True, metavar=("SOUTH_TOP", "NORTH_BOTTOM"))
    parser.add_argument("--tile", type=float, default=5.0)
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--image")
    args = parser.parse_args()

    demand, step = read_segments(args.segments)
    if step is None:
        sys.exit("no global routes in " + args.segments)
    columns = int(args.die[0] // args.tile) + 1
    rows = int(args.die[1] // args.tile) + 1

    # Each gcell edge that a segment crosses takes one track. A tile's capacity is the tracks that cross it
    # in the layer's direction on every gcell edge inside it, less the supply straps' share.
    gcell = step / args.dbu
    edges_per_tile = (args.tile / gcell) ** 2
    used = collections.defaultdict(float)
    for (layer, x1, y1, x2, y2), count in demand.items():
        horizontal = y1 == y2
        if horizontal != (layer in HORIZONTAL):
            continue
        length = (x2 - x1) if horizontal else (y2 - y1)
        for offset in range(0, length, step):
            x = (x1 + offset if horizontal else x1) / args.dbu
            y = (y1 if horizontal else y1 + offset) / args.dbu
            used[(layer, int(x // args.tile), int(y // args.tile))] += count

    def share(layer, column, row):
        pitch, strap_share = LAYERS[layer]
        tracks = gcell / pitch * (1.0 - strap_share) * edges_per_tile
        return used.get((layer, column, row), 0.0) / tracks

    south_top, north_bottom = args.bands
    bands = {
        "south (path-memory row)": lambda y: y < south_top,
        "survivor": lambda y: south_top <= y < north_bottom,
        "north (input-buffer row)": lambda y: y >= north_bottom,
    }
    print("%-26s %s" % ("band", " ".join("%6s" % layer for layer in LAYERS)))
    for name, inside in bands.items():
        averages = []
        for layer in LAYERS:
            values = [share(layer, c, r) for c in range(columns) for r in range(rows) if inside((r + 0.5) * args.tile)]
            averages.append(100.0 * sum(values) / max(len(values), 1))
        print("%-26s %s" % (name, " ".join("%5.1f%%" % value for value in averages)))
    hottest = max(((share(layer, c, r), layer, c, r) for layer in LAYERS for c in range(columns) for r in range(rows)))
    print("hottest tile: %.0f%% of %s tracks at (%.0f, %.0f) um" % (
        100 * hottest[0], hottest[1], hottest[2] * args.tile, hottest[3] * args.tile))

    if args.image and not shutil.which("convert"):
        print("no picture: ImageMagick's convert is not installed")
    elif args.image:
        # Grey level by the tile's busiest layer, 0 (black) to 100% and above (white); north is up.
        pixels = []
        for r in reversed(range(rows)):
            pixels.append(" ".join(str(min(255, int(255 * max(share(layer, c, r) for layer in LAYERS))))
                                   for c in range(columns)))
        portable = "P2\n%d %d\n255\n%s\n" % (columns, rows, "\n".join(pixels))
        subprocess.run(["convert", "-", "-filter", "point", "-resize", "800%", args.image],
                       input=portable.encode(), check=True)


if __name__ == "__main__":
    main()
