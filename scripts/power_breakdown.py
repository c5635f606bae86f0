#!/usr/bin/env python3
"""Workload power by unit and by kind, from a sign-off run's per-instance
power report and the activity it was computed with.

Kinds: clock tree (clock buffers and gates), register clock pins, register
data, repair buffers, other combinational, SRAMs, leakage. A register's
internal power is split between its clock pin and its data by a least-squares
fit of every register's power to its clock, data and scan-data toggle rates;
the split is an estimate and the report says so.
"""

import argparse
import collections
import re
import sys

import numpy as np

ACTIVITY = re.compile(r'set "::so::activity\((.*)\.([A-Z_]+)\)" \{(\S+) (\S+)\}')
CLOCK_TREE = ('clkbuf', 'delayed_clock', 'sram_clock')


def read_activity(path):
    rates = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if match:
                rates[(match.group(1).replace('\\', ''), match.group(2))] = float(match.group(3))
    return rates


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:6] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            sys.exit(f'{path}: unexpected header {header}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                sys.exit(f'{path}:{number}: cannot parse {line!r}')
            rows.append((fields[0], fields[1], *map(float, fields[2:])))
    if not rows:
        sys.exit(f'{path}: no instances')
    return rows


def unit_of(name, depth):
    if name.startswith('u_mbist') or '.u_collar.' in name:
        return 'memory test'
    parts = re.split(r'\.(?![^\[]*\])', name)
    if not parts[0].startswith('u_') or len(parts) == 1:
        return '(top level)'
    unit = parts[:depth] if parts[0] == 'u_search' else parts[:1]
    unit = [re.sub(r'\[\d+\]', '[*]', part) for part in unit[:-1]] + unit[-1:]
    name = '.'.join(unit)
    return re.sub(r'\[\d+\]$', '[*]', name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('run', help='sign-off run folder (power/instances.tsv, activity/activity.tcl)')
    parser.add_argument('--period', type=float, default=8.0, help='core clock period in ns')
    parser.add_argument('--report', help='write the report here as well')
    args = parser.parse_args()

    rates = read_activity(f'{args.run}/activity/activity.tcl')
    rows = read_instances(f'{args.run}/power/instances.tsv')
    if not rates:
        sys.exit(f'{args.run}/activity/activity.tcl: no activity read')
    edges = 2e9 / args.period

    flops = [row for row in rows if 'sdfrbpq' in row[1]]
    missing = [row[0] for row in flops if (row[0], 'CLK') not in rates]
    if missing:
        sys.exit(f'{len(missing)} registers without clock activity, e.g. {missing[0]}')
    design = np.array([[rates[(row[0], 'CLK')] / edges, rates.get((row[0], 'Q'), 0.0) / edges,
                        rates.get((row[0], 'SCD'), 0.0) / edges] for row in flops])
    internal = np.array([row[2] for row in flops])
    weights, *_ = np.linalg.lstsq(design, internal, rcond=None)
    clock_share = np.clip(design[:, 0] * weights[0], 0.0, internal)

    kinds = collections.defaultdict(float)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    loads = collections.defaultdict(lambda: [0, 0.0])
    flop_index = {row[0]: index for index, row in enumerate(flops)}
    for name, cell, inside, switching, leakage, total in rows:
        unit = unit_of(name, 2)
        if cell.startswith('RM_IHPSG13'):
            kind = 'SRAMs'
        elif name.startswith(CLOCK_TREE) or 'slgcp' in cell or 'lgcp' in cell:
            kind = 'clock tree'
        elif name in flop_index:
            index = flop_index[name]
            kinds['register clock pins'] += clock_share[index]
            units[unit]['register clock pins'] += clock_share[index]
            kinds['register data'] += inside - clock_share[index] + switching
            units[unit]['register data'] += inside - clock_share[index] + switching
            kinds['leakage'] += leakage
            units[unit]['leakage'] += leakage
            loads[unit][0] += 1
            loads[unit][1] += design[index, 0]
            continue
        elif name.startswith(('rebuffer', 'fanout', 'load_slew', 'max_cap', 'hold', 'input', 'output', 'remap')):
            kind = 'repair buffers'
        else:
            kind = 'combinational'
        kinds[kind] += inside + switching
        units[unit][kind] += inside + switching
        kinds['leakage'] += leakage
        units[unit]['leakage'] += leakage

    order = ['clock tree', 'register clock pins', 'register data', 'repair buffers', 'combinational', 'SRAMs', 'leakage']
    total = sum(kinds.values())
    lines = [f'Workload power by kind and by unit, typical corner, from {args.run}',
             f'Total {total * 1e3:.2f} mW over {len(rows)} instances, {len(flops)} registers.',
             f'Register split (estimate): {weights[0] * 1e6:.3f} uW per clock edge rate, '
             f'{weights[1] * 1e6:.3f} uW per data toggle rate, {weights[2] * 1e6:.3f} uW per scan-data toggle rate.',
             '', f'{"kind":24s} {"mW":>8s} {"share":>6s}']
    for kind in order:
        lines.append(f'{kind:24s} {kinds[kind] * 1e3:8.2f} {100 * kinds[kind] / total:5.1f}%')
    lines += ['', f'{"unit":32s} {"regs":>6s} {"load":>6s} ' + ' '.join(f'{kind[:10]:>10s}' for kind in order) + f' {"total":>8s}']
    ranked = sorted(units, key=lambda unit: -sum(units[unit].values()))
    for unit in ranked:
        if sum(units[unit].values()) < 5e-7:
            continue
        count, loaded = loads[unit]
        duty = f'{loaded / count:6.3f}' if count else f'{"-":>6s}'
        lines.append(f'{unit:32s} {count:6d} {duty} ' + ' '.join(f'{units[unit][kind] * 1e3:10.3f}' for kind in order)
                     + f' {sum(units[unit].values()) * 1e3:8.3f}')
    free = [index for index in range(len(flops)) if design[index, 0] > 0.99]
    test = [index for index in free if unit_of(flops[index][0], 2) == 'memory test']
    leaves = [row for row in rows if row[0].startswith('clkbuf_leaf')]
    if not leaves:
        sys.exit('no clock leaf buffers (clkbuf_leaf*) in the report')
    busy = [row for row in leaves if rates.get((row[0], 'A'), -1.0) / edges > 0.99]
    lines += ['', 'Flops on free-running clocks (a clock edge in every cycle):',
              f'  all        {len(free):6d} flops {sum(flops[i][5] for i in free) * 1e3:8.2f} mW',
              f'  memory test{len(test):6d} flops {sum(flops[i][5] for i in test) * 1e3:8.2f} mW, '
              f'data toggle rate {sum(design[i, 1] for i in test) / max(len(test), 1):.4f}',
              f'  gated      {len(flops) - len(free):6d} flops '
              f'{(sum(row[5] for row in flops) - sum(flops[i][5] for i in free)) * 1e3:8.2f} mW',
              f'Clock leaf buffers: {len(leaves)}, {sum(row[5] for row in leaves) * 1e3:.2f} mW; '
              f'switching every cycle {len(busy)}, {sum(row[5] for row in busy) * 1e3:.2f} mW']
    lines.append('')
    lines.append('load: mean fraction of cycles in which the unit\'s registers receive a clock edge.')
    lines.append('The clock tree and the repair buffers carry no unit in their names and stand at the top level.')
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write(text)


if __name__ == '__main__':
    main()
