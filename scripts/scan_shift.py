#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys

SCAN_FLOP = re.compile(r'^\s*(SDFH\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(', re.M)


# DESCRIPTION
def read_description(path):
    try:
        with open(path) as file:
            description = json.load(file)
    except (OSError, ValueError) as error:
        sys.exit(f'FAIL scan-sim: the scan description {path} cannot be read ({error})')
    chains = description.get('chains') or []
    if not chains:
        sys.exit(f'FAIL scan-sim: the scan description {path} lists no chain')
    for index, chain in enumerate(chains):
        flops = [element for element in chain['elements'] if element['kind'] == 'flop']
        if chain['chain'] != index or len(flops) != chain['length'] \
                or [flop['position'] for flop in flops] != list(range(1, chain['length'] + 1)):
            sys.exit(f'FAIL scan-sim: chain {index} of the scan description is not in order or not of its length')
    return chains


def verilog_name(instance):
    return f'\\{instance} '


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


# Then one load for each bit of the position number, highest bit first, so that after load j the flop at
# position p holds bit j of p, and every flop shows its own position across the loads. The last load leaves
# the chain alternating, so that a single pulse of one clock changes every flop on that clock.
def shift_plan(chains, margin):
    longest = max(chain['length'] for chain in chains)
    first = 2 * longest + margin
    address_bits = longest.bit_length()
    cycles = first + address_bits * longest
    streams = []
    for index, chain in enumerate(chains):
        bits = pattern_bits(index, first)
        for bit in reversed(range(address_bits)):
            for cycle in range(longest):
                position = longest - cycle
                bits.append((position >> bit) & 1 if position <= chain['length'] else 0)
        streams.append(bits)
    loads = [(first + (step + 1) * longest, bit) for step, bit in enumerate(reversed(range(address_bits)))]
    return cycles, streams, loads


# PREPARE
def prepare(arguments):
    chains = read_description(arguments.description)
    with open(arguments.netlist) as file:
        netlist_flops = {match.group(2).lstrip('\\') for match in SCAN_FLOP.finditer(file.read())}
    listed = {element['instance'] for chain in chains for element in chain['elements'] if element['kind'] == 'flop'}
    if netlist_flops != listed:
        unlisted = sorted(netlist_flops - listed)
        absent = sorted(listed - netlist_flops)
        example = f'such as {unlisted[0]} on no chain' if unlisted else f'such as {absent[0]} not in the netlist'
        sys.exit(f'FAIL scan-sim: the netlist has {len(netlist_flops)} scan flops and the description lists '
                 f'{len(listed)}, {len(unlisted)} unlisted and {len(absent)} absent, {example}')

    cycles, streams, loads = shift_plan(chains, arguments.margin)
    with open(arguments.pattern, 'w') as file:
        for cycle in range(cycles):
            word = sum(streams[index][cycle] << index for index in range(len(chains)))
            file.write(f'{word:04x}\n')
    with open(arguments.plan, 'w') as file:
        file.write(f'cycles {cycles}\n')

    # The probes read every element's stored value: Q of a lockup latch, the inverse of QN of a scan flop.
    lines = ['module scan_probes;', '', '  task automatic show(input string tag);']
    for index, chain in enumerate(chains):
        values = []
        for element in chain['elements']:
            path = f'scan_shift_tb.dut.{verilog_name(element["instance"])}'
            values.append(f'~{path}.QN' if element['kind'] == 'flop' else f'{path}.Q')
        lines.append(f'    $display("STATE %s {index} %b", tag, {{{", ".join(values)}}});')
    lines += ['  endtask', '', '  task automatic sample(input int cycle);']
    for cycle, _ in loads:
        lines.append(f'    if (cycle == {cycle}) show("{cycle}");')
    lines += ['  endtask', '', 'endmodule']
    with open(arguments.probes, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    longest = max(chain['length'] for chain in chains)
    print(f'{len(chains)} chains, {len(listed)} scan flops, longest {longest}, {cycles} shift cycles, '
          f'{len(loads)} position loads')


# CHECK
def mismatches(expected, observed, delay, inverted):
    count = 0
    compared = 0
    for cycle in range(delay, len(observed)):
        compared += 1
        if observed[cycle] is None or observed[cycle] != expected[cycle - delay] ^ inverted:
            count += 1
    return count, compared


# Chain bits after a pulse of the given clocks: every flop on them takes its predecessor's bit, the first one
# that of scan_in, held at 0. A lockup latch is open while its clock is low, so it passes its flop's bit on.
def pulse(chain, bits, clocks):
    flops = [element for element in chain['elements'] if element['kind'] == 'flop']
    after = list(bits)
    for index, flop in enumerate(flops):
        if flop['clock'] in clocks:
            after[index] = bits[index - 1] if index > 0 else 0
    return after


def expected_state(chain, bits):
    values = []
    position = 0
    for element in chain['elements']:
        if element['kind'] == 'flop':
            position = element['position']
        values.append(bits[position - 1] ^ element['polarity'])
    return values


def check(arguments):
    chains = read_description(arguments.description)
    cycles, streams, loads = shift_plan(chains, arguments.margin)
    words = {}
    states = {}
    done = False
    with open(arguments.log) as file:
        for line in file:
            match = re.match(r'\s*OUT (\d+) ([01xXzZ]+)\s*$', line)
            state = re.match(r'\s*STATE (\S+) (\d+) ([01xXzZ]+)\s*$', line)
            if match:
                words[int(match.group(1))] = match.group(2)
            elif state:
                states[(state.group(1), int(state.group(2)))] = state.group(3)
            elif re.match(rf'\s*SHIFT DONE {cycles}\s*$', line):
                done = True
    tags = [str(cycle) for cycle, _ in loads] + ['clk', 'ring_clk']
    missing = [f'{tag}/{index}' for tag in tags for index in range(len(chains)) if (tag, index) not in states]
    if not done or len(words) != cycles or missing:
        sys.exit(f'FAIL scan-sim: the simulation did not finish its {cycles} shift cycles and {len(tags)} '
                 f'state reads ({len(words)} outputs read, {len(missing)} states missing), see {arguments.log}')

    failed = []
    lines = [f'{"chain":>5} {"flops":>6} {"latches":>7} {"inverted":>8} {"compared":>8} {"mismatches":>10} '
             f'{"state bits":>10} {"wrong":>6}']
    for index, chain in enumerate(chains):
        length = chain['length']
        inverted = chain['inverted']
        observed = []
        for cycle in range(cycles):
            word = words[cycle]
            bit = word[-1 - index] if index < len(word) else 'x'
            observed.append(int(bit) if bit in '01' else None)
        count, compared = mismatches(streams[index], observed, length, inverted)
        if count:
            near = [delay for delay in range(max(0, length - 8), length + 9) for flip in (0, 1)
                    if mismatches(streams[index], observed, delay, flip)[0] == 0]
            seen = f'the pattern appears after {near[0]} cycles' if near else 'the pattern does not appear'
            failed.append(f'chain {index} ({length} flops): {count} of {compared} bits differ at scan_out, {seen}')

        # Each element's stored value after every position load, then after a pulse of clk alone and one of
        # ring_clk alone.
        bits = [0] * length
        wrong = set()
        state_bits = 0
        shown = {}
        for cycle, bit in loads:
            bits = [(position >> bit) & 1 for position in range(1, length + 1)]
            shown[str(cycle)] = (expected_state(chain, bits), bit)
        bits = pulse(chain, bits, {'clk'})
        shown['clk'] = (expected_state(chain, bits), None)
        bits = pulse(chain, bits, {'ring_clk'})
        shown['ring_clk'] = (expected_state(chain, bits), None)
        read = {}
        for tag, (expected, _) in shown.items():
            text = states[(tag, index)]
            if len(text) != len(expected):
                failed.append(f'chain {index}: state {tag} has {len(text)} bits for {len(expected)} elements')
                continue
            read[tag] = text
            for element, (want, got) in enumerate(zip(expected, text)):
                state_bits += 1
                if got not in '01' or int(got) != want:
                    wrong.add(element)
        lines.append(f'{index:>5} {length:>6} {chain["lockups"]:>7} {inverted:>8} {compared:>8} {count:>10} '
                     f'{state_bits:>10} {len(wrong):>6}')
        for element in sorted(wrong)[:4]:
            entry = chain['elements'][element]
            position_read = 0
            known = True
            for cycle, bit in loads:
                value = read.get(str(cycle), 'x' * len(chain['elements']))[element]
                if value not in '01':
                    known = False
                    break
                position_read |= (int(value) ^ entry['polarity']) << bit
            complement = position_read ^ ((1 << len(loads)) - 1)
            where = (f'holds the bits of position {position_read} ({complement} if inverted)' if known
                     else 'reads x')
            clock_wrong = [tag for tag in ('clk', 'ring_clk') if tag in read
                           and read[tag][element] != str(shown[tag][0][element])]
            clock_note = f', wrong after the {" and ".join(clock_wrong)} pulse' if clock_wrong else ''
            failed.append(f'chain {index}: {entry["kind"]} {entry["instance"]} listed at position '
                          f'{entry["position"]} {where}{clock_note}')
        if len(wrong) > 4:
            failed.append(f'chain {index}: {len(wrong) - 4} more elements differ from the description')

    report = '\n'.join(lines)
    print(report)
    with open(arguments.report, 'w') as file:
        file.write(report + '\n')
    for line in failed:
        print(f'FAIL scan-sim: {line}')
    if failed:
        sys.exit(1)
    lengths = [chain['length'] for chain in chains]
    print(f'PASS scan-sim: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops '
          f'({sum(lengths)} in all, {sum(chain["lockups"] for chain in chains)} lockup latches) shift '
          f'their pattern through in {cycles} cycles, and every element holds, position by position and '
          f'clock by clock, what the scan description gives')


def main():
    parser = argparse.ArgumentParser(description='Shift pattern and probes from the scan description, or check of a shift run')
    commands = parser.add_subparsers(dest='command', required=True)
    prepare_command = commands.add_parser('prepare')
    prepare_command.add_argument('--description', required=True)
    prepare_command.add_argument('--netlist', required=True)
    prepare_command.add_argument('--plan', required=True)
    prepare_command.add_argument('--pattern', required=True)
    prepare_command.add_argument('--probes', required=True)
    prepare_command.add_argument('--margin', type=int, default=64)
    check_command = commands.add_parser('check')
    check_command.add_argument('--description', required=True)
    check_command.add_argument('--log', required=True)
    check_command.add_argument('--report', required=True)
    check_command.add_argument('--margin', type=int, default=64)
    arguments = parser.parse_args()
    if arguments.command == 'prepare':
        prepare(arguments)
    else:
        check(arguments)


if __name__ == '__main__':
    main()
