#!/usr/bin/env python3
# Deliberate test bug: two scan flops of the final netlist change names, so that the netlist no longer shifts as
# the scan description, which is written from the final database, says.
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else 'build/psp_detector/final.v'
with open(path) as file:
    text = file.read()

flops = list(re.finditer(r'^(\s*SDFH\w+\s+)(\\\S+ |[A-Za-z_]\w*)', text, re.M))
if len(flops) < 1000:
    sys.exit(f'{path} has only {len(flops)} scan flops')
first, second = flops[0], flops[999]
swapped = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)] + first.group(2)
           + text[second.end(2):])
with open(path, 'w') as file:
    file.write(swapped)
print(f'swapped {first.group(2).strip()} and {second.group(2).strip()} in {path}')
