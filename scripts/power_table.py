#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter

COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
FIGURES = ['power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'clock_power_mw',
           'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw']
TOLERANCE = 0.005

UNITS = {
    'u_request': 'request',
    'u_sorter': 'sorter',
    'u_scan': 'scan tree',
    'u_dispatch': 'dispatch',
    'u_return': 'return',
    'u_command': 'command',
    'u_ahb': 'ahb',
    'u_core_reset': 'resets',
    'u_fabric_reset': 'resets',
}
UNIT_ORDER = (['request', 'sorter', 'scan tree', 'dispatch']
              + [f'bank {bank}{part}' for bank in range(8) for part in ('', ' sram')]
              + ['return', 'command', 'ahb', 'resets', 'clock tree (shared)', 'spare cells', 'unattributed'])

CLASS_ORDER = ['flip-flops', 'clock gates', 'clock buffers', 'hold buffers', 'repair buffers', 'remapped logic',
               'port buffers', 'slew buffers', 'other inserted', 'synthesized logic', 'spares', 'sram',
               'sram, configured', 'filler, tap, decap']
SHORT = ['flops', 'gates', 'clock', 'hold', 'repair', 'remap', 'ports', 'slew', 'other', 'logic', 'spares', 'sram',
         'sram+']
INSERTED = [
    ('hold', 'hold buffers'),
    ('rebuffer', 'repair buffers'),
    ('remap', 'remapped logic'),
    ('input', 'port buffers'),
    ('output', 'port buffers'),
    ('scan_in_buffer_', 'port buffers'),
    ('scan_out_buffer_', 'port buffers'),
    ('load_slew', 'slew buffers'),
    ('split', 'other inserted'),
    ('wire', 'other inserted'),
]

OUTPUT_PINS = {'Y', 'Q', 'QN', 'CON', 'SN', 'GCLK', 'H', 'L'}
CLOCK_PINS = {'CLK', 'wclk', 'rclk'}
FLAVOURS = [('_SL', 'slvt'), ('_L', 'lvt'), ('_R', 'rvt')]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f'power table: FAIL {message}')
    sys.exit(1)


def read_instances(path):
    if not os.path.isfile(path):
        fail(f'no instance power file {path}')
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f'{path} has no column {", ".join(missing)}')
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                fail(f'{path} line {number} has {len(fields)} fields, not {len(header)}')
            name, cell, *values = [fields[position] for position in index]
            try:
                values = [float(value) for value in values]
            except ValueError:
                fail(f'{path} line {number} has a power that is not a number')
            if not all(math.isfinite(value) for value in values):
                fail(f'{path} line {number} has a power that is not finite')
            if name in rows:
                fail(f'{path} line {number} repeats instance {name}')
            rows[name] = (cell, [value * 1e3 for value in values])
    if not rows:
        fail(f'{path} has no instance')
    return rows


def read_report(path):
    if not os.path.isfile(path):
        fail(f'no report {path}')
    with open(path) as handle:
        try:
            figures = json.load(handle).get('figures', {})
        except json.JSONDecodeError as error:
            fail(f'{path} is not JSON: {error}')
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f'{path} has no {", ".join(missing)}')
    return figures


def read_macro_power(path):
    if not os.path.isfile(path):
        fail(f'no sign-off configuration {path}')
    added = {}
    pending = [path]
    while pending:
        name = pending.pop()
        if not os.path.isfile(name):
            fail(f'{path} includes {name}, which is missing')
        with open(name, 'rb') as handle:
            settings = tomllib.load(handle)
        added.update(settings.get('power', {}).get('macro_mw', {}))
        include = settings.get('include', [])
        pending += [include] if isinstance(include, str) else include
    return added


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f'no netlist {path}')
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/|//[^\n]*', '', text, flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f'{path} ends inside a statement')
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else ''

    def net():
        nonlocal position
        token = take()
        if token == '{':
            bits = []
            while True:
                bits += net()
                token = take()
                if token == '}':
                    return bits
                if token != ',':
                    fail(f'{path}: cannot read a concatenation near token {position}')
        if token == ')':
            position -= 1
            return []
        name = token.lstrip('\\')
        if peek() == '[':
            name += take() + take() + take()
        return [name]

    instances = {}
    aliases = {}
    while position < len(tokens):
        token = take()
        if token in ('module', 'input', 'output', 'inout', 'wire'):
            while take() != ';':
                pass
            continue
        if token == 'endmodule':
            continue
        if token == 'assign':
            left = net()
            take()
            right = net()
            take()
            if len(left) != len(right):
                fail(f'{path}: assign of unequal widths near token {position}')
            for one, other in zip(left, right):
                aliases[one] = other
            continue
        cell = token
        name = take().lstrip('\\')
        if take() != '(':
            fail(f'{path}: cannot read instance {name}')
        pins = {}
        while peek() != ')':
            if take() != '.':
                fail(f'{path}: cannot read the pins of {name}')
            pin = take()
            take()
            bits = net()
            take()
            if bits:
                pins[pin] = bits
            if peek() == ',':
                take()
        take()
        if take() != ';':
            fail(f'{path}: no semicolon after instance {name}')
        if name in instances:
            fail(f'{path} repeats instance {name}')
        instances[name] = (cell, pins)

    def root(name):
        while name in aliases:
            name = aliases[name]
        return name

    for name, (cell, pins) in instances.items():
        for pin, bits in pins.items():
            pins[pin] = [root(bit) for bit in bits]
    return instances


def is_output(cell, pin):
    return pin in OUTPUT_PINS or (cell.startswith('fakeregfile') and pin.endswith('_out'))


def named_unit(name, cell):
    match = re.match(r'g_bank\[(\d+)\]\.u_bank\.', name)
    if match:
        return f'bank {match.group(1)}' + (' sram' if cell.startswith('fakeregfile') else '')
    if '.' in name:
        prefix = name.split('.')[0]
        if prefix not in UNITS:
            fail(f'instance {name} is in no known unit')
        return UNITS[prefix]
    return None


def sink_unit(unit):
    return unit[:-len(' sram')] if unit.endswith(' sram') else unit


def attribute(instances):
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                if is_output(cell, pin):
                    drivers[bit] = name
                else:
                    loads.setdefault(bit, []).append((name, pin))

    units = {}
    for name, (cell, pins) in instances.items():
        if name.startswith('spare_'):
            units[name] = 'spare cells'
        else:
            unit = named_unit(name, cell)
            if unit:
                units[name] = unit

    # clock network, back from every clock pin through buffers, inverters and gates; spare flops are sinks too
    clock = set()
    pending = [bit for name, (cell, pins) in instances.items()
               for pin, bits in pins.items() if pin in CLOCK_PINS for bit in bits]
    while pending:
        driver = drivers.get(pending.pop())
        if driver is None or driver in clock:
            continue
        cell, pins = instances[driver]
        if cell.startswith('ICG'):
            clock.add(driver)
            pending += pins.get('CLK', [])
        elif re.match(r'(BUF|INV|CKINV)', cell) and not driver.startswith('spare_'):
            clock.add(driver)
            pending += pins.get('A', [])

    # clock buffers take the unit of their sinks when there is only one
    sinks = {}

    def clock_units(buffer):
        if buffer in sinks:
            return sinks[buffer]
        found = set()
        for bit in instances[buffer][1].get('Y', []):
            for load, pin in loads.get(bit, []):
                if load in clock and not instances[load][0].startswith('ICG'):
                    found |= clock_units(load)
                elif load in units:
                    found.add(sink_unit(units[load]))
        sinks[buffer] = found
        return found

    for buffer in clock:
        if buffer not in units:
            found = clock_units(buffer)
            units[buffer] = next(iter(found)) if len(found) == 1 else 'clock tree (shared)'

    # other cells, level by level back from the named cells' inputs, then on from their outputs
    # a cell takes the unit that most of its neighbours one level nearer hold, a tie the first in table order
    def spread(backward):
        frontier = {name: units[name] for name in units if name not in clock and units[name] != 'spare cells'}
        while frontier:
            votes = {}
            for name, unit in frontier.items():
                cell, pins = instances[name]
                for pin, bits in pins.items():
                    if is_output(cell, pin) == backward or pin in CLOCK_PINS:
                        continue
                    for bit in bits:
                        if backward:
                            reached = [drivers[bit]] if bit in drivers else []
                        else:
                            reached = [load for load, _ in loads.get(bit, [])]
                        for other in reached:
                            if other not in units:
                                votes.setdefault(other, Counter())[sink_unit(unit)] += 1
            frontier = {}
            for name, count in votes.items():
                best = max(count.values())
                frontier[name] = min((unit for unit in count if count[unit] == best), key=UNIT_ORDER.index)
            units.update(frontier)

    spread(backward=True)
    spread(backward=False)
    return units, clock


def classify(name, cell, clock):
    if re.match(r'(FILLER|DECAP|TAPCELL)', cell):
        return 'filler, tap, decap'
    if cell.startswith('fakeregfile'):
        return 'sram'
    if name.startswith('spare_'):
        return 'spares'
    if re.match(r'(SDF|DFF)', cell):
        return 'flip-flops'
    if cell.startswith('ICG'):
        return 'clock gates'
    if name in clock:
        return 'clock buffers'
    for prefix, kind in INSERTED:
        if name.startswith(prefix):
            return kind
    if re.fullmatch(r'_\d+_', name) or '.' in name:
        return 'synthesized logic'
    return 'other inserted'


def flavour(cell):
    for suffix, kind in FLAVOURS:
        if cell.endswith(suffix):
            return kind
    return None


def table(title, rows, order, extra):
    head = f'{"":24s}{"cells":>7s}{"internal":>10s}{"switching":>10s}{"leakage":>10s}{"total":>10s}'
    if extra:
        head += f'{"slvt lkg":>10s}{"lvt lkg":>10s}{"rvt lkg":>10s}'
    lines = [title, head]
    sums = [0] * 8
    for key in order:
        if key not in rows:
            continue
        row = rows[key]
        sums = [left + right for left, right in zip(sums, row)]
        lines.append(format_row(key, row, extra))
    lines.append(format_row('total', sums, extra))
    return lines, sums


def format_row(label, row, extra):
    text = f'{label:24s}{row[0]:7d}' + ''.join(f'{value:10.3f}' for value in row[1:5])
    if extra:
        text += ''.join(f'{value:10.4f}' for value in row[5:8])
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', help='sign-off output folder of one configuration, e.g. build/signoff/acu')
    parser.add_argument('config', help='its sign-off configuration, e.g. signoff/acu.toml')
    parser.add_argument('output', help='table file to write')
    arguments = parser.parse_args()

    power = read_instances(os.path.join(arguments.run, 'power', 'instances.tsv'))
    figures = read_report(os.path.join(arguments.run, 'report.json'))
    added = read_macro_power(arguments.config)
    instances = read_netlist(os.path.join(arguments.run, 'layout', 'final.v'))

    # every cell with power in the netlist, every netlist cell in the table
    for name, (cell, values) in power.items():
        if name not in instances and values[3] > 0:
            fail(f'instance {name} has power but is not in the netlist')
        if name in instances and instances[name][0] != cell:
            fail(f'instance {name} is {cell} in the power table but {instances[name][0]} in the netlist')
    for name in instances:
        if name not in power:
            fail(f'instance {name} of the netlist has no power')

    units, clock = attribute(instances)

    by_unit = {}
    by_class = {}
    matrix = Counter()
    groups = Counter()
    for name, (cell, values) in power.items():
        kind = classify(name, cell, clock)
        leakage = [values[2] if flavour(cell) == label else 0.0 for _, label in FLAVOURS]
        row = [1] + values + leakage
        by_class[kind] = [left + right for left, right in zip(by_class.get(kind, [0] * 8), row)]
        if kind != 'filler, tap, decap':
            unit = units.get(name, 'unattributed')
            by_unit[unit] = [left + right for left, right in zip(by_unit.get(unit, [0] * 8), row)]
            matrix[unit, kind] += values[3]
        if kind == 'sram':
            groups['macro'] += values[3]
        elif name in clock:
            groups['clock'] += values[3]
        elif kind in ('flip-flops', 'spares') and re.match(r'(SDF|DFF)', cell):
            groups['sequential'] += values[3]
        else:
            groups['combinational'] += values[3]

    # the configured power of each macro, added by sign-off on top of its Liberty figure
    for name, (cell, _) in power.items():
        if cell in added:
            extra = [0, 0.0, 0.0, 0.0, added[cell], 0.0, 0.0, 0.0]
            unit = units.get(name, 'unattributed')
            by_class['sram, configured'] = [left + right for left, right in
                                            zip(by_class.get('sram, configured', [0] * 8), extra)]
            by_unit[unit] = [left + right for left, right in zip(by_unit[unit], extra)]
            matrix[unit, 'sram, configured'] += added[cell]
            groups['macro'] += added[cell]
    unknown = sorted({cell for cell, _ in power.values() if cell.startswith('fakeregfile')} - set(added))
    if unknown:
        fail(f'{arguments.config} gives no macro_mw for {", ".join(unknown)}')

    unit_lines, unit_sums = table('power by unit, mW', by_unit, UNIT_ORDER, False)
    class_lines, class_sums = table('power by cell class, mW', by_class, CLASS_ORDER, True)
    configured = ', '.join(f'{cell} {value} mW' for cell, value in sorted(added.items()))
    class_lines.append(f'sram, configured: the power that sign-off adds to each macro ({configured}); '
                       'total only, no cells')

    kinds = [kind for kind in CLASS_ORDER if any(key[1] == kind for key in matrix)]
    cross_lines = ['total power by unit and cell class, mW',
                   f'{"":24s}' + ''.join(f'{SHORT[CLASS_ORDER.index(kind)]:>8s}' for kind in kinds)]
    for unit in UNIT_ORDER:
        if unit in by_unit:
            cross_lines.append(f'{unit:24s}' + ''.join(f'{matrix[unit, kind]:8.3f}' for kind in kinds))
    cross_lines.append(f'{"total":24s}' + ''.join(f'{sum(matrix[unit, kind] for unit in UNIT_ORDER):8.3f}'
                                                  for kind in kinds))

    # the sums against the sign-off report
    checks = [
        ('power_mw', unit_sums[4]),
        ('internal_power_mw', class_sums[1]),
        ('switching_power_mw', class_sums[2]),
        ('leakage_power_mw', class_sums[3]),
        ('clock_power_mw', groups['clock']),
        ('sequential_power_mw', groups['sequential']),
        ('combinational_power_mw', groups['combinational']),
        ('macro_power_mw', groups['macro']),
    ]
    misses = []
    check_lines = ['sums against the report, mW']
    for figure, value in checks:
        expected = figures[figure]
        good = abs(value - expected) <= TOLERANCE * abs(expected) + 1e-6
        check_lines.append(f'{figure:24s}{value:10.3f}{expected:10.3f}  {"ok" if good else "FAIL"}')
        if not good:
            misses.append(figure)
    unattributed = by_unit.get('unattributed', [0] * 8)
    logic = figures['power_mw'] - figures['macro_power_mw']
    headline = (f'logic power {logic:.2f} mW (power_mw less macro_power_mw), '
                f'clock network power {figures["clock_power_mw"]:.2f} mW, '
                f'unattributed {unattributed[4]:.3f} mW in {unattributed[0]} cells')

    text = '\n'.join([f'power table of {arguments.run}', ''] + unit_lines + [''] + class_lines + ['']
                     + cross_lines + [''] + check_lines + ['', headline]) + '\n'
    if misses:
        text += f'power table: FAIL sums disagree with the report beyond {TOLERANCE:.1%}: {", ".join(misses)}\n'
    with open(arguments.output, 'w') as handle:
        handle.write(text)
    print(text, end='')
    if misses:
        sys.exit(1)


if __name__ == '__main__':
    main()
