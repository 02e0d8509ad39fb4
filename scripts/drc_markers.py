import argparse
import collections
import json
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', re.M)
MACRO_SIZE = re.compile(r'^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', re.M | re.S)


# LAYOUT
def macro_boxes(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as file:
            for name, width, height in MACRO_SIZE.findall(file.read()):
                sizes[name] = (float(width), float(height))
    with open(def_path) as file:
        text = file.read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    boxes = []
    for instance, master, x, y, orient in COMPONENT.findall(text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        boxes.append((instance.replace("\\", ""), master, left, bottom, left + width, bottom + height))
    if not boxes:
        sys.exit("no macros of %s placed in %s" % (", ".join(sizes), def_path))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Judged DRC markers of a sign-off run, by rule and by the macro they lie in.")
    parser.add_argument("run", help="output folder of a sign-off run with the drc check")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEF files")
    args = parser.parse_args()

    with open(args.run + "/report.json") as file:
        report = json.load(file)
    check = report["checks"]["drc"]
    judged = [item["name"].split("/", 1)[1] for item in check["items"] if item["name"].startswith("rule/")]
    notes = check.get("notes", [])
    boxes = macro_boxes(args.def_path, args.lef)

    places = collections.defaultdict(collections.Counter)
    count = 0
    with open(args.run + "/drc/violations.txt") as file:
        for line in file:
            fields = line.split()
            if len(fields) != 5:
                sys.exit("unparsed marker line: " + line.strip())
            rule = fields[0]
            if rule not in judged:
                continue
            count += 1
            left, bottom, right, top = map(float, fields[1:])
            inside = [b for b in boxes if b[2] <= left and right <= b[4] and b[3] <= bottom and top <= b[5]]
            places[rule][inside[0][1] + " abstract" if inside else "outside any macro"] += 1
            if not inside:
                print("OUTSIDE %s at (%.3f, %.3f) to (%.3f, %.3f)" % (rule, left, bottom, right, top))
    print("run %s: %s" % (args.run, "; ".join(notes)))
    print("judged rules: %s" % (", ".join(judged) or "none"))
    for rule, counter in sorted(places.items()):
        for place, number in counter.most_common():
            print("%-12s %6d  %s" % (rule, number, place))
    outside = sum(counter["outside any macro"] for counter in places.values())
    print("%d judged markers, %d outside any macro's abstract" % (count, outside))
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
