#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib

CLOCKS = ('clk', 'ring_clk', 'tck')
# Held by case analysis in the functional mode, so no path starts there.
STATIC_PORTS = {'scan_en', 'test_mode'}

# Edge and layer of each port, from the floorplan notes; the first pattern that matches counts.
PIN_PLAN = [
    ('smp_*', 'west', 'M4'),
    ('pt_in*', 'west', 'M6'),
    ('dec_*', 'east', 'M4'),
    ('pt_out*', 'east', 'M6'),
    ('*', 'south', 'M5'),
]
BLOCKED_LAYERS = [f'M{index}' for index in range(1, 8)]
SUPPLY_LAYER = 'M9'

# A port bounded by set_max_delay -ignore_clock_latency has no clock relation that a Liberty arc can carry: the
# model writes a setup arc to the clock, which counts the capture latency that the bound leaves out.
BOUNDED = re.compile(r'^set_max_delay\s.*-ignore_clock_latency\s+-from\s+\[get_ports\s+(\w+)\]', re.M)
REFERENCE = re.compile(r'-clock (\w+) -reference_pin \[get_pins \{([^}]+)\}\]')
# Lines that name the block's own cells, pins or library cells mean nothing around the timing model. The
# derates stay, since its clock-to-output arcs carry none.
INTERNAL = re.compile(r'get_cells|get_pins|get_lib_cells')


def fail(text):
    print(f'FAIL view-check: {text}')
    sys.exit(1)


# LEF
def read_lef(path):
    with open(path) as file:
        text = file.read()
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', text, re.M)
    if not size:
        fail(f'{path} has no SIZE')
    pins = {}
    for match in re.finditer(r'^  PIN (\S+)\n(.*?)^  END \1$', text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        use = re.search(r'USE (\w+)', body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith('LAYER'):
                layer = line.split()[1]
            elif line.startswith('RECT'):
                shapes.append((layer, *map(float, line.split()[1:5])))
        pins[name] = (use.group(1) if use else 'SIGNAL', shapes)
    obstructions = {}
    block = re.search(r'^  OBS\n(.*?)^  END$', text, re.S | re.M)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            line = line.strip()
            if line.startswith('LAYER'):
                layer = line.split()[1]
            elif line.startswith('RECT'):
                obstructions.setdefault(layer, []).append(tuple(map(float, line.split()[1:5])))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def pin_edge(rect, width, height):
    x0, y0, x1, y1 = rect
    edges = []
    if x0 <= 0.0:
        edges.append('west')
    if x1 >= width:
        edges.append('east')
    if y0 <= 0.0:
        edges.append('south')
    if y1 >= height:
        edges.append('north')
    return edges[0] if len(edges) == 1 else 'inside' if not edges else 'corner'


def check_lef(path, sources_path, report):
    (width, height), pins, obstructions = read_lef(path)
    faults = []
    report.append(f'abstract {width} x {height} um, {len(pins)} pins')

    # Signal pins on their edge and layer
    counts = {}
    for name, (use, shapes) in pins.items():
        if use in ('POWER', 'GROUND'):
            continue
        base = name.split('[')[0]
        edge, layer = next((edge, layer) for pattern, edge, layer in PIN_PLAN if fnmatch.fnmatch(base, pattern))
        if len(shapes) != 1:
            faults.append(f'pin {name} has {len(shapes)} shapes')
            continue
        found_layer, *rect = shapes[0]
        found_edge = pin_edge(rect, width, height)
        if (found_edge, found_layer) != (edge, layer):
            faults.append(f'pin {name} is on the {found_edge} edge in {found_layer}, planned {edge} in {layer}')
        key = (found_edge, found_layer)
        counts[key] = counts.get(key, 0) + 1
    for (edge, layer), count in sorted(counts.items()):
        report.append(f'pins {edge} {layer} {count}')

    # Obstructions over the die on the signal layers, none on the supply layer
    die = (0.0, 0.0, width, height)
    for layer in BLOCKED_LAYERS:
        if die not in obstructions.get(layer, []):
            faults.append(f'{layer} is not obstructed over the whole die')
    if SUPPLY_LAYER in obstructions:
        faults.append(f'{SUPPLY_LAYER} is obstructed, over the supply pins too')
    report.append('obstructions ' + ' '.join(layer for layer in obstructions))

    # Supply pins on the top straps, under every bump point of their rail
    with open(sources_path, 'rb') as file:
        sources = tomllib.load(file)['power']['sources']
    for net in ('VDD', 'VSS'):
        if net not in pins:
            faults.append(f'no {net} pin')
            continue
        use, shapes = pins[net]
        layers = {shape[0] for shape in shapes}
        if layers != {SUPPLY_LAYER}:
            faults.append(f'{net} has shapes on {" ".join(sorted(layers))}, not on {SUPPLY_LAYER} alone')
        missed = [point for point in sources.get(net, [])
                  if not any(shape[0] == point[0] and shape[1] <= point[1] <= shape[3] and shape[2] <= point[2] <= shape[4]
                             for shape in shapes)]
        if missed or not sources.get(net):
            faults.append(f'{net}: {len(missed)} of {len(sources.get(net, []))} bump points lie on no {net} pin')
        report.append(f'supply {net} {use} {len(shapes)} straps on {" ".join(sorted(layers))}, '
                      f'{len(sources.get(net, [])) - len(missed)} of {len(sources.get(net, []))} bump points on them')
    signals = {name for name, (use, shapes) in pins.items() if use not in ('POWER', 'GROUND')}
    return signals, faults


# LIBERTY AND NETLIST
def liberty_pins(path):
    with open(path) as file:
        text = file.read()
    pins = {}
    for match in re.finditer(r'^    pin\("([^"]+)"\) \{\s*direction : (\w+);', text, re.M):
        pins[match.group(1)] = match.group(2)
    return pins


def netlist_ports(path):
    with open(path) as file:
        text = file.read()
    header = text[text.index('module '):]
    ports = set()
    for direction, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', header, re.M):
        for name in names.replace(',', ' ').split():
            if width:
                high, low = map(int, width[1:-1].split(':'))
                ports.update(f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
        if 'endmodule' in names:
            break
    return ports


# PREPARE
# Three constraint files from the mode's hand-off SDC: the file itself (budgets from the reference registers),
# the same with the budgets counted from the clock ports, and that without the lines about the block's inside.
def prepare(arguments):
    with open(arguments.sdc) as file:
        text = file.read()
    references = sorted(set(REFERENCE.findall(text)))
    if {clock for clock, pin in references} != set(CLOCKS):
        fail(f'{arguments.sdc} names reference registers for {sorted({clock for clock, pin in references})}')
    at_ports = REFERENCE.sub(r'-clock \1', text)
    around = ''.join(line + '\n' for line in at_ports.splitlines() if not INTERNAL.search(line))
    for name, content in (('budget', text), ('flat', at_ports), ('views', around)):
        with open(f'{arguments.dir}/{name}.sdc', 'w') as file:
            file.write(content)
    with open(f'{arguments.dir}/references.txt', 'w') as file:
        for clock, pin in references:
            file.write(f'{clock} {pin}\n')
    with open(f'{arguments.dir}/bounded.txt', 'w') as file:
        file.write(''.join(f'{port}\n' for port in sorted(set(BOUNDED.findall(text)))))

    # The wrapper's ports are the timing model's pins, whose bits the reader gathers into buses.
    pins = liberty_pins(arguments.lib)
    if not pins:
        fail(f'{arguments.lib} has no pins')
    buses = {}
    for name, direction in pins.items():
        match = re.fullmatch(r'(\w+)\[(\d+)\]', name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, set()])[1].add(bit)
    lines = ['module psp_detector_wrapper (' + ', '.join(sorted(buses)) + ');']
    for base, (direction, bits) in sorted(buses.items()):
        width = f'[{max(bits)}:0] ' if None not in bits else ''
        lines.append(f'  {direction} {width}{base};')
    connections = [f'    .{base}({base})' for base in sorted(buses)]
    lines.append('  psp_detector block (\n' + ',\n'.join(connections) + '\n  );')
    lines.append('endmodule')
    with open(f'{arguments.dir}/wrapper.v', 'w') as file:
        file.write('\n'.join(lines) + '\n')


# COMPARE
def read_slacks(path):
    slacks = {}
    references = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[0] == 'reference':
                references[words[1]] = (words[2], float(words[3]), float(words[4]))
            elif len(words) == 3:
                slacks[words[0]] = tuple(None if word == '-' else float(word) for word in words[1:])
            else:
                fail(f'{path}: unread line: {line.strip()}')
    return slacks, references


def compare(arguments):
    report = []
    faults = []

    lef_pins, lef_faults = check_lef(arguments.lef, arguments.sources, report)
    faults += lef_faults
    netlist = netlist_ports(arguments.netlist)
    for corner in arguments.corners:
        pins = set(liberty_pins(f'{arguments.views}/{arguments.grade}_{corner}.lib'))
        for name, other in (('abstract', lef_pins), ('netlist', netlist)):
            if pins != other:
                faults.append(f'{corner} model and {name} differ in ports: '
                              f'{" ".join(sorted(pins ^ other)[:8])}')
    report.append(f'ports: {len(netlist)} in the netlist, the abstract and both models')

    with open(f'{arguments.dir}/bounded.txt') as file:
        bounded = set(file.read().split())
    worst = (0.0, '')
    for corner in arguments.corners:
        budget, references = read_slacks(f'{arguments.dir}/budget.{corner}.txt')
        flat, _ = read_slacks(f'{arguments.dir}/flat.{corner}.txt')
        views, _ = read_slacks(f'{arguments.dir}/views.{corner}.txt')
        if set(flat) != set(views) or set(flat) != set(budget) or not flat:
            faults.append(f'{corner}: the sessions list different ports')
            continue
        for clock, (pin, early, late) in sorted(references.items()):
            report.append(f'{corner} reference {clock} {pin} arrival {early:.1f} to {late:.1f} ps')

        untimed = {port for port, values in flat.items() if values == (None, None)}
        if untimed != STATIC_PORTS:
            faults.append(f'{corner}: untimed ports {" ".join(sorted(untimed)[:8])}, expected {" ".join(sorted(STATIC_PORTS))}')

        # Worst of each group of ports: the budget slack flat and through the views, and the slack from the
        # clock ports flat and through the views
        groups = {}
        for port in sorted(flat):
            for index, check in enumerate(('setup', 'hold')):
                values = (budget[port][index], flat[port][index], views[port][index])
                if (values[1] is None) != (values[2] is None):
                    faults.append(f'{corner} {check} {port}: flat {values[1]}, views {values[2]}')
                    continue
                if values[1] is None:
                    continue
                difference = values[2] - values[1]
                if port in bounded:
                    report.append(f'{corner} {check:5} {port:14} bounded apart from the clock, not compared: '
                                  f'flat {values[1]:.1f}, views {values[2]:.1f} ps')
                    continue
                if abs(difference) > arguments.tolerance:
                    faults.append(f'{corner} {check} {port}: flat {values[1]:.2f}, views {values[2]:.2f} ps')
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f'{corner} {check} {port}')
                entry = groups.setdefault((check, port.split('[')[0]), [None, None, None, None, 0.0, 0])
                for slot, value in enumerate(values + (values[0] + difference,)):
                    if entry[slot] is None or value < entry[slot]:
                        entry[slot] = value
                if abs(difference) > abs(entry[4]):
                    entry[4] = difference
                entry[5] += 1
        for (check, group), (budget_slack, flat_slack, views_slack, views_budget, difference, count) in sorted(groups.items()):
            report.append(f'{corner} {check:5} {group:14} {count:4} ports  budget flat {budget_slack:8.1f} '
                          f'views {views_budget:8.1f}  from the clock port flat {flat_slack:8.1f} '
                          f'views {views_slack:8.1f}  worst difference {difference:+6.2f} ps')

    # Each mode's SDC read alone: the source's clocks, and no warning from the reading on
    for mode in arguments.modes:
        # The clocks as the constraints plan them, with the grade's clk period written in
        with open(f'constraints/psp_detector.{mode}.sdc') as file:
            text = file.read().replace('$clk_period', str(arguments.clk_period))
            planned = {name: float(period) for name, period in
                       re.findall(r'^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)', text, re.M)}
        clocks = {}
        slack = None
        with open(f'{arguments.dir}/mode.{mode}.slow.txt') as file:
            for line in file:
                words = line.split()
                if words[0] == 'clock':
                    clocks[words[1]] = (float(words[2]), words[3])
                elif words[0] == 'slack':
                    slack = (float(words[1]), float(words[2]))
        with open(f'{arguments.dir}/mode.{mode}.slow.log') as file:
            log = file.read()
        after = log[log.find(f'{arguments.grade}.{mode}.sdc'):]
        warnings = [line for line in after.splitlines() if 'WARNING' in line or 'ERROR' in line]
        if warnings:
            faults.append(f'{mode}: {len(warnings)} warnings reading its SDC, first {warnings[0][:160]}')
        if {name: period for name, (period, edges) in clocks.items()} != planned or slack is None:
            faults.append(f'{mode}: clocks {clocks}, planned {planned}')
            continue
        report.append(f'{mode:8} SDC clocks ' + ', '.join(f'{name} {period:.0f} ({edges})' for name, (period, edges)
                                                       in clocks.items()) +
                      f', slow corner setup {slack[0]:.1f} ps, hold {slack[1]:.1f} ps')

    report.append(f'worst difference {worst[0]:+.2f} ps at {worst[1]}, tolerance {arguments.tolerance} ps')
    with open(arguments.report, 'w') as file:
        file.write('\n'.join(report + faults) + '\n')
    print('\n'.join(report))
    if faults:
        print('\n'.join(faults[:40]))
        fail(f'{len(faults)} faults, see {arguments.report}')
    print('PASS view-check')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('prepare')
    first.add_argument('--sdc', required=True)
    first.add_argument('--lib', required=True)
    first.add_argument('--dir', required=True)
    second = commands.add_parser('compare')
    second.add_argument('--views', required=True)
    second.add_argument('--dir', required=True)
    second.add_argument('--lef', required=True)
    second.add_argument('--netlist', required=True)
    second.add_argument('--sources', required=True)
    second.add_argument('--corners', nargs='+', default=['slow', 'fast'])
    second.add_argument('--modes', nargs='+', default=['func'])
    second.add_argument('--tolerance', type=float, required=True)
    second.add_argument('--grade', required=True, help='the grade whose views are checked, as they are named')
    second.add_argument('--clk-period', type=float, required=True, help='the grade\'s clk period in ps')
    second.add_argument('--report', required=True)
    arguments = parser.parse_args()
    prepare(arguments) if arguments.command == 'prepare' else compare(arguments)


if __name__ == '__main__':
    main()
