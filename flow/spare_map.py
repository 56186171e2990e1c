#!/usr/bin/env python3
"""Maps the gates of a functional ECO onto the cell types that the spare modules hold.

The gates that flow/patch_cells.py takes from the patched netlist may be of any type. They
are written as one Verilog module whose ports are the nets where they meet the database,
and ABC maps that module again with every other cell of the library excluded. Registers
and reconnections pass through unchanged.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile


def tcl_words(line):
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        if line[position] == '{':
            depth = 0
            start = position
            while True:
                if line[position] == '{':
                    depth += 1
                elif line[position] == '}':
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            words.append(line[start + 1:position])
            position += 1
        else:
            start = position
            while position < len(line) and not line[position].isspace():
                position += 1
            words.append(line[start:position])
    return words


def pin_pairs(text):
    words = tcl_words(text)
    return list(zip(words[0::2], words[1::2]))


def liberty_directions(path):
    directions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            directions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
        if match and cell and pin:
            directions[cell][pin] = match.group(1)
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--edits', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--cells', required=True, help='spare gate masters, separated by spaces')
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    spare_masters = arguments.cells.split()
    directions = liberty_directions(arguments.liberty)
    cells = []
    passed = []
    for line in open(arguments.edits):
        line = line.strip()
        if not line:
            continue
        words = tcl_words(line)
        if words[0] == 'eco_cell':
            cells.append((words[1], words[2], pin_pairs(words[3])))
        elif words[0] in ('eco_register', 'eco_reconnect'):
            passed.append(words)
        else:
            sys.exit(f'unknown edit: {line}')

    # nets driven by the gates, and nets that the rest of the edits read
    driven = {}
    read = set()
    for name, master, pins in cells:
        for pin, net in pins:
            if directions[master][pin] == 'output':
                driven[net] = (name, pin)
            else:
                read.add(net)
    outside = set()
    for words in passed:
        if words[0] == 'eco_register':
            outside.add(words[2])
            read.add(words[3])
        else:
            outside.add(words[3])
    inputs = sorted(net for net in read if net not in driven)
    outputs = sorted(net for net in driven if net in outside)
    for net in inputs:
        if net in ('tie_hi', 'tie_lo'):
            sys.exit('a constant input needs a tie cell')

    identifiers = {}
    for net in inputs + outputs + sorted(set(driven) - set(outputs)):
        identifiers[net] = f'n{len(identifiers)}'
    lines = ['module patch (']
    ports = [f'  input {identifiers[net]}' for net in inputs]
    ports += [f'  output {identifiers[net]}' for net in outputs]
    lines.append(',\n'.join(ports))
    lines.append(');')
    for net in sorted(set(driven) - set(outputs)):
        lines.append(f'  wire {identifiers[net]};')
    for index, (name, master, pins) in enumerate(cells):
        connections = ', '.join(f'.{pin}({identifiers[net]})' for pin, net in pins)
        lines.append(f'  {master} g{index} ({connections});')
    lines.append('endmodule')

    with tempfile.TemporaryDirectory() as folder:
        verilog = os.path.join(folder, 'patch.v')
        mapped = os.path.join(folder, 'mapped.json')
        with open(verilog, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        excluded = ' '.join(f'-dont_use {cell}' for cell in sorted(directions) if cell not in spare_masters)
        script = (f'read_liberty -ignore_miss_func {arguments.liberty}; read_verilog {verilog}; '
                  f'hierarchy -top patch; flatten -noscopeinfo; opt_clean; '
                  f'abc -liberty {arguments.liberty} {excluded}; opt_clean; write_json {mapped}')
        result = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f'yosys failed:\n{result.stdout}\n{result.stderr}')
        design = json.load(open(mapped))

    module = design['modules']['patch']
    bit_net = {}
    for net, identifier in identifiers.items():
        if identifier in module['ports']:
            bit_net[module['ports'][identifier]['bits'][0]] = net
    aliases = {}
    for identifier, port in module['ports'].items():
        bit = port['bits'][0]
        if port['direction'] == 'output':
            net = next(net for net, name in identifiers.items() if name == identifier)
            if bit in ('0', '1'):
                sys.exit(f'{net} is a constant after mapping')
            if bit_net.get(bit, net) != net:
                aliases[net] = bit_net[bit]
    report = [f'gates from the patched netlist: {len(cells)}']
    report += [f'  {master} {name}' for name, master, pins in cells]
    new_lines = []
    count = 0
    for cell in module['cells'].values():
        master = cell['type']
        if master not in spare_masters:
            sys.exit(f'{master} is not a spare type')
        pins = []
        for pin, bits in cell['connections'].items():
            bit = bits[0]
            if bit in ('0', '1'):
                sys.exit(f'a constant on {master}/{pin} needs a tie cell')
            if bit not in bit_net:
                bit_net[bit] = f'{arguments.prefix}_mapped_{bit}'
            pins.append(f'{pin} {{{bit_net[bit]}}}')
        name = f'{arguments.prefix}_gate_{count}'
        count += 1
        new_lines.append(f'eco_cell {name} {master} {{{" ".join(pins)}}} {{mapped}}')
    report.append(f'gates on spare types: {count}')
    report += ['  ' + line.split()[2] + ' ' + line.split()[1] for line in new_lines]
    for net, other in aliases.items():
        report.append(f'  {net} is {other}')
    for words in passed:
        if words[0] == 'eco_register':
            net = aliases.get(words[2], words[2])
            new_lines.append(f'eco_register {{{words[1]}}} {{{net}}} {{{words[3]}}} {{{words[4]}}}')
        else:
            net = aliases.get(words[3], words[3])
            new_lines.append(f'eco_reconnect {{{words[1]}}} {words[2]} {{{net}}}')
    with open(arguments.tcl, 'w') as handle:
        handle.write('\n'.join(new_lines) + '\n')
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')


if __name__ == '__main__':
    main()
