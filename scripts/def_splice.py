#!/usr/bin/env python3
# ==============================================================================
# def_splice.py
# Routing of changed nets spliced into a DEF
# ==============================================================================

import argparse
import re
import sys


def net_entries(lines):
    """Index of the NETS section's first and last line, and each net's lines."""
    start = next(i for i, line in enumerate(lines) if line.startswith('NETS '))
    end = next(i for i, line in enumerate(lines) if line.startswith('END NETS'))
    entries = {}
    order = []
    name = None
    for index in range(start + 1, end):
        line = lines[index]
        match = re.match(r'\s*- (\S+) ', line)
        if match and name is None:
            name = match.group(1)
            first = index
        if name is not None and line.rstrip().endswith(';'):
            entries[name] = (first, index)
            order.append(name)
            name = None
    return start, end, entries, order


def connections(lines):
    text = ' '.join(line.strip() for line in lines)
    text = re.split(r'\+ (ROUTED|FIXED|COVER|NOSHIELD|USE)', text)[0]
    return sorted(re.findall(r'\( (\S+) (\S+) \)', text))


def main():
    parser = argparse.ArgumentParser(description='Routing of changed nets spliced into a DEF')
    parser.add_argument('--nets', required=True, help='file with one changed net a line')
    parser.add_argument('--out', required=True)
    parser.add_argument('edited', help='DEF of the edited layout, changed nets without wires')
    parser.add_argument('routed', help='DEF that holds the changed nets routed')
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    edited = open(args.edited).read().split('\n')
    routed = open(args.routed).read().split('\n')
    _, _, edited_entries, _ = net_entries(edited)
    _, _, routed_entries, _ = net_entries(routed)

    faults = []
    replacement = {}
    for name in names:
        if name not in edited_entries or name not in routed_entries:
            faults.append(f'net {name} missing from a DEF')
            continue
        old_first, old_last = edited_entries[name]
        new_first, new_last = routed_entries[name]
        old_lines = edited[old_first:old_last + 1]
        new_lines = routed[new_first:new_last + 1]
        if connections(old_lines) != connections(new_lines):
            faults.append(f'net {name} connects other pins in the routed DEF')
        if any('+ ROUTED' in line for line in old_lines):
            faults.append(f'net {name} still has wires in the edited DEF')
        if len(connections(new_lines)) > 1 and not any('+ ROUTED' in line for line in new_lines):
            faults.append(f'net {name} has no wires in the routed DEF')
        replacement[old_first] = (old_last, new_lines)
    if faults:
        for fault in faults:
            print(f'FAULT {fault}')
        return 1

    out = []
    index = 0
    while index < len(edited):
        if index in replacement:
            last, new_lines = replacement[index]
            out.extend(new_lines)
            index = last + 1
        else:
            out.append(edited[index])
            index += 1
    with open(args.out, 'w') as stream:
        stream.write('\n'.join(out))
    print(f'{len(replacement)} nets spliced into {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
