#!/usr/bin/env python3
# =============================================================================
# power_table.py
# Power of two sign-off reports by cell class and unit
# =============================================================================

import argparse
import collections
import re
import sys

CLOCK_NAMES = re.compile(r'^(clkbuf_|clkinv_|core_clock_delay|axi_clock_delay|sram_clock_root)')
REPAIR_NAMES = re.compile(r'^(fanout|load_slew|max_cap|max_length|wire|split|hold|input|output)\d')


def cell_class(name, cell):
    if cell.startswith('RM_'):
        return 'SRAMs'
    if cell.startswith('sg13g2_slgcp'):
        return 'Clock gates'
    if re.match(r'sg13g2_s?dfr', cell) or cell.startswith('sg13g2_dll'):
        return 'Flip-flops'
    if CLOCK_NAMES.match(name):
        return 'Clock tree buffers and inverters'
    if re.match(r'rebuffer\d', name):
        return 'Placement and setup repair buffers'
    if REPAIR_NAMES.match(name):
        return 'Other repair and port buffers'
    return 'Other logic'


def unit_of(name):
    parts = name.split('.')
    if len(parts) == 1:
        return 'Top level'
    if parts[0] == 'u_sched' and len(parts) > 2:
        if parts[1].startswith('g_lane'):
            return 'ACS lanes'
        if parts[1] == 'u_lag':
            return 'Lag products'
    names = {'u_sched': 'Scheduler', 'u_traceback': 'Traceback', 'u_intake': 'Intake',
             'u_estimator': 'Estimator', 'u_regs': 'Registers', 'u_passthru': 'Pass-through'}
    if parts[0] in names:
        return names[parts[0]]
    if re.match(r'u_(corr|pm|sv)_sram_\d+$', parts[0]):
        return 'SRAM wrappers and SRAMs'
    if parts[0].endswith('reset_sync'):
        return 'Reset synchronizers'
    return 'Top level'


def read(path):
    classes = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header[:2] != ['instance', 'cell'] or 'total_w' not in header:
            sys.exit(f'power_table: {path} has no instance, cell and total_w columns')
        total_at = header.index('total_w')
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                power = float(fields[total_at]) * 1e3
            except (IndexError, ValueError):
                sys.exit(f'power_table: {path} line {number} cannot be read')
            name, cell = fields[0], fields[1]
            if cell.startswith('sg13g2_fill') or cell.startswith('sg13g2_decap'):
                continue
            for group, key in ((classes, cell_class(name, cell)), (units, unit_of(name))):
                group[key][0] += 1
                group[key][1] += power
    return classes, units


def rst_table(title, keys, before, after):
    rows = [(key, f'{before[key][0]:,}', f'{before[key][1]:.1f}', f'{after[key][0]:,}', f'{after[key][1]:.1f}')
            for key in keys]
    total = ('Total', f'{sum(v[0] for v in before.values()):,}', f'{sum(v[1] for v in before.values()):.1f}',
             f'{sum(v[0] for v in after.values()):,}', f'{sum(v[1] for v in after.values()):.1f}')
    header = (title, 'Cells 1.0', 'mW 1.0', 'Cells 1.1', 'mW 1.1')
    widths = [max(len(row[i]) for row in rows + [total, header]) for i in range(5)]
    rule = '  '.join('=' * width for width in widths)
    def line(row):
        return '  '.join(row[i].ljust(widths[i]) if i == 0 else row[i].rjust(widths[i]) for i in range(5))
    return '\n'.join([rule, line(header), rule] + [line(row) for row in rows] + [line(total), rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before')
    parser.add_argument('after')
    args = parser.parse_args()
    classes_before, units_before = read(args.before)
    classes_after, units_after = read(args.after)
    class_keys = ['Flip-flops', 'Clock tree buffers and inverters', 'Clock gates',
                  'Placement and setup repair buffers', 'Other repair and port buffers', 'Other logic', 'SRAMs']
    unit_keys = sorted(set(units_before) | set(units_after), key=lambda key: -units_before[key][1])
    print(rst_table('Cell class', class_keys, classes_before, classes_after))
    print()
    print(rst_table('Unit', unit_keys, units_before, units_after))


if __name__ == '__main__':
    main()
