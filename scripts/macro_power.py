import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description="Each macro's power from the sign-off's instance power report.")
    parser.add_argument("report", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--least", nargs=2, action="append", required=True, metavar=("MACRO", "MW"),
                        help="a macro and the power in mW that each of its instances must reach")
    args = parser.parse_args()

    least = {macro: float(mw) for macro, mw in args.least}
    found = {macro: [] for macro in least}
    with open(args.report, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["cell"] in least:
                found[row["cell"]].append((row["instance"], 1e3 * float(row["internal_w"]),
                                           1e3 * float(row["switching_w"]), 1e3 * float(row["leakage_w"]),
                                           1e3 * float(row["total_w"])))
    low = 0
    print("%-50s %-20s %9s %9s %9s %9s" % ("instance", "macro", "internal", "switching", "leakage", "total mW"))
    for macro, rows in found.items():
        if not rows:
            print("FAIL macro-power: no instance of %s in %s" % (macro, args.report))
            sys.exit(1)
        for instance, internal, switching, leakage, total in sorted(rows):
            mark = "" if total >= least[macro] else "  below %.1f mW" % least[macro]
            low += bool(mark)
            print("%-50s %-20s %9.3f %9.4f %9.3f %9.3f%s" % (instance, macro, internal, switching, leakage, total, mark))
    for macro, rows in found.items():
        totals = [row[4] for row in rows]
        print("%s: %d instances, %.2f to %.2f mW, %.1f mW in all" % (macro, len(rows), min(totals), max(totals), sum(totals)))
    print("%s macro-power: %d macros below their figure" % ("FAIL" if low else "PASS", low))
    sys.exit(1 if low else 0)


if __name__ == "__main__":
    main()
