#!/usr/bin/env python3
# ==============================================================================
# eco_diff.py
# Changed register logic between two synthesized netlists
# ==============================================================================
"""Compares the next-state logic of two gate-level netlists of one design.

Every register, clock gate and macro input and every output port is a compare
point, named by its instance and pin. Its logic cone ends at register and
macro outputs and at input ports, named the same way, so that both netlists
can be driven with the same random words. Points whose words differ have
changed; for each, the truth tables of both cones over their joint support
give the change as the old function joined with one cube (OR) or one clause
(AND) of at most two literals. That is the form a spare gate and an inverter
can carry on the routed layout. Any other change, a point found in one
netlist only, or a support too wide to tabulate fails the script.
"""

import argparse
import json
import random
import re
import sys

WORDS_BITS = 1024
SUPPORT_MAX = 12


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def read_liberty(paths):
    """Cell name to (inputs, {output: function or None}, sequential)."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                opening = text.find('{', position)
                closing = text.find('}', position)
                if opening != -1 and opening < closing:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = closing + 1
            body = text[start:position]
            sequential = bool(re.search(r'\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', body))
            inputs = []
            outputs = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                if not direction:
                    continue
                if direction.group(1) == 'input':
                    inputs.append(pin.group(1))
                elif direction.group(1) in ('output', 'inout'):
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body.split('\n    pin')[0])
                    outputs[pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)', body):
                sequential = True
            cells[name] = (inputs, outputs, sequential or any(f is None for f in outputs.values()))
    return cells


def compile_function(expression):
    """Liberty function to a Python expression over a dict of words."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!*+^()'&|]|[01]", expression)
    out = []
    for token in tokens:
        if token == '!':
            out.append('~')
        elif token in ('*', '&'):
            out.append('&')
        elif token in ('+', '|'):
            out.append('|')
        elif token in ('^', '(', ')'):
            out.append(token)
        elif token == '0':
            out.append('0')
        elif token == '1':
            out.append('-1')
        elif token == "'":
            raise ValueError(f'postfix negation in {expression!r}')
        else:
            out.append(f'v[{token!r}]')
    return compile(' '.join(out), expression, 'eval')


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    """Ports by direction and instances as (cell, {pin: net})."""
    text = open(path).read()
    module = re.search(r'\bmodule\s+(\S+)\s*\(', text)
    if text.count('\nmodule ') + text.startswith('module ') != 1 or not module:
        sys.exit(f'{path}: one flat module expected')
    ports = {'input': [], 'output': []}
    for match in re.finditer(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);', text, re.M):
        for name in match.group(5).split(','):
            name = unescape(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[match.group(1)].append(f'{name}[{bit}]')
            else:
                ports[match.group(1)].append(name)
    if re.search(r'^\s*assign\b', text, re.M):
        sys.exit(f'{path}: assign statements are not read')
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if cell in ('module', 'input', 'output', 'wire'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', body):
            net = unescape(pin.group(2))
            if net:
                pins[pin.group(1)] = net
        instances[name] = (cell, pins)
    return ports, instances


class Design:
    """Combinational view of one netlist between named boundaries."""

    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.boundary = {}
        self.points = {}
        for port in self.ports['input']:
            self.boundary[port] = port
        for name, (cell, pins) in self.instances.items():
            if cell not in library:
                sys.exit(f'{path}: cell {cell} of {name} has no Liberty view')
            inputs, outputs, sequential = library[cell]
            for pin, net in pins.items():
                if pin in outputs:
                    if sequential:
                        self.boundary[net] = f'{name}/{pin}'
                    else:
                        self.driver[net] = (name, pin)
                elif sequential and pin in inputs:
                    self.points[f'{name}/{pin}'] = net
        for port in self.ports['output']:
            self.points[port] = port
        self.compiled = {}

    def cone(self, net):
        """Nets of the logic cone of a net, and the boundary names it ends at."""
        support = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.boundary:
                support.add(self.boundary[net])
            elif net in self.driver:
                name, _ = self.driver[net]
                cell, pins = self.instances[name]
                for pin in self.library[cell][0]:
                    if pin in pins:
                        stack.append(pins[pin])
        return seen, support

    def cone_support(self, net):
        return self.cone(net)[1]

    def evaluate(self, nets, values, mask):
        """Words of the given nets, from words of the boundary names."""
        memo = {}
        result = {}
        for root in nets:
            stack = [root]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                if net in self.boundary:
                    memo[net] = values[self.boundary[net]]
                    stack.pop()
                    continue
                if net not in self.driver:
                    memo[net] = 0
                    stack.pop()
                    continue
                name, out_pin = self.driver[net]
                cell, pins = self.instances[name]
                missing = [pins[p] for p in self.library[cell][0] if p in pins and pins[p] not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                key = (cell, out_pin)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(self.library[cell][1][out_pin])
                words = {p: memo[pins[p]] if p in pins else 0 for p in self.library[cell][0]}
                memo[net] = eval(self.compiled[key], {}, {'v': words}) & mask
                stack.pop()
            result[root] = memo[root]
        return result


# ------------------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------------------

def truth_tables(design, nets, support):
    """Truth table of each net over the support, as a word of 2^n bits."""
    width = 1 << len(support)
    values = dict(literal_words(support, width))
    return design.evaluate(nets, values, (1 << width) - 1), width


def truth_table(design, net, support):
    tables, width = truth_tables(design, [net], support)
    return tables[net], width


def literal_words(support, width):
    for index, name in enumerate(support):
        word = 0
        for row in range(width):
            if row >> index & 1:
                word |= 1 << row
        yield name, word


def decompose(old, new, literals, width):
    """new as old OR a cube, or old AND a clause, of one or two literals.

    literals: (name, table) pairs, fewest and positive ones tried first.
    """
    mask = (1 << width) - 1
    choices = []
    for name, table in literals:
        choices.append(((name, False), table))
        choices.append(((name, True), ~table & mask))
    candidates = [[choice] for choice in choices]
    candidates += [[a, b] for i, a in enumerate(choices) for b in choices[i + 1:] if a[0][0] != b[0][0]]
    candidates.sort(key=lambda terms: (len(terms), sum(t[0][1] for t in terms)))
    for operation in ('or', 'and'):
        for terms in candidates:
            if operation == 'or':
                term = mask
                for _, table in terms:
                    term &= table
                fits = old | term == new
            else:
                term = 0
                for _, table in terms:
                    term |= table
                fits = old & term == new
            if fits:
                return operation, [(t[0][0], t[0][1]) for t in terms]
    return None, None


# ------------------------------------------------------------------------------
# Mapping onto spare cells
# ------------------------------------------------------------------------------

def spare_plan(operation, literals):
    """Spare cells and their connections; "old" is the register's present input.

    The gate gives the inverse of the new function, and an inverter restores
    it. A literal that the layout has only in the other polarity takes an
    inverter of its own, which the layout stage adds where it must.
    """
    if operation == 'or' and len(literals) == 2:
        gate = {'cell': 'a21oi_2', 'pins': {'A1': 'literal0', 'A2': 'literal1', 'B1': 'old', 'Y': 'inverse'}}
    elif operation == 'and' and len(literals) == 2:
        gate = {'cell': 'o21ai_1', 'pins': {'A1': 'literal0', 'A2': 'literal1', 'B1': 'old', 'Y': 'inverse'}}
    elif operation == 'or':
        gate = {'cell': 'nor2_2', 'pins': {'A': 'literal0', 'B': 'old', 'Y': 'inverse'}}
    else:
        gate = {'cell': 'nand2_2', 'pins': {'A': 'literal0', 'B': 'old', 'Y': 'inverse'}}
    return [gate, {'cell': 'inv_2', 'pins': {'A': 'inverse', 'Y': 'new'}}]


def layout_nets(design, table, support, words, word, mask):
    """Nets of the routed netlist that carry a function, by random words
    first and then by their exact truth table over the support."""
    width = 1 << len(support)
    found = []
    for net, value in words.items():
        if value != word:
            continue
        nets, net_support = design.cone(net)
        if not net_support <= set(support):
            continue
        exact, _ = truth_tables(design, [net], support)
        if exact[net] == table:
            found.append(net)
    return sorted(found)


def tcl_value(value):
    """A Tcl word for a value, dicts and lists nested as Tcl lists."""
    if isinstance(value, dict):
        return '{' + ' '.join(f'{tcl_value(k)} {tcl_value(v)}' for k, v in value.items()) + '}'
    if isinstance(value, list):
        return '{' + ' '.join(tcl_value(v) for v in value) + '}'
    if isinstance(value, bool):
        return '1' if value else '0'
    text = str(value)
    if not text or any(c in text for c in ' {}[]$\\";'):
        if any(c in text for c in '{}\\'):
            raise ValueError(f'no Tcl word for {text!r}')
        return '{' + text + '}'
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--routed', required=True, help='netlist of the routed layout')
    parser.add_argument('--json', required=True, help='changes')
    parser.add_argument('--tcl', required=True, help='changes as a Tcl list, for the layout stage')
    parser.add_argument('old')
    parser.add_argument('new')
    args = parser.parse_args()

    library = read_liberty(args.lib)
    old = Design(args.old, library)
    new = Design(args.new, library)
    routed = Design(args.routed, library)

    faults = []
    for point in sorted(set(old.points) - set(new.points)):
        faults.append(f'compare point {point} only in {args.old}')
    for point in sorted(set(new.points) - set(old.points)):
        faults.append(f'compare point {point} only in {args.new}')

    # Random words on every boundary
    names = sorted(set(old.boundary.values()) | set(new.boundary.values()) | set(routed.boundary.values()))
    generator = random.Random(args.seed)
    mask = (1 << WORDS_BITS) - 1
    values = {name: generator.getrandbits(WORDS_BITS) for name in names}
    common = sorted(set(old.points) & set(new.points))
    old_words = old.evaluate([old.points[p] for p in common], values, mask)
    new_words = new.evaluate([new.points[p] for p in common], values, mask)
    changed = [p for p in common if old_words[old.points[p]] != new_words[new.points[p]]]
    routed_words = routed.evaluate(sorted(set(routed.driver) | set(routed.boundary)), values, mask)

    changes = []
    for point in changed:
        old_nets, old_support = old.cone(old.points[point])
        support = sorted(old_support | new.cone_support(new.points[point]))
        if len(support) > SUPPORT_MAX:
            faults.append(f'{point}: support of {len(support)} signals, over {SUPPORT_MAX}')
            continue
        tables, width = truth_tables(old, sorted(old_nets), support)
        old_table = tables[old.points[point]]
        new_table, _ = truth_table(new, new.points[point], support)

        # Literals: the support, then the nets inside the old cone
        literals = [(name, table) for name, table in literal_words(support, width)]
        known = {table for _, table in literals}
        for net in sorted(old_nets):
            if tables[net] not in known and net not in old.boundary:
                literals.append((net, tables[net]))
                known.add(tables[net])
        operation, terms = decompose(old_table, new_table, literals, width)
        if operation is None:
            faults.append(f'{point}: change is not one cube or clause of two literals')
            continue

        # The same functions in the routed layout
        register, pin = point.split('/')
        if point not in routed.points:
            faults.append(f'{point}: not in the routed netlist')
            continue
        routed_old = routed.points[point]
        old_exact, _ = truth_tables(routed, [routed_old], support)
        if not routed.cone_support(routed_old) <= set(support) or old_exact[routed_old] != old_table:
            faults.append(f'{point}: the routed input net {routed_old} differs from the old netlist')
            continue
        table_of = dict(literals)
        row_values = {name: values[name] for name in support}
        entries = []
        for index, (name, negated) in enumerate(terms):
            table = table_of[name]
            word = old.evaluate([name], row_values, mask)[name] if name not in support else values[name]
            direct = layout_nets(routed, (~table if negated else table) & ((1 << width) - 1), support,
                                 routed_words, (~word if negated else word) & mask, mask)
            other = layout_nets(routed, (table if negated else ~table) & ((1 << width) - 1), support,
                                routed_words, (word if negated else ~word) & mask, mask)
            if not direct and not other:
                faults.append(f'{point}: no routed net carries literal {name}')
            entries.append({'name': name, 'negated': negated, 'nets': direct, 'inverted_nets': other})
        changes.append({'point': point, 'register': register, 'pin': pin, 'old_net': routed_old,
                        'operation': operation, 'literals': entries,
                        'cells': spare_plan(operation, terms), 'support': support,
                        'old_table': f'{old_table:0{width}b}', 'new_table': f'{new_table:0{width}b}'})

    print(f'compare points {len(common)}, boundary signals {len(names)}, '
          f'random bits {WORDS_BITS}, changed {len(changed)}')
    for change in changes:
        joiner = ' & ' if change['operation'] == 'or' else ' | '
        terms = joiner.join(('!' if l['negated'] else '') + l['name'] for l in change['literals'])
        print(f"{change['point']}: new = old {change['operation'].upper()} ({terms})")
        print(f"  support        {', '.join(change['support'])}")
        print(f"  tables         old {change['old_table']} new {change['new_table']}")
        print(f"  routed input   {change['old_net']}")
        for literal in change['literals']:
            print(f"  literal {literal['name']}: {len(literal['nets'])} routed nets, "
                  f"{len(literal['inverted_nets'])} inverted ({', '.join(literal['nets'][:4])})")
        print(f"  spare cells    {', '.join(cell['cell'] for cell in change['cells'])}")
    for fault in faults:
        print(f'FAULT {fault}')
    with open(args.json, 'w') as out:
        json.dump({'old': args.old, 'new': args.new, 'routed': args.routed, 'changes': changes}, out, indent=2)
    with open(args.tcl, 'w') as out:
        out.write(f'# Written by scripts/eco_diff.py\nset changes {tcl_value(changes)}\n')
    if faults or not changes:
        print('ECO DIFF FAIL' + ('' if changes else ': no changed point'))
        return 1
    print('ECO DIFF PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
