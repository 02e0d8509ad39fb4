import re
import sys

path, top, removed = sys.argv[1], sys.argv[2], sys.argv[3].split()
text = open(path).read()

header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"netlist_for_eqcheck: no module {top} in {path}")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port.strip("\\ ") not in removed]
text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1) :]

for port in removed:
    if port not in [name.strip("\\ ") for name in ports]:
        sys.stderr.write(f"netlist_for_eqcheck: {top} has no port {port}\n")
        continue
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)\\?" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
    if count != 1:
        sys.exit(f"netlist_for_eqcheck: output {port} not found once in {path}")

# Tap and filler cells have no pins and no Liberty view.
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
sys.stdout.write(text)
