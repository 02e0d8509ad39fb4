#!/usr/bin/env python3
import argparse
import random
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;', re.M)
MODEL = re.compile(r'^module\s+(\w+)\s*\((.*?)\);', re.S | re.M)
OUTPUT = re.compile(r'output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)')
BUFFER = re.compile(r'^(BUF|HB\d)')
INVERTER = re.compile(r'^(INV|CKINV)')
SCAN_FLOP = re.compile(r'^SDFH')
LOCKUP = re.compile(r'^DLLx\d+_')


# NETLIST
def output_pins(model_paths):
    outputs = {}
    for path in model_paths:
        with open(path) as file:
            text = file.read()
        for match in MODEL.finditer(text):
            outputs[match.group(1)] = tuple(OUTPUT.findall(match.group(2)))
    return outputs


def net_name(text):
    return text.strip()


def read_netlist(path, outputs):
    with open(path) as file:
        text = file.read()
    body = text[text.index(');', text.index('module ')) + 2:]
    instances = {}
    loads = {}
    unknown = set()
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        if cell not in outputs:
            unknown.add(cell)
            continue
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins)}
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            if pin not in outputs[cell] and net:
                loads.setdefault(net, []).append((name, pin))
    for match in ASSIGN.finditer(body):
        target, source = net_name(match.group(1)), net_name(match.group(2))
        name = f'assign {target}'
        instances[name] = ('assign', {'A': source, 'Y': target})
        loads.setdefault(source, []).append((name, 'A'))
    if unknown:
        sys.exit(f'FAIL scan-sim: cells without a model: {" ".join(sorted(unknown))}')
    return instances, loads


# CHAIN TRACE
# The nets reached from one net through buffers and inverters, each with its inversion.
def fanout(net, instances, loads):
    reached = [(net, 0)]
    seen = {net}
    position = 0
    while position < len(reached):
        current, inverted = reached[position]
        position += 1
        for name, pin in loads.get(current, []):
            cell, connections = instances[name]
            if pin != 'A':
                continue
            if cell == 'assign' or BUFFER.match(cell):
                step = 0
            elif INVERTER.match(cell):
                step = 1
            else:
                continue
            output = connections.get('Y')
            if output and output not in seen:
                seen.add(output)
                reached.append((output, inverted ^ step))
    return reached


def next_element(net, instances, loads):
    found = []
    for reached, inverted in fanout(net, instances, loads):
        for name, pin in loads.get(reached, []):
            cell = instances[name][0]
            if (SCAN_FLOP.match(cell) and pin == 'SI') or (LOCKUP.match(cell) and pin == 'D'):
                found.append((name, inverted))
    return found


def port_parity(net, port, instances, loads):
    for reached, inverted in fanout(net, instances, loads):
        if reached == port:
            return inverted
    return None


def trace(index, instances, loads):
    net = f'scan_in[{index}]'
    flops = 0
    latches = 0
    parity = 0
    visited = set()
    while True:
        found = next_element(net, instances, loads)
        if len(found) > 1:
            names = ' '.join(name for name, _ in found)
            return {'error': f'chain {index} forks after {flops} flops into {names}'}
        if not found:
            break
        name, inverted = found[0]
        if name in visited:
            return {'error': f'chain {index} loops at {name}'}
        visited.add(name)
        cell, connections = instances[name]
        parity ^= inverted
        if SCAN_FLOP.match(cell):
            flops += 1
            parity ^= 1
            net = connections.get('QN', '')
        else:
            latches += 1
            net = connections.get('Q', '')
    end = port_parity(net, f'scan_out[{index}]', instances, loads)
    if end is None:
        return {'error': f'chain {index} ends after {flops} flops on a net that does not reach scan_out[{index}]'}
    return {'flops': flops, 'latches': latches, 'inverted': parity ^ end, 'members': visited}


# PATTERN
# Alternating bits, then a one walking through zeros and a zero through ones at a chain's own offset, then
# pseudo-random bits from a chain's own seed, so that a swapped, shorted or shifted chain shows.
def pattern_bits(chain, cycles):
    bits = []
    for cycle in range(64):
        bits.append((cycle + chain) & 1)
    for value in (0, 1):
        field = [value] * 64
        field[(8 + 3 * chain) % 64] = 1 - value
        bits.extend(field)
    generator = random.Random(0x5CA0 + chain)
    while len(bits) < cycles:
        bits.append(generator.getrandbits(1))
    return bits[:cycles]


def prepare(arguments):
    outputs = output_pins(arguments.models)
    instances, loads = read_netlist(arguments.netlist, outputs)
    chains = []
    on_chains = set()
    index = 0
    while f'scan_in[{index}]' in loads:
        result = trace(index, instances, loads)
        if 'error' in result:
            sys.exit(f'FAIL scan-sim: {result["error"]}')
        chains.append(result)
        on_chains |= result['members']
        index += 1
    if not chains:
        sys.exit('FAIL scan-sim: the netlist has no scan_in port')
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    missing = scan_flops - on_chains
    if missing:
        sys.exit(f'FAIL scan-sim: {len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}')

    longest = max(chain['flops'] for chain in chains)
    cycles = 2 * longest + arguments.margin
    patterns = [pattern_bits(index, cycles) for index in range(len(chains))]
    with open(arguments.pattern, 'w') as file:
        for cycle in range(cycles):
            word = sum(patterns[index][cycle] << index for index in range(len(chains)))
            file.write(f'{word:04x}\n')
    with open(arguments.chains, 'w') as file:
        file.write(f'cycles {cycles}\n')
        for index, chain in enumerate(chains):
            file.write(f'chain {index} flops {chain["flops"]} latches {chain["latches"]} '
                       f'inverted {chain["inverted"]}\n')
    print(f'{len(chains)} chains, {len(scan_flops)} scan flops, longest {longest}, {cycles} shift cycles')


# CHECK
def read_chains(path):
    chains = []
    cycles = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[0] == 'cycles':
                cycles = int(words[1])
            elif words[0] == 'chain':
                chains.append({'flops': int(words[3]), 'latches': int(words[5]), 'inverted': int(words[7])})
    return cycles, chains


def mismatches(expected, observed, delay, inverted):
    count = 0
    compared = 0
    for cycle in range(delay, len(observed)):
        compared += 1
        if observed[cycle] is None or observed[cycle] != expected[cycle - delay] ^ inverted:
            count += 1
    return count, compared


def check(arguments):
    cycles, chains = read_chains(arguments.chains)
    words = {}
    done = False
    with open(arguments.log) as file:
        for line in file:
            match = re.match(r'\s*OUT (\d+) ([01xXzZ]+)\s*$', line)
            if match:
                words[int(match.group(1))] = match.group(2)
            elif re.match(rf'\s*SHIFT DONE {cycles}\s*$', line):
                done = True
    if not done or len(words) != cycles:
        sys.exit(f'FAIL scan-sim: the simulation did not finish its {cycles} shift cycles '
                 f'({len(words)} outputs read), see {arguments.log}')

    failed = []
    lines = [f'{"chain":>5} {"flops":>6} {"latches":>7} {"inverted":>8} {"compared":>8} {"mismatches":>10}']
    for index, chain in enumerate(chains):
        expected = pattern_bits(index, cycles)
        observed = []
        for cycle in range(cycles):
            word = words[cycle]
            bit = word[-1 - index] if index < len(word) else 'x'
            observed.append(int(bit) if bit in '01' else None)
        count, compared = mismatches(expected, observed, chain['flops'], chain['inverted'])
        lines.append(f'{index:>5} {chain["flops"]:>6} {chain["latches"]:>7} {chain["inverted"]:>8} '
                     f'{compared:>8} {count:>10}')
        if count:
            near = [delay for delay in range(max(0, chain['flops'] - 8), chain['flops'] + 9)
                    for inverted in (0, 1)
                    if mismatches(expected, observed, delay, inverted)[0] == 0]
            seen = f'the pattern appears after {near[0]} cycles' if near else 'the pattern does not appear'
            failed.append(f'chain {index} ({chain["flops"]} flops): {count} of {compared} bits differ, {seen}')
    report = '\n'.join(lines)
    print(report)
    with open(arguments.report, 'w') as file:
        file.write(report + '\n')
    for line in failed:
        print(f'FAIL scan-sim: {line}')
    if failed:
        sys.exit(1)
    lengths = [chain['flops'] for chain in chains]
    print(f'PASS scan-sim: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops '
          f'({sum(lengths)} in all, {sum(chain["latches"] for chain in chains)} lockup latches) shift '
          f'their pattern through in {cycles} cycles')


def main():
    parser = argparse.ArgumentParser(description='Scan chain trace and pattern, or check of a shift run')
    commands = parser.add_subparsers(dest='command', required=True)
    trace_command = commands.add_parser('prepare')
    trace_command.add_argument('--netlist', required=True)
    trace_command.add_argument('--models', nargs='+', required=True)
    trace_command.add_argument('--chains', required=True)
    trace_command.add_argument('--pattern', required=True)
    trace_command.add_argument('--margin', type=int, default=64)
    check_command = commands.add_parser('check')
    check_command.add_argument('--chains', required=True)
    check_command.add_argument('--log', required=True)
    check_command.add_argument('--report', required=True)
    arguments = parser.parse_args()
    if arguments.command == 'prepare':
        prepare(arguments)
    else:
        check(arguments)


if __name__ == '__main__':
    main()
