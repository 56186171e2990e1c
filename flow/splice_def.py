#!/usr/bin/env python3
"""Writes the edited DEF with the changed nets' entries taken from the routing session's DEF."""

import argparse
import sys


def net_entries(path):
    lines = open(path).read().split('\n')
    start = next(index for index, line in enumerate(lines) if line.startswith('NETS '))
    end = next(index for index, line in enumerate(lines) if line.startswith('END NETS'))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith('- '):
            current = line.split()[1]
            entries[current] = [line]
            order.append(current)
        elif current is not None:
            entries[current].append(line)
    return lines, start, end, entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--edited', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    changed = set(open(arguments.changed).read().split())
    lines, start, end, edited, order = net_entries(arguments.edited)
    routed = net_entries(arguments.routed)[3]

    spliced = 0
    body = []
    for name in order:
        entry = edited[name]
        if name in changed:
            if name not in routed:
                sys.exit(f'{name} is missing from the routed DEF')
            entry = routed[name]
            spliced += 1
        body.extend(entry)
    missing = changed - set(order)
    if missing:
        sys.exit(f'changed nets missing from the edited DEF: {" ".join(sorted(missing))}')
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines[:start + 1] + body + lines[end:]))
    print(f'nets spliced: {spliced} of {len(order)}')


if __name__ == '__main__':
    main()
