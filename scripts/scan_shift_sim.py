#!/usr/bin/env python3
# Scan shift simulation
import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
import time


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


# Liberty reading

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)
SKIPPED_GROUPS = {'timing', 'internal_power', 'leakage_power', 'lu_table_template', 'power_lut_template',
                  'output_current_template', 'normalized_driver_waveform', 'receiver_capacitance'}


def skip_group(text, position):
    depth = 1
    while depth:
        opening = text.find('{', position)
        closing = text.find('}', position)
        if closing < 0:
            raise CheckError('unbalanced braces in Liberty')
        if 0 <= opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
    return position


def parse_liberty(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    root = {'kind': 'root', 'args': [], 'attrs': {}, 'groups': []}
    stack = [root]
    words = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            raise CheckError(f'{path}: unreadable text at offset {position}')
        position = match.end()
        comment, string, symbol, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            words.append(string[1:-1])
        elif word is not None:
            words.append(word)
        elif symbol == '{':
            kind = words[0] if words else ''
            args = [w for w in words[1:] if w not in ('(', ')', ',')]
            words = []
            if kind in SKIPPED_GROUPS:
                position = skip_group(text, position)
                continue
            group = {'kind': kind, 'args': args, 'attrs': {}, 'groups': []}
            stack[-1]['groups'].append(group)
            stack.append(group)
        elif symbol == '}':
            stack.pop()
            words = []
            if not stack:
                raise CheckError(f'{path}: unbalanced braces')
        elif symbol == ';':
            if ':' in words:
                index = words.index(':')
                stack[-1]['attrs'][words[0]] = ' '.join(words[index + 1:])
            words = []
        else:
            words.append(symbol)
    return root


def library_cells(paths):
    cells = {}
    for path in paths:
        say(f'reading {path}')
        root = parse_liberty(path)
        for library in root['groups']:
            bus_types = {}
            for group in library['groups']:
                if group['kind'] == 'type':
                    low = int(group['attrs'].get('bit_from', 0))
                    high = int(group['attrs'].get('bit_to', 0))
                    bus_types[group['args'][0]] = (max(low, high), min(low, high))
            for group in library['groups']:
                if group['kind'] == 'cell':
                    cells[group['args'][0]] = describe_cell(group, bus_types)
    return cells


def describe_cell(group, bus_types):
    cell = {'name': group['args'][0], 'pins': {}, 'order': [], 'ff': None, 'latch': None,
            'icg': group['attrs'].get('clock_gating_integrated_cell'), 'buses': {}}
    for item in group['groups']:
        if item['kind'] == 'pin':
            for name in item['args']:
                cell['pins'][name] = item['attrs']
                cell['order'].append(name)
        elif item['kind'] == 'bus':
            name = item['args'][0]
            bus_type = item['attrs'].get('bus_type')
            if bus_type not in bus_types:
                raise CheckError(f"cell {cell['name']}: bus {name} has no known type")
            cell['buses'][name] = bus_types[bus_type]
            cell['pins'][name] = item['attrs']
            cell['order'].append(name)
        elif item['kind'] in ('ff', 'latch'):
            cell[item['kind']] = dict(item['attrs'], state=item['args'])
    return cell


def expression_names(expression):
    return set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', expression))


def verilog_expression(expression):
    text = expression.strip()
    if re.search(r"'", text):
        raise CheckError(f'postfix inversion not handled: {expression}')
    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b1\b', "1'b1", text)
    text = re.sub(r'\b0\b', "1'b0", text)
    return text


def evaluate(expression, values):
    text = expression.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ').replace('^', ' != ')
    names = {name: bool(values[name]) for name in expression_names(expression) if name in values}
    return bool(eval(text, {'__builtins__': {}}, names))


# Cell roles

def output_pins(cell):
    return [p for p in cell['order'] if cell['pins'][p].get('direction') == 'output']


def input_pins(cell):
    return [p for p in cell['order'] if cell['pins'][p].get('direction') == 'input']


def is_scan_flop(cell):
    return cell['ff'] is not None and 'SI' in cell['pins'] and 'SE' in cell['pins']


def buffer_polarity(cell):
    # Return 0 for a buffer, 1 for an inverter, None for anything else
    if cell['ff'] or cell['latch'] or cell['icg'] or cell['buses']:
        return None
    inputs = input_pins(cell)
    outputs = output_pins(cell)
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell['pins'][outputs[0]].get('function', '').replace('(', '').replace(')', '').strip()
    if function == inputs[0]:
        return 0
    if function == '!' + inputs[0]:
        return 1
    return None


def flop_shift_polarity(cell, output):
    # Return 0 when the output shows SI after a shift edge, 1 when it shows its inverse
    ff = cell['ff']
    state, state_inverse = ff['state'][0], ff['state'][1]
    results = set()
    for scan_in in (0, 1):
        for data in (0, 1):
            stored = evaluate(ff['next_state'], {'SE': 1, 'SI': scan_in, 'D': data})
            shown = evaluate(cell['pins'][output]['function'], {state: stored, state_inverse: not stored})
            results.add(int(shown) ^ scan_in)
    if len(results) != 1:
        raise CheckError(f"cell {cell['name']}: output {output} does not follow SI in shift")
    return results.pop()


# Netlist reading

NETLIST_TOKEN = re.compile(r"\s*(?:(//[^\n]*)|(/\*.*?\*/)|(\\\S+)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_$][A-Za-z0-9_$]*)|(\d+)|(.))", re.S)


def netlist_tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = NETLIST_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == '':
                return
            raise CheckError(f'unreadable netlist text at offset {position}')
        position = match.end()
        line_comment, block_comment, escaped, constant, name, number, symbol = match.groups()
        if line_comment or block_comment:
            continue
        if escaped:
            # Keep the backslash so that an escaped name never reads as a bit of a vector
            yield escaped
        elif constant:
            yield constant
        elif name:
            yield name
        elif number:
            yield number
        elif symbol and not symbol.isspace():
            yield symbol


def split_statements(tokens):
    statement = []
    for token in tokens:
        statement.append(token)
        if token == ';' or token in ('endmodule',):
            yield statement
            statement = []
    if statement:
        raise CheckError('netlist ends inside a statement')


def parse_range(tokens, index):
    # Read [high:low] at tokens[index]; return (high, low), next index
    if index < len(tokens) and tokens[index] == '[':
        high = int(tokens[index + 1])
        low = int(tokens[index + 3])
        if tokens[index + 2] != ':' or tokens[index + 4] != ']':
            raise CheckError(f'unparsed range near {" ".join(tokens[index:index + 5])}')
        return (high, low), index + 5
    return None, index


def parse_net_expression(tokens):
    # Return a list of bit names, most significant first
    bits = []
    index = 0
    concatenation = tokens and tokens[0] == '{'
    if concatenation:
        if tokens[-1] != '}':
            raise CheckError(f'unparsed concatenation {" ".join(tokens)}')
        tokens = tokens[1:-1]
    while index < len(tokens):
        token = tokens[index]
        if token == ',':
            index += 1
            continue
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            base = token.split("'")[1][0].lower()
            digits = token.split("'")[1][1:].replace('_', '')
            if base != 'b':
                value = int(digits, {'h': 16, 'd': 10, 'o': 8}[base])
                digits = format(value, f'0{width}b')
            digits = digits.rjust(width, '0')
            bits.extend(f"1'b{d}" for d in digits[-width:])
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == '[':
            if index + 3 < len(tokens) and tokens[index + 3] == ':':
                (high, low), after = parse_range(tokens, index + 1)
                step = -1 if high >= low else 1
                bits.extend(f'{token}[{bit}]' for bit in range(high, low + step, step))
                index = after
                continue
            if tokens[index + 3] != ']':
                raise CheckError(f'unparsed bit select near {" ".join(tokens[index:index + 4])}')
            bits.append(f'{token}[{tokens[index + 2]}]')
            index += 4
            continue
        bits.append(token)
        index += 1
    return bits


def parse_netlist(path, cells):
    say(f'reading netlist {path}')
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for statement in split_statements(netlist_tokens(text)):
        head = statement[0]
        if head == 'module':
            module = {'name': statement[1], 'ports': {}, 'port_order': [], 'vectors': {}, 'instances': [],
                      'assigns': []}
            modules[module['name']] = module
            module['port_order'] = [t.lstrip('\\') for t in statement[3:-2] if t not in (',',)]
            continue
        if module is None:
            raise CheckError(f'statement outside a module: {" ".join(statement[:6])}')
        if head == 'endmodule':
            module = None
            continue
        if head in ('input', 'output', 'inout', 'wire'):
            width, index = parse_range(statement, 1)
            names = [t.lstrip('\\') if head != 'wire' else t for t in statement[index:-1] if t != ',']
            for name in names:
                if width:
                    module['vectors'][name] = width
                if head != 'wire':
                    module['ports'][name] = head
            continue
        if head == 'assign':
            equal = statement.index('=')
            left = parse_net_expression(statement[1:equal])
            right = parse_net_expression(statement[equal + 1:-1])
            if len(left) != len(right):
                raise CheckError(f'assign widths differ: {" ".join(statement)}')
            module['assigns'].extend(zip(left, right))
            continue
        if len(statement) >= 4 and statement[2] == '(' and statement[-2] == ')':
            connections = {}
            body = statement[3:-2]
            index = 0
            while index < len(body):
                if body[index] == ',':
                    index += 1
                    continue
                if body[index] != '.':
                    raise CheckError(f'instance {statement[1]}: unparsed connection near {" ".join(body[index:index + 4])}')
                pin = body[index + 1]
                depth = 0
                start = index + 2
                end = start
                while True:
                    if body[end] == '(':
                        depth += 1
                    elif body[end] == ')':
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                connections[pin] = parse_net_expression(body[start + 1:end])
                index = end + 1
            module['instances'].append({'cell': head, 'name': statement[1].lstrip('\\'), 'pins': connections})
            continue
        raise CheckError(f'unparsed netlist statement: {" ".join(statement[:8])}')
    return modules


# Netlist graph

class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.alias = {}
        for left, right in module['assigns']:
            self.alias[left] = right
        self.driver = {}
        self.instances = {}
        self.physical = set()
        for instance in module['instances']:
            if instance['cell'] not in cells:
                # Taps, fill and decap cells have no Liberty view and no pins
                if any(instance['pins'].values()):
                    raise CheckError(f"instance {instance['name']}: cell {instance['cell']} is in no Liberty file")
                self.physical.add(instance['cell'])
                continue
            self.instances[instance['name']] = instance
            cell = cells[instance['cell']]
            for pin in output_pins(cell):
                for bit in instance['pins'].get(pin, []):
                    self.driver[bit] = (instance['name'], pin)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def net_of(self, instance, pin):
        bits = self.instances[instance]['pins'].get(pin)
        if not bits or len(bits) != 1:
            raise CheckError(f'{instance}/{pin} is not connected to one net')
        return self.resolve(bits[0])

    def trace_back(self, net, through_gates=False):
        # Walk back through buffers and inverters (and clock gates); return (kind, name, pin, parity)
        parity = 0
        for _ in range(10000):
            net = self.resolve(net)
            if net in self.driver:
                name, pin = self.driver[net]
                cell = self.cells[self.instances[name]['cell']]
                polarity = buffer_polarity(cell)
                if polarity is not None:
                    parity ^= polarity
                    net = self.net_of(name, input_pins(cell)[0])
                    continue
                if through_gates and cell['icg']:
                    clock_pin = [p for p in input_pins(cell) if cell['pins'][p].get('clock_gate_clock_pin') == 'true']
                    net = self.net_of(name, clock_pin[0])
                    continue
                return 'instance', name, pin, parity
            base = net.split('[')[0]
            if base in self.module['ports'] and self.module['ports'][base] == 'input':
                return 'port', net, None, parity
            if net.startswith("1'b"):
                return 'constant', net, None, parity
            return 'undriven', net, None, parity
        raise CheckError(f'loop of buffers at {net}')


def clock_of(design, name):
    kind, source, _, parity = design.trace_back(design.net_of(name, clock_pin(design, name)), through_gates=True)
    if kind != 'port':
        return f'{kind} {source}'
    return source + (' inverted' if parity else '')


def clock_pin(design, name):
    cell = design.cells[design.instances[name]['cell']]
    pins = [p for p in input_pins(cell) if cell['pins'][p].get('clock') == 'true']
    if len(pins) != 1:
        raise CheckError(f'{name}: no single clock pin')
    return pins[0]


def data_pin(cell):
    names = expression_names(cell['ff']['next_state']) - {'SI', 'SE'}
    if len(names) != 1:
        raise CheckError(f"cell {cell['name']}: no single data pin")
    return names.pop()


def trace_chains(design, scan_in, scan_out, first_stage_pattern, async_inputs):
    cells = design.cells
    module = design.module
    width = module['vectors'].get(scan_out)
    if not width or module['vectors'].get(scan_in) != width:
        raise CheckError(f'ports {scan_in} and {scan_out} are missing or differ in width')
    high, low = width
    flops = {name for name, instance in design.instances.items() if is_scan_flop(cells[instance['cell']])}
    say(f'{len(flops)} scan flops in the netlist')
    clocks = {name: clock_of(design, name) for name in flops}
    chains = []
    placed = set()
    for index in range(low, high + 1):
        kind, source, pin, parity = design.trace_back(f'{scan_out}[{index}]')
        members = []
        while kind == 'instance' and source in flops:
            if source in placed or source in members:
                raise CheckError(f'chain {index}: flop {source} is reached twice')
            cell = cells[design.instances[source]['cell']]
            parity ^= flop_shift_polarity(cell, pin)
            members.append(source)
            kind, source, pin, step = design.trace_back(design.net_of(source, 'SI'))
            parity ^= step
        if kind != 'port' or not source.startswith(f'{scan_in}['):
            raise CheckError(f'chain {index}: reached {kind} {source} instead of a {scan_in} bit')
        members.reverse()
        placed.update(members)
        chains.append({'index': index, 'scan_in': int(source.split('[')[1].rstrip(']')), 'flops': members,
                       'parity': parity, 'clocks': sorted({clocks[m] for m in members})})
    missing = sorted(flops - placed)
    misses = []
    if missing:
        misses.append(f'{len(missing)} scan flops are on no chain, such as {missing[0]}')
    for chain in chains:
        say(f"chain {chain['index']}: scan_in[{chain['scan_in']}] -> scan_out[{chain['index']}], "
            f"{len(chain['flops'])} flops, clock {', '.join(chain['clocks'])}, "
            f"{'inverting' if chain['parity'] else 'non-inverting'}")
        if not chain['flops']:
            misses.append(f"chain {chain['index']} holds no flop")
            continue
        if len(chain['clocks']) != 1:
            misses.append(f"chain {chain['index']} mixes clocks {', '.join(chain['clocks'])}")
        if ' ' in chain['clocks'][0]:
            misses.append(f"chain {chain['index']} has no clock port behind it ({chain['clocks'][0]})")
        last = chain['flops'][-1]
        reason = first_stage_reason(design, last, clocks, first_stage_pattern, async_inputs)
        if reason:
            misses.append(f"chain {chain['index']} ends on synchroniser first stage {last} ({reason})")
    return chains, misses


def first_stage_reason(design, name, clocks, pattern, async_inputs):
    if pattern and re.search(pattern, name):
        return 'by name'
    cell = design.cells[design.instances[name]['cell']]
    kind, source, _, _ = design.trace_back(design.net_of(name, data_pin(cell)))
    if kind == 'port' and source.split('[')[0] in async_inputs:
        return f'data from asynchronous input {source}'
    if kind == 'instance' and source in clocks and clocks[source] != clocks[name]:
        return f'data from {source} on clock {clocks[source]}'
    if kind == 'instance':
        source_cell = design.cells[design.instances[source]['cell']]
        if source_cell['ff'] and not is_scan_flop(source_cell):
            source_clock = clock_of(design, source)
            if source_clock != clocks[name]:
                return f'data from {source} on clock {source_clock}'
    return None


# Simulation models

VERILOG_BLOCK = re.compile(r'^[ \t]*(module|primitive)\s+(\w+)\b.*?^[ \t]*end\1\b', re.S | re.M)


def verilog_blocks(paths):
    # Return modules and primitives by name; the first definition is kept
    modules = {}
    primitives = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in VERILOG_BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            found = modules if kind == 'module' else primitives
            found.setdefault(name, match.group(0))
    return modules, primitives


def module_ports(block):
    header = block[block.index('(') + 1:block.index(')')]
    header = re.sub(r'\[[^\]]*\]', ' ', header)
    return {part.split()[-1] for part in header.split(',') if part.strip()}


def pin_declaration(cell, pin):
    direction = cell['pins'][pin]['direction']
    if pin in cell['buses']:
        high, low = cell['buses'][pin]
        return f'{direction} [{high}:{low}] {pin}'
    return f'{direction} {pin}'


def liberty_ports(cell):
    return {p for p in cell['order'] if cell['pins'][p].get('direction') in ('input', 'output')}


def choose_models(used, cells, kit_paths, kit_vt, model_paths):
    # Take each cell from the kit, else from the project's models, else from Liberty
    kit_modules, primitives = verilog_blocks(kit_paths)
    project_modules, _ = verilog_blocks(model_paths)
    chosen = {}
    for name in used:
        ports = liberty_ports(cells[name])
        # The kit ships one Vt only, and every Vt of a cell has the same function.
        kit_name = name
        if name not in kit_modules and kit_vt:
            kit_name = name.rsplit('_', 1)[0] + '_' + kit_vt
        kit_block = kit_modules.get(kit_name)
        project_block = project_modules.get(name)
        if kit_block and module_ports(kit_block) == ports:
            chosen[name] = ('kit', re.sub(r'\b' + kit_name + r'\b', name, kit_block, count=1))
        elif project_block and module_ports(project_block) == ports:
            chosen[name] = ('project', project_block)
        else:
            chosen[name] = ('liberty', cell_model(cells[name]))
    if not any(source == 'kit' for source, _ in chosen.values()):
        primitives = {}
    return chosen, primitives


def cell_model(cell):
    pins = [p for p in cell['order'] if cell['pins'][p].get('direction') in ('input', 'output')]
    lines = [f"module {cell['name']} ({', '.join(pins)});"]
    lines += [f'  {pin_declaration(cell, p)};' for p in pins]
    if cell['icg']:
        if not cell['icg'].startswith('latch_posedge'):
            raise CheckError(f"cell {cell['name']}: clock gate kind {cell['icg']} not handled")
        roles = {}
        for pin, attrs in cell['pins'].items():
            for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin'):
                if attrs.get(role) == 'true':
                    roles[role] = pin
        enable = roles['clock_gate_enable_pin']
        if 'clock_gate_test_pin' in roles:
            enable = f"{enable} | {roles['clock_gate_test_pin']}"
        clock = roles['clock_gate_clock_pin']
        lines += ['  reg open;', f'  always_latch if (!{clock}) open = {enable};',
                  f"  assign {roles['clock_gate_out_pin']} = {clock} & open;", 'endmodule', '']
        return '\n'.join(lines)
    if cell['buses'] or (not cell['ff'] and not cell['latch'] and
                         any('function' not in cell['pins'][p] for p in output_pins(cell))):
        # Drive macro outputs low: shift never passes through a macro.
        for pin in output_pins(cell):
            lines.append(f"  assign {pin} = '0;")
        lines += ['endmodule', '']
        return '\n'.join(lines)
    storage = cell['ff'] or cell['latch']
    if storage:
        state, inverse = storage['state'][0], storage['state'][1]
        lines.append(f'  reg {state};')
        lines.append(f'  wire {inverse} = ~{state};')
    if cell['ff']:
        ff = cell['ff']
        lines.append(f"  wire clock_edge = {verilog_expression(ff['clocked_on'])};")
        events = ['posedge clock_edge']
        branches = []
        if 'clear' in ff:
            lines.append(f"  wire clear_level = {verilog_expression(ff['clear'])};")
            events.append('posedge clear_level')
            branches.append(f"if (clear_level) {state} <= 1'b0;")
        if 'preset' in ff:
            lines.append(f"  wire preset_level = {verilog_expression(ff['preset'])};")
            events.append('posedge preset_level')
            branches.append(f"if (preset_level) {state} <= 1'b1;")
        branches.append(f"{state} <= {verilog_expression(ff['next_state'])};")
        lines.append(f"  always @({' or '.join(events)}) {' else '.join(branches)}")
    elif cell['latch']:
        latch = cell['latch']
        lines.append(f"  always_latch if ({verilog_expression(latch['enable'])}) {state} = {verilog_expression(latch['data_in'])};")
    for pin in output_pins(cell):
        function = cell['pins'][pin].get('function')
        if function is None:
            raise CheckError(f"cell {cell['name']}: output {pin} has no function")
        lines.append(f'  assign {pin} = {verilog_expression(function)};')
    lines += ['endmodule', '']
    return '\n'.join(lines)


# Testbench

def testbench(module, chains, clocks, scan_enable, scan_in, scan_out, period_ns, cycles, seed):
    connections = []
    declarations = []
    for port in module['port_order']:
        direction = module['ports'][port]
        width = module['vectors'].get(port)
        range_text = f'[{width[0]}:{width[1]}] ' if width else ''
        kind = 'logic' if direction == 'input' else 'wire'
        declarations.append(f'  {kind} {range_text}{port};')
        connections.append(f'.{port}({port})')
    held = [p for p in module['port_order'] if module['ports'][p] == 'input' and p not in clocks
            and p not in (scan_enable, scan_in)]
    lengths = ', '.join(str(len(c['flops'])) for c in chains)
    parities = ', '.join(str(c['parity']) for c in chains)
    sources = ', '.join(str(c['scan_in']) for c in chains)
    outputs = ', '.join(str(c['index']) for c in chains)
    count = len(chains)
    half = period_ns / 2
    lines = ['`timescale 1ns/1ps', 'module scan_shift_tb;'] + declarations
    lines += [f"  {module['name']} dut ({', '.join(connections)});",
              f'  localparam int CHAINS = {count};',
              f'  localparam int CYCLES = {cycles};',
              '  bit history [CHAINS][CYCLES];',
              f'  int length [CHAINS] = ' + "'{" + lengths + '};',
              f'  bit parity [CHAINS] = ' + "'{" + parities + '};',
              f'  int source [CHAINS] = ' + "'{" + sources + '};',
              f'  int sink [CHAINS] = ' + "'{" + outputs + '};',
              '  int errors = 0;',
              '  int unknown = 0;',
              '  int checked = 0;',
              '  int unknown_at_start = 0;',
              '  initial begin',
              f'    void\'($urandom({seed}));']
    for port in held:
        lines.append(f"    {port} = '0;")
    for clock in clocks:
        lines.append(f'    {clock} = 1\'b0;')
    lines += [f"    {scan_enable} = 1'b1;",
              f"    {scan_in} = '0;",
              '',
              '    // No register is initialised, so every scan output must start unknown',
              f'    #{half / 2};',
              '    for (int chain = 0; chain < CHAINS; chain++)',
              f'      if ($isunknown({scan_out}[sink[chain]]))',
              '        unknown_at_start++;',
              '    $display("START %0d of %0d scan outputs unknown", unknown_at_start, CHAINS);',
              f'    #{half / 2};',
              '',
              '    $display("shifting %0d cycles through %0d chains", CYCLES, CHAINS);',
              '    for (int cycle = 0; cycle < CYCLES; cycle++) begin',
              '      for (int chain = 0; chain < CHAINS; chain++) begin',
              '        history[chain][cycle] = 1\'($urandom);',
              f'        {scan_in}[source[chain]] = history[chain][cycle];',
              '      end',
              f'      #{half};']
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += [f'      #{half};']
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ['      #0.1;',
              '',
              '      // Compare every output once its chain holds pattern bits only',
              '      for (int chain = 0; chain < CHAINS; chain++) begin',
              '        if (cycle >= length[chain] - 1) begin',
              '          bit expected;',
              '          expected = history[chain][cycle - length[chain] + 1] ^ parity[chain];',
              '          checked++;',
              f'          if ($isunknown({scan_out}[sink[chain]])) begin',
              '            unknown++;',
              '            if (unknown <= 10)',
              f'              $display("UNKNOWN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, {scan_out}[sink[chain]], expected);',
              '          end',
              f'          else if ({scan_out}[sink[chain]] !== expected) begin',
              '            errors++;',
              '            if (errors <= 10)',
              f'              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, {scan_out}[sink[chain]], expected);',
              '          end',
              '        end',
              '      end',
              '      if (cycle % 500 == 499)',
              '        $display("cycle %0d: %0d bits compared, %0d wrong, %0d unknown", cycle + 1, checked, errors, unknown);',
              '    end',
              '    $display("SHIFT RESULT %0d compared %0d wrong %0d unknown", checked, errors, unknown);',
              '    $finish;',
              '  end',
              'endmodule', '']
    return '\n'.join(lines)


def write_models(path, used, physical, cells, arguments):
    chosen, primitives = choose_models(used, cells, arguments.kit_models, arguments.kit_vt, arguments.models)
    with open(path, 'w') as handle:
        handle.write('`timescale 1ns/1ps\n')
        for block in primitives.values():
            handle.write(block + '\n\n')
        for name in used:
            handle.write(chosen[name][1].rstrip() + '\n\n')
        for name in sorted(physical):
            handle.write(f'module {name};\nendmodule\n\n')
    for source, label in (('kit', 'the kit'), ('project', 'the project'), ('liberty', 'Liberty')):
        names = [name for name in used if chosen[name][0] == source]
        listed = f" ({', '.join(names)})" if names and source != 'kit' else ''
        say(f'cell models from {label}: {len(names)}{listed}')
    say(f'wrote {path}')


def simulate(arguments, files):
    command = shlex.split(arguments.simulator) + [os.path.abspath(path) for path in files]
    say('running ' + ' '.join(command))
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f'simulation ran past {arguments.timeout} s')
    except OSError as error:
        raise CheckError(f'simulator did not start: {error}')
    with open(os.path.join(arguments.work, 'simulation.log'), 'w') as handle:
        handle.write(result.stdout)
    say(result.stdout.rstrip())
    say(f'simulated in {time.time() - start:.0f} s')
    if result.returncode != 0:
        raise CheckError(f'simulation failed (exit {result.returncode})')
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--top', default=None)
    parser.add_argument('--clocks', default='clk,cfg_clk')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--async-inputs', default='rst_n,cfg_rst_n')
    parser.add_argument('--first-stage', default='',
                        help='pattern of synchroniser first-stage instance names')
    parser.add_argument('--chains', type=int, default=0, help='expected chain count, 0 to skip')
    parser.add_argument('--period-ns', type=float, default=10.0)
    parser.add_argument('--simulator', default='',
                        help='four-state simulator command; the model, netlist and testbench files follow it')
    parser.add_argument('--kit-models', nargs='*', default=[], help="the kit's cell models")
    parser.add_argument('--kit-vt', default='', help='last name field of the kit models, such as R')
    parser.add_argument('--models', nargs='*', default=[], help="the project's models of kit cells")
    parser.add_argument('--timeout', type=int, default=600, help='seconds the simulation may take')
    parser.add_argument('--trace-only', action='store_true', help='check the chains without simulating')
    arguments = parser.parse_args()

    for path in [arguments.netlist] + arguments.liberty + arguments.kit_models + arguments.models:
        if not os.path.isfile(path):
            raise CheckError(f'missing file {path}')
    cells = library_cells(arguments.liberty)
    modules = parse_netlist(arguments.netlist, cells)
    top = arguments.top or list(modules)[-1]
    if top not in modules:
        raise CheckError(f'module {top} not in the netlist')
    if len(modules) > 1:
        raise CheckError(f'netlist holds {len(modules)} modules; a flat netlist is needed')
    module = modules[top]
    say(f"module {top}: {len(module['instances'])} instances")
    design = Design(module, cells)
    if design.physical:
        say(f"physical cells without pins left out: {', '.join(sorted(design.physical))}")
    clocks = [c for c in arguments.clocks.split(',') if c]
    for clock in clocks:
        if module['ports'].get(clock) != 'input':
            raise CheckError(f'clock {clock} is not an input of {top}')

    chains, misses = trace_chains(design, arguments.scan_in, arguments.scan_out, arguments.first_stage,
                                  set(arguments.async_inputs.split(',')))
    for chain in chains:
        clock = chain['clocks'][0].split(' ')[0] if chain['clocks'] else ''
        if clock not in clocks and chain['flops']:
            misses.append(f"chain {chain['index']} runs on {chain['clocks'][0]}, not a listed clock")
        if chain['clocks'] and chain['clocks'][0].endswith('inverted'):
            misses.append(f"chain {chain['index']} shifts on the falling edge")
    if arguments.chains and len(chains) != arguments.chains:
        misses.append(f'{len(chains)} chains, expected {arguments.chains}')
    lengths = [len(c['flops']) for c in chains]
    print(f'FIGURE scan_chains {len(chains)}')
    print(f'FIGURE scan_flops {sum(lengths)}')
    print(f'FIGURE scan_chain_max_length {max(lengths) if lengths else 0}')
    print(f'FIGURE scan_chain_min_length {min(lengths) if lengths else 0}')
    if misses:
        for miss in misses:
            say(f'MISS {miss}')
        raise CheckError('scan chains are not as required')
    if arguments.trace_only:
        say('SCAN CHAINS PASS (not simulated)')
        return
    if not arguments.simulator:
        raise CheckError('no simulator command given')

    # Write models and the testbench
    os.makedirs(arguments.work, exist_ok=True)
    used = sorted({instance['cell'] for instance in module['instances']} - design.physical)
    models_path = os.path.join(arguments.work, 'cell_models.v')
    write_models(models_path, used, design.physical, cells, arguments)
    cycles = 2 * max(lengths) + 16
    bench_path = os.path.join(arguments.work, 'scan_shift_tb.sv')
    with open(bench_path, 'w') as handle:
        handle.write(testbench(module, chains, clocks, arguments.scan_enable, arguments.scan_in,
                               arguments.scan_out, arguments.period_ns, cycles, seed=1))
    say(f'wrote {bench_path}, {cycles} shift cycles')

    # Simulate from X
    output = simulate(arguments, [models_path, arguments.netlist, bench_path])
    start = re.search(r'START (\d+) of (\d+) scan outputs unknown', output)
    outcome = re.search(r'SHIFT RESULT (\d+) compared (\d+) wrong (\d+) unknown', output)
    if not start or not outcome:
        raise CheckError('simulation printed no result')
    compared, wrong, unknown = (int(value) for value in outcome.groups())
    print(f'FIGURE scan_shift_bits {compared}')
    print(f'FIGURE scan_shift_errors {wrong + unknown}')
    print(f'FIGURE scan_shift_unknown {unknown}')
    failed = False
    if int(start.group(1)) != int(start.group(2)):
        say(f'MISS {int(start.group(2)) - int(start.group(1))} scan outputs are known before the first shift, '
            'so the run did not start from X')
        failed = True
    if unknown:
        say(f'MISS {unknown} bits at the scan outputs are X or Z after their chain filled')
        failed = True
    if wrong:
        say(f'MISS {wrong} bits at the scan outputs differ from the pattern')
        failed = True
    if failed or compared == 0:
        raise CheckError('scan shift does not pass every chain')
    say('SCAN SHIFT PASS')


if __name__ == '__main__':
    try:
        main()
    except CheckError as error:
        say(f'SCAN SHIFT FAIL: {error}')
        sys.exit(1)
    except Exception as error:
        say(f'SCAN SHIFT FAIL: {type(error).__name__}: {error}')
        raise
