#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

STAGES = ['2_floorplan', '3_pdn', '4_scan', '5_place', '6_cts', '7_route', '8_eco', '9_finish', 'final']
FLAVOUR = re.compile(r'_ASAP7_75t_(R|L|SL)$')
NAMES = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}
# Taps, fillers and decaps are physical only: the written netlist that make slvt-share reads leaves them out.
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


class BadInput(Exception):
    pass


def count_def(path):
    counts = {name: 0 for name in NAMES.values()}
    cells = hashlib.sha256()
    inside = False
    declared = None
    entries = 0
    with open(path) as file:
        for line in file:
            if not inside:
                if line.startswith('COMPONENTS '):
                    inside = True
                    declared = int(line.split()[1])
                continue
            if line.startswith('END COMPONENTS'):
                inside = False
                break
            fields = line.split()
            if len(fields) < 3 or fields[0] != '-':
                continue
            entries += 1
            instance, master = fields[1], fields[2]
            if PHYSICAL.match(master):
                continue
            flavour = FLAVOUR.search(master)
            if flavour:
                counts[NAMES[flavour.group(1)]] += 1
                cells.update(f'{instance} {master}\n'.encode())
    if declared is None or inside:
        raise BadInput(f'{path} has no complete COMPONENTS section')
    if entries != declared:
        raise BadInput(f'{path} lists {entries} components where its COMPONENTS line declares {declared}')
    if sum(counts.values()) == 0:
        raise BadInput(f'{path} holds no standard cell')
    return counts, cells.hexdigest()[:12]


def stage_counts(folder, stages):
    rows = {}
    for stage in stages:
        path = os.path.join(folder, stage + '.def')
        if not os.path.isfile(path):
            raise BadInput(f'no {path}')
        rows[stage] = count_def(path)
    return rows


def share(counts):
    return 100.0 * counts['SLVT'] / sum(counts.values())


def main():
    parser = argparse.ArgumentParser(description='Standard cells by threshold flavour after each layout stage')
    parser.add_argument('folders', nargs='+', help='one or two build folders with the stage DEFs')
    parser.add_argument('--stages', nargs='+', default=STAGES)
    arguments = parser.parse_args()
    if len(arguments.folders) > 2:
        parser.error('give one or two build folders')

    try:
        tables = [stage_counts(folder, arguments.stages) for folder in arguments.folders]
    except (OSError, BadInput) as error:
        sys.exit(f'FAIL vt-by-stage: {error}')

    # TABLE
    for index, folder in enumerate(arguments.folders):
        print(f'[{index + 1}] {folder}')
    header = f'{"stage":<12}'
    for index in range(len(tables)):
        header += f' | {"RVT":>7} {"LVT":>7} {"SLVT":>7} {"cells":>7} {"SLVT%":>6}'
    print(header)
    for stage in arguments.stages:
        line = f'{stage:<12}'
        for table in tables:
            counts, _ = table[stage]
            line += (f' | {counts["RVT"]:>7} {counts["LVT"]:>7} {counts["SLVT"]:>7} '
                     f'{sum(counts.values()):>7} {share(counts):>5.2f}%')
        print(line)

    # FIRST DIFFERENCE
    # Two stages differ when their cells, by instance name and master, differ; places are not compared.
    if len(tables) == 2:
        first = next((stage for stage in arguments.stages if tables[0][stage][1] != tables[1][stage][1]), None)
        if first is None:
            print('same cells after every stage')
        else:
            print(f'cells first differ after {first}')


if __name__ == '__main__':
    main()
