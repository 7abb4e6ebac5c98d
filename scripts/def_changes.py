#!/usr/bin/env python3
"""Routing layers, vias and cells that differ between two DEFs of one block."""

import argparse
import re
import sys
from collections import Counter


def read_def(path):
    components = {}
    nets = {}
    section = None
    net = None
    statement = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if re.match(r'^(COMPONENTS|NETS|SPECIALNETS|PINS)\b', stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith('END '):
                section = None
                continue
            if section == 'COMPONENTS':
                match = re.match(r'- (\S+) (\S+)(.*)', stripped)
                if match:
                    components[match.group(1)] = (match.group(2), match.group(3).strip(' ;'))
            elif section == 'NETS':
                statement.append(stripped)
                if stripped.endswith(';'):
                    text = ' '.join(statement)
                    statement = []
                    match = re.match(r'- (\S+)', text)
                    if not match:
                        raise ValueError(f'{path}: cannot read net "{text[:80]}"')
                    net = match.group(1)
                    nets[net] = routing_of(text)
    if not components or not nets:
        raise ValueError(f'{path}: no COMPONENTS or NETS section')
    return components, nets


def routing_of(text):
    """The net's wires and vias as a set of (layer, points) segments."""
    segments = set()
    for part in re.split(r'\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\b', text)[1:]:
        match = re.match(r'\s*(\w+)', part)
        if match:
            segments.add((match.group(1), ' '.join(part.split()[1:]).rstrip(' ;+')))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--fill', default='FILLER,DECAP', help='master prefixes counted as fill')
    arguments = parser.parse_args()

    before_cells, before_nets = read_def(arguments.before)
    after_cells, after_nets = read_def(arguments.after)
    fill = tuple(arguments.fill.split(','))

    layers = Counter()
    changed_nets = 0
    for name in set(before_nets) | set(after_nets):
        old = before_nets.get(name, set())
        new = after_nets.get(name, set())
        if old != new:
            changed_nets += 1
            for layer, _ in old ^ new:
                layers[layer] += 1

    def cells(table, keep_fill):
        return {name: value for name, value in table.items() if value[0].startswith(fill) == keep_fill}

    logic_before, logic_after = cells(before_cells, False), cells(after_cells, False)
    fill_before, fill_after = cells(before_cells, True), cells(after_cells, True)
    print(f'cells_added {len(set(logic_after) - set(logic_before))}')
    print(f'cells_removed {len(set(logic_before) - set(logic_after))}')
    print(f'cells_changed {sum(1 for name in logic_before if name in logic_after and logic_before[name] != logic_after[name])}')
    print(f'fill_removed {sum(1 for name in fill_before if fill_after.get(name) != fill_before[name])}')
    print(f'fill_added {sum(1 for name in fill_after if fill_before.get(name) != fill_after[name])}')
    print(f'nets_with_other_wires {changed_nets}')
    for layer in sorted(layers):
        print(f'  {layer} {layers[layer]} segments')
    return 0


if __name__ == '__main__':
    sys.exit(main())
