#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description='Rewrite a netlist with its logic cells at SLVT')
parser.add_argument('netlist', help='netlist, rewritten in place')
parser.add_argument('--families', nargs='+', default=['INV', 'BUF', 'AND', 'OR', 'NAND', 'NOR', 'AO', 'OA'],
                    help='cell names that start with one of these are swapped')
arguments = parser.parse_args()

with open(arguments.netlist) as file:
    text = file.read()

# SWAP
# Every instance of a listed family at RVT or LVT takes the SLVT cell of the same name, as a timing repair
# with the whole kit allowed would leave it.
instance = re.compile(r'^(\s*)((?:' + '|'.join(arguments.families) + r')\w*?)_ASAP7_75t_(?:R|L)(\s)', re.M)
text, swapped = instance.subn(r'\1\2_ASAP7_75t_SL\3', text)
if swapped == 0:
    sys.exit(f'no cell of {" ".join(arguments.families)} at RVT or LVT in {arguments.netlist}')

with open(arguments.netlist, 'w') as file:
    file.write(text)
print(f'{swapped} cells swapped to SLVT in {arguments.netlist}')
