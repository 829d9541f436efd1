#!/usr/bin/env python3
# Workload phases for the power report

import argparse
import re
import sys
from collections import defaultdict

PHASES = ('kernel_load', 'tile_load', 'compute', 'waiting')


class PhaseError(Exception):
    pass


def say(text):
    print(f'power_phases: {text}', flush=True)


# Cell models

BLOCK = re.compile(r'^[ \t]*(module|primitive)\s+(\w+)\b.*?^[ \t]*end\1\b', re.S | re.M)
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}


def write_models(arguments):
    kit = {}
    primitives = {}
    for path in arguments.kit:
        with open(path) as handle:
            for match in BLOCK.finditer(handle.read()):
                found = kit if match.group(1) == 'module' else primitives
                found.setdefault(match.group(2), match.group(0))

    # Cells that the project models itself are left to those models
    own = set()
    for path in arguments.own:
        with open(path) as handle:
            own.update(match.group(2) for match in BLOCK.finditer(handle.read()) if match.group(1) == 'module')

    with open(arguments.netlist) as handle:
        used = {match.group(1) for match in INSTANCE.finditer(handle.read())} - KEYWORDS - own

    # Every Vt of a cell has the same function, and the kit ships one Vt.
    blocks = []
    missing = []
    for name in sorted(used):
        kit_name = name if name in kit else re.sub(r'_[A-Z]+$', '_' + arguments.kit_vt, name)
        if kit_name not in kit:
            missing.append(name)
            continue
        blocks.append(re.sub(r'\b' + kit_name + r'\b', name, kit[kit_name], count=1))
    if missing:
        raise PhaseError(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")

    with open(arguments.out, 'w') as handle:
        handle.write('`timescale 1ns/1ps\n\n')
        for block in list(primitives.values()) + blocks:
            handle.write(block.rstrip() + '\n\n')
    say(f'{len(blocks)} cell models for {arguments.netlist} in {arguments.out}')


# Dump reading

CHUNK = 1 << 26


UNITS_PS = {'fs': 0.001, 'ps': 1, 'ns': 1000, 'us': 1e6}


def tick_ps(path):
    # Return the length of one tick of the dump in ps
    with open(path, 'rb') as handle:
        head = handle.read(1 << 16).decode(errors='replace')
    match = re.search(r'\$timescale\s+(\d+)\s*([fpnu]s)\s+\$end', head)
    if not match:
        raise PhaseError('dump has no timescale')
    return int(match.group(1)) * UNITS_PS[match.group(2)]


def read_header(handle):
    # Return the codes of every named variable and the offset of the first value change
    codes = {}
    scope = []
    for raw in handle:
        if raw.startswith(b'$scope'):
            scope.append(raw.split()[2].decode())
        elif raw.startswith(b'$upscope'):
            scope.pop()
        elif raw.startswith(b'$var'):
            fields = raw.split()
            codes['.'.join(scope + [fields[4].decode()])] = fields[3]
        elif raw.startswith(b'$enddefinitions'):
            return codes, handle.tell()
    raise PhaseError('dump has no end of definitions')


def blocks(handle, offset):
    # Yield pieces of the dump that end on a whole line, each once
    handle.seek(offset)
    rest = b''
    while True:
        data = handle.read(CHUNK)
        if not data:
            if rest:
                yield rest
            return
        data = rest + data
        cut = data.rfind(b'\n') + 1
        rest = data[cut:]
        yield data[:cut]


def read_changes(path, wanted):
    # Return the changes of each wanted signal and the last time of the dump
    with open(path, 'rb') as handle:
        codes, offset = read_header(handle)
        missing = [name for name in wanted if name not in codes]
        if missing:
            raise PhaseError(f"signals not in the dump: {' '.join(missing)}")
        names = {}
        for name in wanted:
            names.setdefault(codes[name], []).append(name)
        alternatives = b'|'.join(re.escape(code) for code in sorted(names, key=len, reverse=True))
        pattern = re.compile(rb'^(?:#(\d+)|([01xzXZ])(' + alternatives + rb')|b([01xzXZ]+) (' + alternatives + rb'))\r?$', re.M)
        changes = defaultdict(list)
        time = 0
        for piece in blocks(handle, offset):
            for match in pattern.finditer(piece):
                if match.group(1) is not None:
                    time = int(match.group(1))
                elif match.group(2) is not None:
                    for name in names[match.group(3)]:
                        changes[name].append((time, match.group(2).decode().lower()))
                else:
                    for name in names[match.group(5)]:
                        changes[name].append((time, match.group(4).decode().lower()))
    return changes, time


class Sampler:
    # Step through a signal's changes at rising times
    def __init__(self, changes):
        self.changes = changes
        self.index = 0
        self.value = 'x'

    def before(self, time):
        while self.index < len(self.changes) and self.changes[self.index][0] < time:
            self.value = self.changes[self.index][1]
            self.index += 1
        return self.value


def rising(changes):
    return [time for (time, value), (_, before) in zip(changes[1:], changes) if value == '1' and before == '0']


def merge(times, gap):
    # Join marks no more than gap apart into [first, last] spans
    spans = []
    for time in times:
        if spans and time - spans[-1][1] <= gap:
            spans[-1][1] = time
        else:
            spans.append([time, time])
    return spans


def inside(spans, time, start):
    # Advance a cursor over sorted spans and tell whether time lies in one
    while start < len(spans) and spans[start][1] < time:
        start += 1
    return start, start < len(spans) and spans[start][0] <= time <= spans[start][1]


# Phase windows

def find_windows(arguments):
    scope = arguments.scope
    active = [name.lstrip('!') for name in arguments.active]
    ports = ['reg_req', 'reg_addr', 'ld_valid', 'ld_ready']
    wanted = [f'{scope}.{name}' for name in [arguments.clock, arguments.register_clock] + ports + active]
    changes, end = read_changes(arguments.vcd, wanted)

    edges = rising(changes[f'{scope}.{arguments.clock}'])
    if len(edges) < 100:
        raise PhaseError(f'only {len(edges)} edges of {arguments.clock}')
    period = edges[1] - edges[0]
    say(f'{len(edges)} cycles of {arguments.clock} at {period} ticks, dump ends at {end}')

    # Mark kernel accesses on the register port at its own clock
    low, high = (int(value, 0) for value in arguments.kernel_addresses.split(':'))
    request = Sampler(changes[f'{scope}.reg_req'])
    address = Sampler(changes[f'{scope}.reg_addr'])
    kernel_marks = []
    for time in rising(changes[f'{scope}.{arguments.register_clock}']):
        value = address.before(time)
        if request.before(time) == '1' and re.fullmatch(r'[01]+', value) and low <= int(value, 2) <= high:
            kernel_marks.append(time)
    # The register clock is slower and not aligned to the core clock, so each span runs up to
    # a core cycle past its last access and holds at least one core edge. The two ticks short
    # of a whole cycle keep a second edge out, because the dump rounds the edges to a tick.
    kernel_spans = [[first, last + period - 2] for first, last in merge(kernel_marks, arguments.kernel_gap * period)]

    # Mark load beats and busy lanes at the core clock
    samplers = {name: Sampler(changes[f'{scope}.{name}']) for name in ['ld_valid', 'ld_ready'] + active}
    beat_marks = []
    active_marks = []
    for time in edges:
        if samplers['ld_valid'].before(time) == '1' and samplers['ld_ready'].before(time) == '1':
            beat_marks.append(time)
        levels = [samplers[name.lstrip('!')].before(time) for name in arguments.active]
        if any(level == ('0' if name.startswith('!') else '1') for name, level in zip(arguments.active, levels)):
            active_marks.append(time)
    tile_spans = merge(beat_marks, arguments.beat_gap * period)
    say(f'kernel accesses {len(kernel_marks)}, load beats {len(beat_marks)}, busy cycles {len(active_marks)}')

    # Give each cycle one phase: compute, else tile load, else kernel load, else waiting
    phases = []
    cursors = [0, 0]
    active_set = set(active_marks)
    for time in edges:
        cursors[0], loading = inside(tile_spans, time, cursors[0])
        cursors[1], kernel = inside(kernel_spans, time, cursors[1])
        phases.append('compute' if time in active_set else 'tile_load' if loading else
                      'kernel_load' if kernel else 'waiting')

    # A cycle runs from its rising edge to the next one. The first takes the time before it and
    # the last runs to the end of the dump, so that the windows cover the whole run.
    bounds = [0] + edges[1:] + [end]
    windows = []
    for index, phase in enumerate(phases):
        if windows and windows[-1][0] == phase:
            windows[-1][2] = bounds[index + 1]
        else:
            windows.append([phase, bounds[index], bounds[index + 1]])
    counts = {phase: phases.count(phase) for phase in PHASES}
    for phase in PHASES:
        if not counts[phase]:
            raise PhaseError(f'phase {phase} has no cycle')
    return windows, counts, end, (edges[-1] - edges[0]) / (len(edges) - 1)


def split_dump(arguments, windows):
    # Write one dump a phase, its windows laid end to end. A signal keeps the value it had at
    # the end of the phase's last window, so no change outside the phase is counted.
    with open(arguments.vcd, 'rb') as handle:
        _, offset = read_header(handle)
        handle.seek(0)
        header = handle.read(offset)
        outputs = {phase: open(f'{arguments.out_prefix}{phase}.vcd', 'wb') for phase in PHASES}
        for output in outputs.values():
            output.write(header)
        stamp = re.compile(rb'^#(\d+)\r?$', re.M)
        shift = {phase: 0 for phase in PHASES}
        last = {phase: 0 for phase in PHASES}
        window = 0
        started = False
        targets = list(outputs.values())
        for piece in blocks(handle, offset):
            marks = list(stamp.finditer(piece))
            head = marks[0].start() if marks else len(piece)
            for output in targets:
                output.write(piece[:head])
            for index, match in enumerate(marks):
                time = int(match.group(1))
                stop = marks[index + 1].start() if index + 1 < len(marks) else len(piece)
                body = piece[match.end() + 1:stop]

                # Initial values go to every phase
                if not started:
                    if time != 0:
                        raise PhaseError(f'dump starts at {time}, not 0')
                    started = True
                    for output in targets:
                        output.write(b'#0\n' + body)
                    continue

                while window + 1 < len(windows) and time >= windows[window][2]:
                    phase, first, final = windows[window]
                    shift[phase] += final - first
                    window += 1
                phase, first, _ = windows[window]
                moved = shift[phase] + time - first
                targets = [outputs[phase]]
                if moved != last[phase]:
                    targets[0].write(b'#%d\n' % moved)
                    last[phase] = moved
                targets[0].write(body)
        phase, first, final = windows[window]
        shift[phase] += final - first
        window += 1
        for phase in PHASES:
            if last[phase] < shift[phase]:
                outputs[phase].write(b'#%d\n' % shift[phase])
            outputs[phase].close()
    if window != len(windows):
        raise PhaseError(f'dump ended in window {window} of {len(windows)}')
    return shift


def windows(arguments):
    found, counts, end, period = find_windows(arguments)
    durations = split_dump(arguments, found)
    total = sum(durations.values())
    if total != end:
        raise PhaseError(f'phase time {total} differs from the run {end}')
    with open(arguments.out_prefix + 'windows.txt', 'w') as handle:
        handle.write(f'tick_ps {tick_ps(arguments.vcd)}\n')
        handle.write(f'run 0 {end} {sum(counts.values())} {period:.3f}\n')
        for phase in PHASES:
            handle.write(f'phase {phase} {counts[phase]} {durations[phase]}\n')
        for phase, first, final in found:
            handle.write(f'window {phase} {first} {final}\n')
    for phase in PHASES:
        say(f'{phase}: {counts[phase]} cycles, {durations[phase]} ticks in '
            f'{sum(1 for window in found if window[0] == phase)} windows')
    say(f'wrote {arguments.out_prefix}windows.txt and one dump a phase')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    models = commands.add_parser('models', help='cell models for a netlist from the kit, renamed to its Vt')
    models.add_argument('--netlist', required=True)
    models.add_argument('--kit', nargs='+', required=True)
    models.add_argument('--kit-vt', default='R')
    models.add_argument('--own', nargs='*', default=[])
    models.add_argument('--out', required=True)

    phases = commands.add_parser('windows', help='phase windows from a dump of the workload')
    phases.add_argument('--vcd', required=True)
    phases.add_argument('--scope', default='dgr_tb.dut')
    phases.add_argument('--clock', default='clk')
    phases.add_argument('--register-clock', default='cfg_clk')
    phases.add_argument('--kernel-addresses', required=True, help='LOW:HIGH register addresses of the kernel')
    phases.add_argument('--kernel-gap', type=int, default=64, help='cycles that join two kernel accesses')
    phases.add_argument('--beat-gap', type=int, default=8, help='cycles that join two load beats')
    phases.add_argument('--active', nargs='+', required=True, help='nets that are high while the lanes compute')
    phases.add_argument('--out-prefix', required=True, help='folder and start of the names written')

    arguments = parser.parse_args()
    try:
        if arguments.command == 'models':
            write_models(arguments)
        else:
            windows(arguments)
    except (PhaseError, OSError) as error:
        print(f'power_phases: FAIL, {error}', flush=True)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
