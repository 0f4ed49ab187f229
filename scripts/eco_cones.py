#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|ASYNC)')
SPARE_KINDS = {
    'NAND2x1_ASAP7_75t_R': 'nand2',
    'NOR2x1_ASAP7_75t_R': 'nor2',
    'INVx1_ASAP7_75t_R': 'inv',
    'BUFx2_ASAP7_75t_R': 'buf',
    'AO21x1_ASAP7_75t_R': 'ao21',
    'OA21x2_ASAP7_75t_R': 'oa21',
    'AO22x1_ASAP7_75t_R': 'ao22',
    'XOR2x2_ASAP7_75t_R': 'xor2',
}


def fail(message):
    print(f'eco: FAIL {message}')
    sys.exit(1)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text):
            name = match.group(1)
            end = text.find('\n  cell (', match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            starts = list(re.finditer(r'\n\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
            for pin, following in zip(starts, starts[1:] + [None]):
                chunk = body[pin.end():following.start() if following else len(body)].split('timing')[0]
                direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            cells.setdefault(name, pins)
    return cells


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        return [part.strip() for part in expression[1:-1].split(',')]
    return [expression]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    body = text[text.index(';') + 1:text.rindex('endmodule')]
    ports = {}
    instances = {}
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r'^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\S+)$', statement)
        if declaration:
            kind, _, high, low, name = declaration.groups()
            if kind in ('input', 'output'):
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f'{name}[{bit}]'] = kind
            continue
        if statement.startswith('assign'):
            fail(f'netlist {path} holds an assign, which this stage does not read: {statement[:80]}')
        instance = re.match(r'^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', statement, flags=re.S)
        if not instance:
            fail(f'netlist {path}: cannot read "{statement[:80]}"')
        master, name, connections = instance.groups()
        name = name.lstrip('\\')
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s)|[^)]*?)\s*\)', connections):
            bits = [bit.lstrip('\\').strip() for bit in split_bits(pin.group(2)) if bit]
            if len(bits) == 1:
                pins[pin.group(1)] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f'{pin.group(1)}[{len(bits) - 1 - index}]'] = bit
        instances[name] = (master, pins)
    return ports, instances


def registers_of(instances):
    return {name for name, (master, pins) in instances.items() if SEQUENTIAL.match(master) and 'QN' in pins}


def cut(arguments):
    netlists = [arguments.release, arguments.patched]
    registers = [registers_of(read_netlist(path)[1]) for path in netlists]
    only = [registers[0] - registers[1], registers[1] - registers[0]]
    for path, output, own, other in zip(netlists, [arguments.release_out, arguments.patched_out], only, only[::-1]):
        text = open(path).read()
        ports = []
        assigns = []
        for name in sorted(own):
            pattern = re.compile(r'\n  \w+ \\' + re.escape(name) + r'\s+\(.*?\);', flags=re.S)
            match = pattern.search(text)
            if not match:
                fail(f'register {name} not found in {path}')
            output_net = re.search(r'\.QN\(([^)]*?)\s*\)', match.group(0)).group(1).strip()
            text = text[:match.start()] + text[match.end():]
            ports.append(f'eco_cut_{sorted(own | other).index(name)}')
            assigns.append(f'  assign {output_net} = {ports[-1]};\n')
        for name in sorted(other):
            ports.append(f'eco_cut_{sorted(own | other).index(name)}')
        if ports:
            head = text.index(');')
            text = text[:head] + ', ' + ', '.join(ports) + text[head:]
            body = text.index(';', head) + 1
            text = text[:body] + '\n' + ''.join(f'  input {port};\n' for port in ports) + text[body:]
            end = text.rindex('endmodule')
            text = text[:end] + ''.join(assigns) + text[end:]
        open(output, 'w').write(text)
    with open(arguments.new, 'w') as handle:
        handle.write(''.join(f'{name}\n' for name in sorted(only[1])))
    if only[0]:
        print(f'registers only in the release, left in place unread: {" ".join(sorted(only[0]))}')
    print(f'registers only in the patched netlist: {" ".join(sorted(only[1])) or "none"}')


def liberty_expression(function, names):
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', lambda match: names[match.group(1)], function)
    return expression.replace('!', '~').replace('*', '&').replace('+', '|')


def extract(arguments):
    cells = read_liberty(arguments.liberty)
    ports, instances = read_netlist(arguments.netlist)
    registers = [line.strip() for line in open(arguments.changed) if line.strip()]
    new_registers = [line.strip() for line in open(arguments.new) if line.strip()]
    for register in new_registers:
        master, pins = instances[register]
        if not master.startswith('DFFHQN') or pins.get('CLK') != 'clk_core':
            fail(f'new register {register} ({master}, clock {pins.get("CLK")}) is no flip-flop on clk_core, '
                 f'which is all that a spare flop can be')

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in cells:
            fail(f'cell {master} of {name} is in no library read')
        for pin, net in pins.items():
            base = pin.split('[')[0]
            if cells[master].get(base, ('input',))[0] == 'output':
                drivers[net] = (name, pin)

    # walk back from each changed register's data pin, cut at registers, ports and memories
    leaves = {}
    gates = {}
    roots = []
    for register in registers + new_registers:
        if register not in instances:
            fail(f'register {register} is not in the patched netlist')
        master, pins = instances[register]
        if not SEQUENTIAL.match(master) or 'D' not in pins:
            fail(f'{register} ({master}) is not a flip-flop with a D pin')
        roots.append((register, pins['D']))
        stack = [pins['D']]
        while stack:
            net = stack.pop()
            if net in leaves or net in gates:
                continue
            if net in ports and ports[net] == 'input':
                leaves[net] = ('port', net, '-')
                continue
            if net not in drivers:
                fail(f'net {net} in the cone of {register} has no driver')
            name, pin = drivers[net]
            master, pins = instances[name]
            function = cells[master].get(pin.split('[')[0], ('output', None))[1]
            if SEQUENTIAL.match(master) or function is None:
                leaves[net] = ('new' if name in new_registers else 'pin', name, pin)
                continue
            inputs = {p: pins[p] for p in pins if cells[master].get(p, ('input',))[0] == 'input'}
            gates[net] = (name, master, function, inputs)
            stack.extend(inputs.values())

    # cone as plain logic for the mapping
    names = {}
    for index, net in enumerate(sorted(leaves)):
        names[net] = f'leaf_{index}'
    for index, net in enumerate(sorted(gates)):
        names[net] = f'node_{index}'
    outputs = [f'next_{index}' for index in range(len(roots))]
    with open(arguments.cone, 'w') as handle:
        handle.write(f'module eco_cone ({", ".join([names[net] for net in sorted(leaves)] + outputs)});\n')
        for net in sorted(leaves):
            handle.write(f'  input {names[net]};\n')
        for output in outputs:
            handle.write(f'  output {output};\n')
        for net in sorted(gates):
            handle.write(f'  wire {names[net]};\n')
        for net in sorted(gates):
            name, master, function, inputs = gates[net]
            pin_names = {pin: names[inputs[pin]] for pin in inputs}
            handle.write(f'  assign {names[net]} = {liberty_expression(function, pin_names)};\n')
        for output, (register, net) in zip(outputs, roots):
            handle.write(f'  assign {output} = {names[net]};\n')
        handle.write('endmodule\n')

    with open(arguments.leaves, 'w') as handle:
        for net in sorted(leaves):
            kind, instance, pin = leaves[net]
            handle.write(f'{names[net]}\t{kind}\t{instance}\t{pin}\n')
        for output, (register, net) in zip(outputs, roots):
            handle.write(f'{output}\t{"newregister" if register in new_registers else "register"}\t{register}\tD\n')
    print(f'cone: {len(registers)} changed and {len(new_registers)} new registers, {len(gates)} gates in the '
          f'patched netlist, {len(leaves)} leaves')


def tcl_word(text):
    return '{' + text + '}'


def plan(arguments):
    cells = read_liberty(arguments.liberty)
    ports, instances = read_netlist(arguments.mapped)
    rows = [line.rstrip('\n').split('\t') for line in open(arguments.leaves) if line.strip()]
    leaves = {row[0]: row[1:] for row in rows if row[1] not in ('register', 'newregister')}
    registers = {row[0]: row[2] for row in rows if row[1] == 'register'}
    new_registers = {row[0]: row[2] for row in rows if row[1] == 'newregister'}

    # each mapped gate, with the leaves and registers that it serves as anchors for its place
    drivers = {}
    gates = []
    for name, (master, pins) in instances.items():
        if master not in SPARE_KINDS:
            fail(f'the mapped cone holds {master}, which is no spare kind')
        outputs = [pin for pin in pins if cells[master][pin][0] == 'output']
        drivers[pins[outputs[0]]] = name
        gates.append(name)
    readers = {}
    for name in gates:
        master, pins = instances[name]
        for pin, net in pins.items():
            if cells[master][pin][0] == 'input':
                readers.setdefault(net, []).append(name)

    def flop_net(register):
        return 'eco_q_' + re.sub(r'\W', '_', register).strip('_')

    def reference(net):
        if net in leaves:
            kind, instance, pin = leaves[net]
            if kind == 'new':
                return f'net {tcl_word(flop_net(instance))} -'
            return f'{kind} {tcl_word(instance)} {tcl_word(pin)}'
        if net in drivers:
            return f'net {tcl_word("eco_" + net.strip("_").replace("[", "_").replace("]", ""))} -'
        if re.match(r"^1'b[01]$", net):
            fail(f'the mapped cone ties a pin to {net}, which this stage does not wire')
        fail(f'net {net} of the mapped cone has no source')

    anchors = {}
    flop_anchors = {register: set() for register in new_registers.values()}
    for output, register in list(registers.items()) + list(new_registers.items()):
        seen = set()
        stack = [output]
        cone_leaves = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in leaves:
                if leaves[net][0] == 'pin':
                    cone_leaves.add(leaves[net][1])
                elif leaves[net][0] == 'new' and register in registers.values():
                    flop_anchors[leaves[net][1]].add(register)
                continue
            if net in drivers:
                master, pins = instances[drivers[net]]
                stack.extend(pins[pin] for pin in pins if cells[master][pin][0] == 'input')
        for net in seen:
            if net in drivers:
                anchors.setdefault(drivers[net], set()).update(cone_leaves | ({register} - set(new_registers.values())))
        if register in flop_anchors:
            flop_anchors[register].update(cone_leaves)

    with open(arguments.plan, 'w') as handle:
        handle.write('set eco_gates {\n')
        for name in sorted(gates):
            master, pins = instances[name]
            connections = []
            for pin in sorted(pins):
                connections.append(f'{{{pin} {reference(pins[pin])}}}')
            kind = SPARE_KINDS[master]
            handle.write(f'  {{{tcl_word(name)} {kind} {{{" ".join(connections)}}} '
                         f'{{{" ".join(tcl_word(anchor) for anchor in sorted(anchors.get(name, [])))}}}}}\n')
        # a new register on a spare flop, whose clock stays on the leaf that the tree gave it
        for output, register in sorted(new_registers.items()):
            connections = f'{{D {reference(output)}}} {{QN net {tcl_word(flop_net(register))} -}}'
            handle.write(f'  {{{tcl_word(register)} flop {{{connections}}} '
                         f'{{{" ".join(tcl_word(anchor) for anchor in sorted(flop_anchors[register]))}}}}}\n')
        handle.write('}\n')
        handle.write('set eco_registers {\n')
        for output, register in sorted(registers.items()):
            handle.write(f'  {{{tcl_word(register)} {reference(output)}}}\n')
        handle.write('}\n')
    kinds = {}
    for name in gates:
        kinds[SPARE_KINDS[instances[name][0]]] = kinds.get(SPARE_KINDS[instances[name][0]], 0) + 1
    if new_registers:
        kinds['flop'] = len(new_registers)
    print(f'mapped cone: {len(gates)} gates, ' + ', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())))


def rename(arguments):
    text = open(arguments.netlist).read()
    pairs = [line.split() for line in open(arguments.pairs) if line.strip()]
    for spare, register in pairs:
        if re.search(r'^\s*\w+\s+\\' + re.escape(register) + r'\s', text, flags=re.M):
            fail(f'register {register} is in the netlist of the layout already')
        pattern = re.compile(r'^(\s*DFF\w+\s+)' + re.escape(spare) + r'(\s*\()', flags=re.M)
        text, count = pattern.subn(lambda match: f'{match.group(1)}\\{register} {match.group(2)}', text)
        if count != 1:
            fail(f'spare flop {spare} is on {count} lines of {arguments.netlist}, not one')
    open(arguments.out, 'w').write(text)
    print(f'paired {len(pairs)} spare flops with their registers: '
          + ' '.join(f'{spare}={register}' for spare, register in pairs))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest='command', required=True)
command = commands.add_parser('cut')
command.add_argument('--release', required=True)
command.add_argument('--patched', required=True)
command.add_argument('--release-out', required=True)
command.add_argument('--patched-out', required=True)
command.add_argument('--new', required=True)
command = commands.add_parser('extract')
command.add_argument('--netlist', required=True)
command.add_argument('--changed', required=True)
command.add_argument('--new', required=True)
command.add_argument('--liberty', nargs='+', required=True)
command.add_argument('--cone', required=True)
command.add_argument('--leaves', required=True)
command = commands.add_parser('plan')
command.add_argument('--mapped', required=True)
command.add_argument('--leaves', required=True)
command.add_argument('--liberty', nargs='+', required=True)
command.add_argument('--plan', required=True)
command = commands.add_parser('rename')
command.add_argument('--netlist', required=True)
command.add_argument('--pairs', required=True)
command.add_argument('--out', required=True)
arguments = parser.parse_args()
{'cut': cut, 'extract': extract, 'plan': plan, 'rename': rename}[arguments.command](arguments)
