#!/usr/bin/env python3
"""Where the worst static drop sits: the N worst instances on each supply, from the sign-off's drop
outputs, and whether each stands on a stretch of rail fed by an M5 strap on one side only.

A cell's supply pin lies on a rail at a row edge. The rail runs as far as the rows on either side of
that edge run without a break, and it is fed where the net's M5 straps cross it. A cell with a strap
of its net on both sides, over that stretch of rail, is fed from both sides; a cell between the last
strap and the row end is fed from one side. An SRAM among the N worst stands on no rail: its own grid
feeds it, and it is listed but not judged. The check fails if any of the N worst cells on either
supply is fed from one side, and also if a file is missing, a line can't be read, or an instance
other than an SRAM lies on no rail.

    drop_sites.py --def ROUTED.def --ir SIGNOFF/ir --supply 0.7 [--count 20] [--macros M1,M2] [--out REPORT]
"""
import argparse
import csv
import re
import sys

STRIPE = re.compile(r'(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)')
ROW = re.compile(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;')


class Unreadable(Exception):
    pass


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    if not units:
        raise Unreadable(f'{path}: no UNITS DISTANCE MICRONS')
    dbu = int(units.group(1))
    rows = []
    for line in text.splitlines():
        if not line.startswith('ROW '):
            continue
        match = ROW.match(line)
        if not match:
            raise Unreadable(f'{path}: row line not read: {line.strip()}')
        x, y, across, up, step_x, step_y = map(int, match.groups())
        if up != 1:
            raise Unreadable(f'{path}: a row of more than one site in height: {line.strip()}')
        rows.append((x, x + across * step_x, y))
    if not rows:
        raise Unreadable(f'{path}: no rows')
    levels = sorted({row[2] for row in rows})
    row_heights = sorted({b - a for a, b in zip(levels, levels[1:])})
    if not row_heights:
        raise Unreadable(f'{path}: a single row height could not be found')
    height = row_heights[0]
    start = text.find('\nSPECIALNETS')
    end = text.find('\nEND SPECIALNETS')
    if start < 0 or end < 0:
        raise Unreadable(f'{path}: no SPECIALNETS section')
    masters = {}
    start_components = text.find('\nCOMPONENTS')
    end_components = text.find('\nEND COMPONENTS')
    if start_components >= 0 and end_components > start_components:
        for match in re.finditer(r'^\s*- (\S+) (\S+)', text[start_components:end_components], re.M):
            masters[match.group(1).replace('\\', '')] = match.group(2)
    straps = {}
    for block in re.split(r'\n\s*- ', text[start:end])[1:]:
        net = block.split()[0]
        for match in STRIPE.finditer(block):
            layer, width, x0, y0, x1, y1 = match.groups()
            if layer != 'M5':
                continue
            x1 = x0 if x1 == '*' else x1
            y1 = y0 if y1 == '*' else y1
            if x1 != x0:
                continue
            straps.setdefault(net, []).append((int(x0), min(int(y0), int(y1)), max(int(y0), int(y1))))
    return dbu, rows, height, straps, masters


def rail_stretch(rows, height, x, y, dbu):
    """The x extent of the rail at the row edge nearest y that runs through x, in database units."""
    edge = None
    for x0, x1, row_y in rows:
        for candidate in (row_y, row_y + height):
            if abs(candidate - y) <= dbu * 0.01 and x0 - dbu * 0.01 <= x <= x1 + dbu * 0.01:
                edge = candidate
    if edge is None:
        return None
    spans = sorted((x0, x1) for x0, x1, row_y in rows if edge in (row_y, row_y + height))
    # Join the rows that touch or overlap into stretches, and take the one that holds x.
    stretches = []
    for x0, x1 in spans:
        if stretches and x0 <= stretches[-1][1]:
            stretches[-1][1] = max(stretches[-1][1], x1)
        else:
            stretches.append([x0, x1])
    for x0, x1 in stretches:
        if x0 - dbu * 0.01 <= x <= x1 + dbu * 0.01:
            return edge, x0, x1
    return None


def worst_instances(path, net, supply, count):
    worst = {}
    with open(path, newline='') as handle:
        reader = csv.DictReader(handle)
        needed = {'Instance', 'Terminal', 'X location', 'Y location', 'Voltage'}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise Unreadable(f'{path}: columns {reader.fieldnames}, wanted {sorted(needed)}')
        for number, record in enumerate(reader, start=2):
            try:
                voltage = float(record['Voltage'])
                x = float(record['X location'])
                y = float(record['Y location'])
            except (TypeError, ValueError):
                raise Unreadable(f'{path}: line {number} not read')
            drop = supply - voltage if net == 'VDD' else voltage
            name = record['Instance']
            if name not in worst or drop > worst[name][0]:
                worst[name] = (drop, x, y)
    if len(worst) < count:
        raise Unreadable(f'{path}: {len(worst)} instances, fewer than {count}')
    return sorted(worst.items(), key=lambda item: -item[1][0])[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--ir', required=True, help='the sign-off run\'s ir folder')
    parser.add_argument('--supply', type=float, required=True, help='nominal supply in volts')
    parser.add_argument('--count', type=int, default=20)
    parser.add_argument('--macros', default='', help='masters of the SRAMs, comma-separated')
    parser.add_argument('--out')
    args = parser.parse_args()
    lines = []
    failures = 0
    try:
        dbu, rows, height, straps, masters = read_def(args.layout)
        sram_masters = {name for name in args.macros.split(',') if name}
        for net in ('VDD', 'VSS'):
            if not straps.get(net):
                raise Unreadable(f'{args.layout}: no M5 strap of {net}')
            one_sided = 0
            lines.append(f'{net}: the {args.count} worst instances, {args.ir}/{net}.voltage.csv')
            for name, (drop, x, y) in worst_instances(f'{args.ir}/{net}.voltage.csv', net, args.supply, args.count):
                xu, yu = round(x * dbu), round(y * dbu)
                if masters.get(name) in sram_masters:
                    lines.append(f'  {drop * 1000:6.2f} mV {drop / args.supply * 100:6.3f}%  {name} ({x:.2f}, {y:.2f}), '
                                 f'an SRAM, fed by its own grid: not judged')
                    continue
                stretch = rail_stretch(rows, height, xu, yu, dbu)
                if stretch is None:
                    raise Unreadable(f'{name} at ({x}, {y}) lies on no rail of the rows')
                edge, x0, x1 = stretch
                crossing = [sx for sx, sy0, sy1 in straps[net] if sy0 <= edge <= sy1 and x0 <= sx <= x1]
                west = [xu - sx for sx in crossing if sx <= xu]
                east = [sx - xu for sx in crossing if sx >= xu]
                fed = 'both sides' if west and east else 'ONE SIDE'
                one_sided += not (west and east)
                near_west = f'{min(west) / dbu:.2f} um west' if west else 'none west'
                near_east = f'{min(east) / dbu:.2f} um east' if east else 'none east'
                lines.append(f'  {drop * 1000:6.2f} mV {drop / args.supply * 100:6.3f}%  {name} ({x:.2f}, {y:.2f}), '
                             f'rail {x0 / dbu:.2f} to {x1 / dbu:.2f} um, straps {near_west}, {near_east}: {fed}')
            passed = one_sided == 0
            failures += not passed
            lines.append(f'{"PASS" if passed else "FAIL"} drop_sites {net}: {one_sided} of the {args.count} worst '
                         f'instances on a rail fed from one side')
    except (OSError, Unreadable) as error:
        lines.append(f'FAIL drop_sites: not measured, {error}')
        failures += 1
    text = '\n'.join(lines) + '\n'
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
