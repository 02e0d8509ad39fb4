#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Shorten the clk period of a design description")
parser.add_argument('description', help='design description, rewritten in place')
parser.add_argument('--by-ps', type=float, default=100.0, help='picoseconds taken off the clk period')
arguments = parser.parse_args()

with open(arguments.description) as file:
    design = json.load(file)

# PERIOD
# The layout stays as it was built, and its constraints now ask for a faster clk, as when a layout of one
# grade is checked against the other grade's period.
clocks = [clock for clock in design.get('clocks', []) if clock.get('port') == 'clk']
if len(clocks) != 1 or 'period_ns' not in clocks[0]:
    sys.exit(f'no single clk with a period in {arguments.description}')
old = clocks[0]['period_ns']
new = round(old - arguments.by_ps / 1000.0, 6)
if new <= 0:
    sys.exit(f'a period of {old} ns cannot lose {arguments.by_ps} ps')
clocks[0]['period_ns'] = new

with open(arguments.description, 'w') as file:
    json.dump(design, file, indent=2)
    file.write('\n')
print(f'clk period {old} ns cut to {new} ns in {arguments.description}')
