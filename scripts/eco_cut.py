#!/usr/bin/env python3
"""Cut points of a metal-only change

Simulates a gate netlist for one clock cycle from register and port values that the caller
sets, and finds the nets whose values equal a function of those registers. The change's
patch takes its inputs from such nets, and the equivalence check of the changed netlist
proves them.
"""
import argparse
import glob
import gzip
import random
import re
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions.setdefault(match.group(1), pins)
    return functions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(');') + 2:]
    cells = []
    for master, name, pins in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S | re.M):
        if master in ('input', 'output', 'wire', 'module', 'assign'):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', pins)}
        cells.append((master, name.lstrip('\\'), connections))
    return cells


def to_python(function):
    expression = function.replace('!', '~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    return re.sub(r'\b([A-Z]\w*)\b', lambda m: 'v["%s"]' % m.group(1), expression)


def simulate(cells, functions, sources):
    """Evaluate every gate once; sources maps 'instance/pin' of registers and macros to values."""
    values = {"1'b0": 0, "1'b1": MASK}
    drivers = {}
    compiled = {}
    unset = []
    for master, name, connections in cells:
        pins = functions.get(master)
        sequential = pins is None or not pins or master.startswith(('DFF', 'SDF', 'ICG', 'fake'))
        if sequential:
            for pin, net in connections.items():
                if pin in ('QN', 'Q', 'GCLK') or pin.startswith('rd_out'):
                    key = name + '/' + pin
                    if key not in sources:
                        unset.append(key)
                    values[net] = sources.get(key, random.Random(key).getrandbits(WIDTH))
            continue
        for pin in pins:
            if pin in connections:
                drivers[connections[pin]] = (master, connections, pin)
    opened = set()
    for root in list(drivers):
        stack = [(root, False)]
        while stack:
            net, ready = stack.pop()
            if net in values or (not ready and net in opened):
                continue
            if net not in drivers:
                values[net] = sources.get('port:' + net, random.Random(net).getrandbits(WIDTH))
                continue
            master, connections, output = drivers[net]
            if not ready:
                opened.add(net)
                stack.append((net, True))
                stack.extend((other, False) for pin, other in connections.items()
                             if pin != output and other not in values)
                continue
            key = (master, output)
            if key not in compiled:
                compiled[key] = compile(to_python(functions[master][output]), master, 'eval')
            inputs = {pin: values.get(other, 0) for pin, other in connections.items() if pin != output}
            values[net] = eval(compiled[key], {}, {'v': inputs}) & MASK
    return values, drivers


def find_register(cells, base_name):
    pattern = re.compile(re.escape(base_name) + r'(\$\S*)?$')
    matches = [name for master, name, connections in cells if pattern.match(name)]
    if len(matches) != 1:
        sys.exit(f'eco_cut: FAIL, register {base_name} matches {len(matches)} cells')
    return matches[0]


def lanes(values_of_lane):
    return sum((1 if bit else 0) << lane for lane, bit in enumerate(values_of_lane))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    paths = []
    for pattern in arguments.liberty:
        paths.extend(glob.glob(pattern))
    functions = read_functions(paths)
    cells = read_netlist(arguments.netlist)
    print(f'eco_cut: {len(cells)} cells in {arguments.netlist}')

    # Draw products near the rounding carry and addresses near the low registers
    draw = random.Random(1)
    products = []
    addresses = []
    for lane in range(WIDTH):
        choice = draw.random()
        if choice < 0.2:
            product = 0x40000000
        elif choice < 0.7:
            product = draw.getrandbits(32) | (((1 << draw.randrange(8, 17)) - 1) << 15)
            product |= draw.getrandbits(1) << 14
        else:
            product = draw.getrandbits(32)
        products.append(product & 0xFFFFFFFF)
        addresses.append(draw.choice([0, 1, 2, 3, 4, 5, 8, 16, 64, 128, draw.randrange(256)]))

    sources = {}
    for bit in range(32):
        register = find_register(cells, f'u_engine.u_weight.product[{bit}]')
        sources[register + '/QN'] = lanes(not (product >> bit) & 1 for product in products)
    for bit in range(8):
        register = find_register(cells, f'reg_addr_q[{bit}]')
        sources[register + '/QN'] = lanes(not (address >> bit) & 1 for address in addresses)

    values, drivers = simulate(cells, functions, sources)

    # Rounded weight as in the weight unit
    def rounded(product):
        signed = product - (1 << 32) if product & (1 << 31) else product
        sticky = 1 if product & 0x3FFF else 0
        round_up = (product >> 14) & 1 & (((product >> 15) & 1) | sticky)
        return ((signed >> 15) + round_up) & 0x1FFFF

    targets = {
        'weight_above_max': lanes(((rounded(p) >> 16) & 1) == 0 and ((rounded(p) >> 15) & 1) == 1 for p in products),
        'address_page_zero': lanes((address >> 2) == 0 for address in addresses),
    }
    found = {}
    for name, target in targets.items():
        count = bin(target).count('1')
        if count == 0 or count == WIDTH:
            sys.exit(f'eco_cut: FAIL, the draw never varies {name}')
        nets = sorted(net for net, value in values.items() if value == target and net in drivers)
        if not nets:
            sys.exit(f'eco_cut: FAIL, no net of {arguments.netlist} equals {name}')
        found[name] = nets[0]
        print(f'eco_cut: {name} = {nets[0]} (of {len(nets)} equal nets, {count} of {WIDTH} draws set)')

    with open(arguments.out, 'w') as handle:
        handle.write('# Cut nets of the change, written by scripts/eco_cut.py\n')
        for name, net in found.items():
            handle.write(f'set eco_cut_net({name}) {{{net}}}\n')
    print(f'eco_cut: PASS, {len(found)} cut nets in {arguments.out}')


if __name__ == '__main__':
    main()
