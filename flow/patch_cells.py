#!/usr/bin/env python3
"""Cells of a functional ECO, found by comparing the patched RTL's netlist with the routed database.

Both netlists are flattened by Yosys to JSON. Every register output, macro and pad output and
top-level input gets the same random words in both, keyed by instance and pin name, and each
net's value over those words is its signature. A register of the patched netlist whose next
state differs from the database's register of that name, or that the database lacks, is a
target. Its fan-in cone is copied from the patched netlist and cut at the first net whose
signature the database already has (inverted where only the complement exists), so only the
logic that the change needs is added. The result is a Tcl file of edits for OpenROAD.
"""

import argparse
import json
import random
import os
import re
import subprocess
import sys
import tempfile

PATTERN_BITS = 8192


def liberty_functions(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            next_open = text.find('{', position)
            next_close = text.find('}', position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        body = text[start:position]
        sequential = re.search(r'\n\s*(ff|latch|clock_gating_integrated_cell)\s*[\(:]', body) is not None
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        cells[name] = {'pins': pins, 'sequential': sequential}
    return cells


def compile_function(expression):
    python = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    python = re.sub(r'\b1\b', 'MASK', re.sub(r'\b0\b', '0', python))
    if re.search(r'[^\w\s~&|^()]', python):
        raise ValueError(f'unparsed function {expression}')
    return compile(python, expression, 'eval')


class Netlist:
    def __init__(self, path, library):
        design = json.load(open(path))
        module = design['modules']['ramie_chip']
        self.names = {}
        for name, net in module['netnames'].items():
            bits = net['bits']
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    label = name if len(bits) == 1 else f'{name}[{index + net.get("offset", 0)}]'
                    if bit not in self.names or (net.get('hide_name') == 0 and self.names[bit][1]):
                        self.names[bit] = (label, net.get('hide_name', 0))
        self.names = {bit: label for bit, (label, hidden) in self.names.items()}
        self.cells = module['cells']
        self.ports = module['ports']
        self.library = library
        self.driver = {}
        self.loads = {}
        for cell_name, cell in self.cells.items():
            pins = library.get(cell['type'], {'pins': {}})['pins']
            for pin, bits in cell['connections'].items():
                direction = cell.get('port_directions', {}).get(pin) or (pins.get(pin, (None, None))[0])
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == 'output':
                        self.driver[bit] = (cell_name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((cell_name, pin))
        self.values = {}

    def source_key(self, bit):
        if bit in self.driver:
            cell, pin = self.driver[bit]
            return f'{cell}/{pin}'
        for name, port in self.ports.items():
            if port['direction'] == 'input' and bit in port['bits']:
                return f'port:{name}[{port["bits"].index(bit)}]'
        return f'free:{self.names.get(bit, bit)}'

    def is_source(self, bit):
        if bit not in self.driver:
            return True
        cell_name, pin = self.driver[bit]
        cell_type = self.cells[cell_name]['type']
        info = self.library.get(cell_type)
        if info is None or info['sequential']:
            return True
        return info['pins'].get(pin, (None, None))[1] is None

    def value(self, bit):
        if bit == '0':
            return 0
        if bit == '1':
            return MASK
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if self.is_source(current):
                self.values[current] = random_word(self.source_key(current))
                stack.pop()
                continue
            cell_name, pin = self.driver[current]
            cell = self.cells[cell_name]
            missing = [b for p, bits in cell['connections'].items() if p != pin
                       for b in bits if isinstance(b, int) and b not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {'MASK': MASK}
            for input_pin, bits in cell['connections'].items():
                if input_pin != pin:
                    inputs[input_pin] = self.values[bits[0]] if isinstance(bits[0], int) \
                        else (MASK if bits[0] == '1' else 0)
            function = FUNCTIONS[(cell['type'], pin)]
            self.values[current] = eval(function, {}, inputs) & MASK
            stack.pop()
        return self.values[bit]


MASK = (1 << PATTERN_BITS) - 1
DUALS = [('sg13g2_nor2_1', 'sg13g2_and2_1'), ('sg13g2_nor3_1', 'sg13g2_and3_1'),
         ('sg13g2_nor4_1', 'sg13g2_and4_1'), ('sg13g2_nand2_1', 'sg13g2_or2_1'),
         ('sg13g2_nand3_1', 'sg13g2_or3_1'), ('sg13g2_nand4_1', 'sg13g2_or4_1')]
FUNCTIONS = {}


def random_word(key):
    # Groups of patterns with a 1 taken at probabilities from 1/128 to 127/128, so that wide
    # decodes (an address compare, say) are hit as well as random data.
    generator = random.Random(key)
    group_bits = PATTERN_BITS // len(BIASES)
    word = 0
    for index, (operation, count) in enumerate(BIASES):
        group = generator.getrandbits(group_bits)
        for _ in range(count - 1):
            if operation == 'and':
                group &= generator.getrandbits(group_bits)
            else:
                group |= generator.getrandbits(group_bits)
        word |= group << (index * group_bits)
    return word


BIASES = [('and', 1), ('and', 1), ('and', 3), ('or', 3), ('and', 5), ('or', 5), ('and', 7), ('or', 7)]


def registers(netlist):
    found = {}
    for name, cell in netlist.cells.items():
        info = netlist.library.get(cell['type'])
        if info and info['sequential'] and 'D' in cell['connections'] and 'Q' in cell['connections']:
            found[name] = cell
    return found


def verilog_function(expression):
    return expression.replace('!', '~').replace('*', '&').replace('+', '|')


def cone_verilog(netlist, bit, tag, sources, lines, seen):
    stack = [bit]
    while stack:
        current = stack.pop()
        if not isinstance(current, int) or current in seen:
            continue
        seen.add(current)
        if netlist.is_source(current):
            key = netlist.source_key(current)
            index = sources.setdefault(key, len(sources))
            lines.append(f'  assign {tag}{current} = s[{index}];')
            continue
        cell_name, pin = netlist.driver[current]
        cell = netlist.cells[cell_name]
        expression = netlist.library[cell['type']]['pins'][pin][1]
        operands = {}
        for input_pin, bits in cell['connections'].items():
            if input_pin == pin:
                continue
            operands[input_pin] = f"{tag}{bits[0]}" if isinstance(bits[0], int) else f"1'b{bits[0]}"
            stack.append(bits[0])
        text = re.sub(r'\b[A-Za-z_]\w*\b', lambda match: operands.get(match.group(0), match.group(0)),
                      verilog_function(expression))
        if text.strip() in ('0', '1'):
            text = "1'b" + text.strip()
        lines.append(f'  assign {tag}{current} = {text};')


def proved_equal(patched, patched_bit, database, database_bit, inverted):
    """A SAT proof that two nets are equal (or complements) over every value of their sources."""
    sources = {}
    lines = []
    cone_verilog(patched, patched_bit, 'p', sources, lines, set())
    cone_verilog(database, database_bit, 'd', sources, lines, set())
    wires = sorted({line.split()[1] for line in lines})
    relation = '~^' if inverted else '^'
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, 'miter.v')
        with open(path, 'w') as file:
            file.write(f'module miter(input [{max(len(sources), 1) - 1}:0] s, output m);\n')
            file.writelines(f'  wire {wire};\n' for wire in wires)
            file.write('\n'.join(lines) + '\n')
            file.write(f'  assign m = p{patched_bit} {relation} d{database_bit};\nendmodule\n')
        result = subprocess.run(['yosys', '-p', f'read_verilog {path}; prep -top miter; '
                                 'sat -timeout 60 -verify -prove m 0'],
                                capture_output=True, text=True)
    return result.returncode == 0 and 'SUCCESS!' in result.stdout and 'TIMEOUT' not in result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--patched', required=True, help='flattened JSON of the patched synthesis')
    parser.add_argument('--database', required=True, help='flattened JSON of the routed database')
    parser.add_argument('--prefix', required=True, help='name prefix of new cells and nets')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--max-fanout', type=int, default=8)
    arguments = parser.parse_args()

    library = liberty_functions(arguments.liberty)
    for cell_name, info in library.items():
        for pin, (direction, function) in info['pins'].items():
            if direction == 'output' and function and not info['sequential']:
                FUNCTIONS[(cell_name, pin)] = compile_function(function)
    patched = Netlist(arguments.patched, library)
    database = Netlist(arguments.database, library)

    # signatures of every database net
    known = {}
    for bit in list(database.driver) + [b for p in database.ports.values() for b in p['bits']]:
        if not isinstance(bit, int):
            continue
        if bit in database.driver:
            cell_type = database.cells[database.driver[bit][0]]['type']
            if cell_type.startswith('sg13g2_tie'):
                continue
        word = database.value(bit)
        known.setdefault(word, []).append(bit)

    def rank(bit):
        # a net driven by logic rather than by a repair buffer, then the shortest name
        driver = database.driver.get(bit)
        buffered = driver is not None and re.match(r'sg13g2_(buf|dlygate)', database.cells[driver[0]]['type'])
        return (bool(buffered), len(database.names.get(bit, '')), database.names.get(bit, ''))

    proofs = []
    added_loads = {}
    net_bits = {}

    def fanout(bit):
        loads = [cell for cell, pin in database.loads.get(bit, [])
                 if not database.cells[cell]['type'].startswith(('sg13g2_antenna', 'sg13g2_fill'))]
        return len(loads) + added_loads.get(bit, 0)

    def database_net(bit, inverted):
        # a net whose driver has no load to spare is passed over, and the gate is copied instead
        word = patched.value(bit)
        choices = [choice for choice in known.get(MASK ^ word if inverted else word, [])
                   if fanout(choice) < arguments.max_fanout]
        for choice in sorted(choices, key=rank)[:4]:
            equal = proved_equal(patched, bit, database, choice, inverted)
            proofs.append(f'  {"proved" if equal else "refuted"}: {patched.names.get(bit, bit)} = '
                          f'{"not " if inverted else ""}{database.names[choice]}')
            if equal:
                added_loads[choice] = added_loads.get(choice, 0) + 1
                net_bits[database.names[choice]] = choice
                return choice
        return None

    # nets that read a register the database lacks
    database_sources = {database.source_key(bit) for bit in database.values if database.is_source(bit)}
    new_source = {}

    def reads_new_register(bit):
        stack = [bit]
        order = []
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in new_source:
                continue
            if patched.is_source(current):
                new_source[current] = patched.source_key(current) not in database_sources
                continue
            order.append(current)
            cell_name, pin = patched.driver[current]
            pending = [b for p, bits in patched.cells[cell_name]['connections'].items() if p != pin
                       for b in bits if isinstance(b, int) and b not in new_source]
            if pending:
                stack.append(current)
                stack.extend(pending)
                order.pop()
                continue
            new_source[current] = any(new_source.get(b, False)
                                      for p, bits in patched.cells[cell_name]['connections'].items()
                                      if p != pin for b in bits if isinstance(b, int))
        return new_source[bit]

    # targets: registers that are new, read a new register, or whose next state differs
    database_registers = registers(database)
    targets = []
    for name, cell in sorted(registers(patched).items()):
        next_state = cell['connections']['D'][0]
        if name not in database_registers:
            targets.append((name, 'new'))
        elif reads_new_register(next_state) or \
                database.value(database_registers[name]['connections']['D'][0]) != patched.value(next_state):
            targets.append((name, 'changed'))
    if not targets:
        sys.exit('no register differs between the patched netlist and the database')

    # cones, cut at nets the database already has
    new_cells = {}
    new_nets = {}
    cuts = {}
    inverters = {}

    def resolve(bit):
        if bit in ('0', '1'):
            return ('constant', bit)
        if bit in cuts:
            return cuts[bit]
        driver = patched.driver.get(bit)
        if driver and patched.cells[driver[0]]['type'].startswith('sg13g2_tie'):
            cuts[bit] = ('constant', '1' if 'hi' in patched.cells[driver[0]]['type'] else '0')
            return cuts[bit]
        if patched.is_source(bit) and reads_new_register(bit):
            cuts[bit] = ('register', f'{arguments.prefix}_q_{len(cuts)}')
            return cuts[bit]
        if not reads_new_register(bit):
            match = database_net(bit, False)
            if match is not None:
                cuts[bit] = ('net', database.names[match])
                return cuts[bit]
            if patched.is_source(bit):
                sys.exit(f'source {patched.source_key(bit)} has no equal in the database')
            match = database_net(bit, True)
            if match is not None:
                name = f'{arguments.prefix}_inv_{len(inverters)}'
                inverters[bit] = (name, database.names[match])
                cuts[bit] = ('new', f'{name}_out')
                return cuts[bit]
        cell_name, pin = patched.driver[bit]
        net_name = f'{arguments.prefix}_net_{len(new_nets)}'
        new_nets[bit] = net_name
        cuts[bit] = ('new', net_name)
        new_cells[cell_name] = patched.cells[cell_name]
        for input_pin, bits in patched.cells[cell_name]['connections'].items():
            if input_pin != pin:
                resolve(bits[0])
        return cuts[bit]

    for name, kind in targets:
        resolve(patched.cells[name]['connections']['D'][0])
        if kind == 'changed' and cuts[patched.cells[name]['connections']['D'][0]][0] == 'net':
            sys.exit(f'{name} reads a new register, yet its next state equals a database net')

    def connection(bit):
        kind, name = resolve(bit)
        if kind == 'constant':
            return ('tie', 'hi' if name == '1' else 'lo')
        return ('net', name)

    def register_net(name):
        return resolve(patched.cells[name]['connections']['Q'][0])[1]

    # a gate whose every input is a complemented cut takes its dual on the true nets
    dual = {}
    for first, second in DUALS:
        dual[first] = second
        dual[second] = first
    cell_lines = []
    used_inverters = set()
    for cell_name, cell in sorted(new_cells.items()):
        pins = []
        inputs = [bits[0] for pin, bits in cell['connections'].items()
                  if library[cell['type']]['pins'].get(pin, (None,))[0] == 'input']
        flipped = cell['type'] in dual and all(bit in inverters for bit in inputs)
        cell_type = dual[cell['type']] if flipped else cell['type']
        for pin, bits in sorted(cell['connections'].items()):
            if library[cell['type']]['pins'].get(pin, (None,))[0] == 'output':
                if flipped:
                    pin = [name for name, (direction, function) in library[cell_type]['pins'].items()
                           if direction == 'output'][0]
                pins += [pin, '{' + new_nets[bits[0]] + '}']
            elif flipped:
                pins += [pin, '{' + inverters[bits[0]][1] + '}']
            else:
                kind, target = connection(bits[0])
                if bits[0] in inverters:
                    used_inverters.add(bits[0])
                pins += [pin, '{' + (f'tie_{target}' if kind == 'tie' else target) + '}']
        short = f'{arguments.prefix}_{cell_name.split("/")[-1].strip("_$")}'
        cell_lines.append(f'eco_cell {short} {cell_type} {{{" ".join(pins)}}} {{{cell_name}}}')
    for target_name, kind in targets:
        for pin in ('D', 'Q'):
            if patched.cells[target_name]['connections'][pin][0] in inverters:
                used_inverters.add(patched.cells[target_name]['connections'][pin][0])

    # every new load on a database net within the fanout limit
    uses = {}
    for line in cell_lines:
        for name in re.findall(r'\{([^{} ]+)\}', line.split(' ', 3)[3].rsplit(' {', 1)[0]):
            if name in net_bits:
                uses[name] = uses.get(name, 0) + 1
    for name, count in uses.items():
        bit = net_bits[name]
        if fanout(bit) - added_loads.get(bit, 0) + count > arguments.max_fanout:
            sys.exit(f'{name} would drive {fanout(bit) - added_loads.get(bit, 0) + count} loads')

    lines = []
    report = []
    report.append(f'targets: {len(targets)}')
    for name, kind in targets:
        report.append(f'  {kind} register {name}')
    for bit, (name, source) in inverters.items():
        if bit in used_inverters:
            lines.append(f'eco_cell {name} sg13g2_inv_1 {{A {{{source}}} Y {{{cuts[bit][1]}}}}} {{}}')
    lines += cell_lines
    for name, kind in targets:
        cell = patched.cells[name]
        kind_d, d_net = connection(cell['connections']['D'][0])
        neighbour = [other for other in database_registers
                     if patched.cells.get(other) is not None and other != name and
                     patched.cells[other]['connections']['CLK'] == cell['connections']['CLK'] and
                     patched.cells[other]['connections']['RESET_B'] == cell['connections']['RESET_B']]
        if not neighbour:
            sys.exit(f'no database register shares the clock and reset of {name}')
        if kind == 'new':
            lines.append(f'eco_register {{{name}}} {{{d_net}}} {{{register_net(name)}}} {{{" ".join(sorted(neighbour))}}}')
        else:
            lines.append(f'eco_reconnect {{{name}}} D {{{d_net}}}')
    added = sum(1 for line in lines if line.startswith('eco_cell')) + \
        sum(1 for line in lines if line.startswith('eco_register'))
    report.append(f'cells added: {added}')
    report.extend('  ' + ' '.join(line.split()[:3]) for line in lines if not line.startswith('eco_reconnect'))
    report.append(f'cells copied from the patched netlist: {len(new_cells)}')
    for cell_name, cell in sorted(new_cells.items()):
        report.append(f'  {cell["type"]} {cell_name}')
    report.append(f'inverters for complemented cuts: {len(used_inverters)}')
    report.append(f'equivalence proofs of cut nets (SAT): {len(proofs)}')
    report.extend(proofs)
    report.append(f'cut nets taken from the database: {sum(1 for k in cuts.values() if k[0] == "net")}')
    for bit, (kind, name) in sorted(cuts.items(), key=lambda item: str(item[1])):
        if kind in ('net', 'inverted'):
            report.append(f'  {patched.names.get(bit, bit)} = {kind} {name}')
    open(arguments.tcl, 'w').write('\n'.join(lines) + '\n')
    open(arguments.report, 'w').write('\n'.join(report) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
