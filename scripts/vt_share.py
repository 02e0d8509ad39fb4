#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(', re.M)
FLAVOUR = re.compile(r'_ASAP7_75t_(R|L|SL|SRAM)$')
NAMES = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT', 'SRAM': 'SRAM'}
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}


def main():
    parser = argparse.ArgumentParser(description='Standard cells of a netlist by threshold flavour')
    parser.add_argument('--limit', type=float, required=True, help='largest SLVT share in percent')
    parser.add_argument('--report')
    parser.add_argument('netlist')
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as file:
            text = file.read()
    except OSError as error:
        sys.exit(f'FAIL slvt-share: cannot read the netlist: {error}')

    counts = {name: 0 for name in NAMES.values()}
    other = {}
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        flavour = FLAVOUR.search(cell)
        if flavour:
            counts[NAMES[flavour.group(1)]] += 1
        else:
            other[cell] = other.get(cell, 0) + 1
    cells = sum(counts.values())
    if cells == 0:
        sys.exit(f'FAIL slvt-share: no standard cells found in {arguments.netlist}')

    share = 100.0 * counts['SLVT'] / cells
    lines = [f'{"flavour":<8} {"cells":>8} {"share":>7}']
    for name, count in counts.items():
        lines.append(f'{name:<8} {count:>8} {100.0 * count / cells:>6.2f}%')
    lines.append(f'{"all":<8} {cells:>8}')
    lines.append('not counted: ' + (', '.join(f'{count} {cell}' for cell, count in sorted(other.items())) or 'none'))
    report = '\n'.join(lines)
    print(report)
    if arguments.report:
        with open(arguments.report, 'w') as file:
            file.write(report + '\n')
    if share > arguments.limit:
        print(f'FAIL slvt-share: SLVT is {share:.2f}% of {cells} standard cells, '
              f'over the limit of {arguments.limit:g}%')
        sys.exit(1)
    print(f'PASS slvt-share: SLVT is {share:.2f}% of {cells} standard cells, limit {arguments.limit:g}%')


if __name__ == '__main__':
    main()
