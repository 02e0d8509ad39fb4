#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;')
TOKEN = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|])')


# LIBERTY READING
# The kit's files keep one group header or attribute a line, so braces counted outside quotes give the nesting.
def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as file:
            stack = []
            cell = None
            for line in file:
                unquoted = re.sub(r'"[^"]*"', '""', line)
                header = GROUP.match(line)
                if header:
                    kind, name = header.group(1), header.group(2).strip().strip('"')
                    if kind == 'cell':
                        cell = {'name': name, 'pins': {}, 'order': [], 'state': None, 'attributes': {}}
                        if wanted is None or name in wanted:
                            cells[name] = cell
                    elif cell is not None and kind == 'pin' and len(stack) == 2:
                        cell['pins'][name] = {}
                        cell['order'].append(name)
                    elif cell is not None and kind in ('ff', 'latch', 'statetable') and len(stack) == 2:
                        cell['state'] = {'kind': kind, 'names': [part.strip() for part in name.split(',')]}
                    stack.append((kind, name))
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and cell is not None and len(stack) >= 2:
                        key, value = attribute.group(1), attribute.group(2).strip('"')
                        kind, name = stack[-1]
                        if len(stack) == 2:
                            cell['attributes'][key] = value
                        elif len(stack) == 3 and kind == 'pin':
                            cell['pins'][name][key] = value
                        elif len(stack) == 3 and kind in ('ff', 'latch'):
                            cell['state'][key] = value
                closes = unquoted.count('}')
                opens = unquoted.count('{') - (1 if header else 0)
                for _ in range(opens):
                    stack.append(('', ''))
                for _ in range(closes):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == 'cell':
                            cell = None
    return cells


# EXPRESSIONS
# Liberty's ! * & + | ^ and parentheses become Verilog's ~ & | ^. Other forms (postfix ', implied AND) are refused.
def expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f'unsupported expression: {text}')
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    output = []
    previous = None
    for token in tokens:
        operand = token not in '!*+^()&|'
        if operand and previous is not None and previous not in '!*+^(&|':
            raise ValueError(f'implied operator in: {text}')
        if token == '0' or token == '1':
            output.append("1'b" + token)
        else:
            output.append({'!': '~', '*': ' & ', '&': ' & ', '+': ' | ', '|': ' | ', '^': ' ^ '}.get(token, token))
        previous = token
    return ''.join(output)


def edge_of(text):
    text = text.strip()
    match = re.fullmatch(r'(!?)\s*([A-Za-z_]\w*)', text)
    if not match:
        raise ValueError(f'unsupported clock or clear: {text}')
    return ('negedge ' if match.group(1) else 'posedge ') + match.group(2), expression(text)


# MODELS
def module(cell):
    pins = cell['pins']
    lines = []
    ports = []
    for name in cell['order']:
        direction = pins[name].get('direction', '')
        if direction in ('input', 'output'):
            ports.append(f'  {direction} logic {name}')
    lines.append(f"module {cell['name']} (")
    lines.append(',\n'.join(ports))
    lines.append(');')
    state = cell['state']
    gate = cell['attributes'].get('clock_gating_integrated_cell')

    if gate is not None:
        if gate != 'latch_posedge_precontrol':
            raise ValueError(f"{cell['name']}: clock gate type {gate}")
        clock = [name for name in pins if pins[name].get('clock_gate_clock_pin') == 'true']
        enables = [name for name in pins if pins[name].get('clock_gate_enable_pin') == 'true'
                   or pins[name].get('clock_gate_test_pin') == 'true']
        internal = [name for name in pins if pins[name].get('direction') == 'internal']
        if len(clock) != 1 or not enables or len(internal) != 1:
            raise ValueError(f"{cell['name']}: clock gate pins")
        latch = internal[0]
        lines.append(f'  logic {latch};')
        lines.append(f'  always_latch if (!{clock[0]}) {latch} = {" | ".join(enables)};')
    elif state is not None and state['kind'] == 'ff':
        stored, inverse = state['names']
        lines.append(f'  logic {stored};')
        clock_edge, _ = edge_of(state['clocked_on'])
        events = [clock_edge]
        branches = []
        clear = state.get('clear')
        preset = state.get('preset')
        if clear and preset:
            clear_edge, clear_term = edge_of(clear)
            preset_edge, preset_term = edge_of(preset)
            events += [clear_edge, preset_edge]
            both = state.get('clear_preset_var1', 'X')
            if both not in ('L', 'H'):
                raise ValueError(f"{cell['name']}: clear and preset together give {both}")
            branches.append(f"({clear_term}) && ({preset_term}) ? 1'b{0 if both == 'L' else 1}")
        if clear:
            clear_edge, clear_term = edge_of(clear)
            if clear_edge not in events:
                events.append(clear_edge)
            branches.append(f"({clear_term}) ? 1'b0")
        if preset:
            preset_edge, preset_term = edge_of(preset)
            if preset_edge not in events:
                events.append(preset_edge)
            branches.append(f"({preset_term}) ? 1'b1")
        next_state = expression(state['next_state'])
        value = ' : '.join(branches + [f'({next_state})'])
        lines.append(f"  always_ff @({' or '.join(events)}) {stored} <= {value};")
        if clear and preset:
            both = state.get('clear_preset_var2', 'X')
            if both not in ('L', 'H'):
                raise ValueError(f"{cell['name']}: clear and preset together give {both}")
            clear_term = edge_of(clear)[1]
            preset_term = edge_of(preset)[1]
            lines.append(f"  wire {inverse} = ({clear_term}) && ({preset_term}) ? 1'b{0 if both == 'L' else 1}"
                         f" : ~{stored};")
        else:
            lines.append(f'  wire {inverse} = ~{stored};')
    elif state is not None and state['kind'] == 'latch':
        stored, inverse = state['names']
        if state.get('clear') or state.get('preset'):
            raise ValueError(f"{cell['name']}: latch with clear or preset")
        lines.append(f'  logic {stored};')
        lines.append(f"  always_latch if ({expression(state['enable'])}) {stored} = {expression(state['data_in'])};")
        lines.append(f'  wire {inverse} = ~{stored};')
    elif state is not None:
        raise ValueError(f"{cell['name']}: {state['kind']} outside a clock gate")

    for name in cell['order']:
        pin = pins[name]
        if pin.get('direction') != 'output':
            continue
        function = pin.get('function') or pin.get('state_function')
        if function is None:
            raise ValueError(f"{cell['name']}: output {name} has no function")
        lines.append(f'  assign {name} = {expression(function)};')
    lines.append('endmodule')
    return '\n'.join(lines)


def netlist_cells(path):
    names = set()
    pattern = re.compile(r'^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(')
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'assign'):
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description='Behavioural Verilog models of Liberty cells')
    parser.add_argument('--netlist', help='model only the cells that this netlist uses')
    parser.add_argument('--skip', nargs='*', default=[], help='cells modelled elsewhere (macros)')
    parser.add_argument('--out', required=True)
    parser.add_argument('libs', nargs='+')
    arguments = parser.parse_args()

    wanted = netlist_cells(arguments.netlist) - set(arguments.skip) if arguments.netlist else None
    cells = read_cells(arguments.libs, wanted)
    if wanted is not None:
        missing = sorted(wanted - set(cells))
        if missing:
            sys.exit(f'no Liberty cell for: {" ".join(missing)}')
    with open(arguments.out, 'w') as file:
        file.write('// Generated by scripts/liberty_models.py from the kit\'s Liberty function strings\n')
        for name in sorted(cells):
            file.write(module(cells[name]) + '\n\n')
    print(f'{len(cells)} cell models in {arguments.out}')


if __name__ == '__main__':
    main()
