import re
import sys

# The rows are keyed by the grade, so that a miss listed for one grade never excuses the other.
report_path, pending_path, grade = sys.argv[1], sys.argv[2], sys.argv[3]

listed = set()
with open(pending_path) as pending:
    for line in pending:
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            listed.add(fields[0])

failures = 0
lines = 0
with open(report_path) as report:
    for line in report:
        match = re.fullmatch(r"(\w+) setup (\S+) hold (\S+)\s*", line)
        if not match:
            print(f"FAIL unreadable line in {report_path}: {line.rstrip()}")
            failures += 1
            continue
        lines += 1
        mode = match.group(1)
        for kind, value in (("setup", float(match.group(2))), ("hold", float(match.group(3)))):
            key = f"flow_slack_{kind}_{mode}_{grade}"
            if value >= 0:
                print(f"pass {key}: {value:.1f} ps")
            elif key in listed:
                print(f"open {key}: {value:.1f} ps, listed in {pending_path}")
            else:
                print(f"FAIL {key}: {value:.1f} ps, not listed in {pending_path}")
                failures += 1

if lines != 4:
    print(f"FAIL {report_path} holds {lines} modes, expected 4")
    failures += 1
print(f"slack check: {failures} failed")
sys.exit(1 if failures else 0)
