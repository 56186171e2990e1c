#!/usr/bin/env python3
"""Writes the edited DEF with the entries of the routed nets taken from the routing session's DEF.

The routed nets are the changed nets and the held nets that the routing session let go.
"""

import argparse
import os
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
    parser.add_argument('--freed', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    changed = set(open(arguments.changed).read().split())
    freed = set(open(arguments.freed).read().split()) if os.path.exists(arguments.freed) else set()
    lines, start, end, edited, order = net_entries(arguments.edited)
    routed = net_entries(arguments.routed)[3]

    wanted = changed | freed
    for name in wanted:
        if name in edited and name not in routed:
            sys.exit(f'{name} is missing from the routed DEF')
    extra = set(routed) - set(edited)
    if extra:
        sys.exit(f'nets only in the routed DEF: {" ".join(sorted(extra))}')
    spliced = 0
    body = []
    for name in order:
        entry = edited[name]
        if name in wanted:
            entry = routed[name]
            spliced += 1
        body.extend(entry)
    missing = changed - set(order)
    if missing:
        sys.exit(f'changed nets missing from the edited DEF: {" ".join(sorted(missing))}')
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines[:start + 1] + body + lines[end:]))
    print(f'nets spliced: {spliced} of {len(order)} ({len(changed & set(order))} changed, {len(freed)} let go by the routing session)')


if __name__ == '__main__':
    main()
