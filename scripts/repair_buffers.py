#!/usr/bin/env python3
"""Sort a level's repair buffers by what their chains connect and how far."""
import argparse
import collections
import re
import sys

AXIL = re.compile(r'^(u_axil_regs|u_axil_reset|axil_core_rst_n)')


def side(pin):
    if pin.startswith('port:'):
        name = pin[5:]
        if name.startswith(('s_axis_key', 's_axis_value')):
            return 'key/value ports'
        if name.startswith(('s_axis_query', 'm_axis_ctx')):
            return 'query/context ports'
        if name.startswith('s_axil'):
            return 'AXI4-Lite ports'
        if name.startswith('scan'):
            return 'scan ports'
        return 'other ports'
    if pin == 'undriven':
        return 'undriven'
    instance, _, terminal = pin.rpartition('/')
    if re.match(r'^u_tile_\d+$', instance):
        return 'tile scan pins' if terminal.startswith('scan') else 'tile pins'
    if instance.startswith('scan_lockup'):
        return 'lockup latches'
    if terminal == 'SI':
        return 'scan inputs'
    if AXIL.match(instance):
        return 'axil_clk registers'
    return 'spine'


def hold_class(driver, loads):
    sides = {side(load) for load in loads}
    start = side(driver)
    if start in ('key/value ports', 'query/context ports', 'AXI4-Lite ports'):
        return start
    if start == 'tile pins':
        return 'tile to spine'
    if 'tile pins' in sides:
        return 'spine to tile'
    if sides & {'scan inputs', 'lockup latches', 'tile scan pins'} or start in ('lockup latches', 'scan ports'):
        return 'scan'
    if (start == 'axil_clk registers') != ('axil_clk registers' in sides) or start == 'axil_clk registers':
        return 'clk and axil_clk'
    return 'spine to spine'


def span_class(span):
    for limit in (20, 100, 300):
        if span < limit:
            return f'under {limit} um'
    return '300 um and more'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('table')
    parser.add_argument('--title', default='Repair buffers')
    args = parser.parse_args()
    rows = []
    with open(args.table) as table:
        header = table.readline().rstrip('\n').split('\t')
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                sys.exit(f'repair_buffers: unparsed line: {line.strip()}')
            rows.append(dict(zip(header, fields)))
    if not rows:
        sys.exit('repair_buffers: no repair buffers read')

    kinds = collections.Counter(row['kind'] for row in rows)
    holds = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    spans = collections.defaultdict(collections.Counter)
    for row in rows:
        loads = row['loads'].split()
        if row['kind'] == 'hold':
            cls = hold_class(row['driver'], loads)
            holds[cls] += 1
            masters[cls][row['master'].split('_')[0]] += 1
        else:
            spans[row['kind']][span_class(float(row['span_um']))] += 1

    print(args.title)
    print('=' * len(args.title))
    print()
    print('.. list-table:: Repair buffers by kind')
    print('   :header-rows: 1')
    print()
    print('   * - Kind\n     - Count')
    for kind, count in kinds.most_common():
        print(f'   * - {kind}\n     - {count}')
    print(f'   * - total\n     - {sum(kinds.values())}')
    print()
    print('.. list-table:: Hold buffers by class')
    print('   :header-rows: 1')
    print()
    print('   * - Class\n     - Count\n     - Cells')
    for cls, count in holds.most_common():
        cells = ', '.join(f'{master} {n}' for master, n in masters[cls].most_common(4))
        print(f'   * - {cls}\n     - {count}\n     - {cells}')
    print()
    bins = ['under 20 um', 'under 100 um', 'under 300 um', '300 um and more']
    print('.. list-table:: Setup, slew and length buffers by the span of their chain')
    print('   :header-rows: 1')
    print()
    print('   * - Kind\n' + ''.join(f'     - {name}\n' for name in bins).rstrip('\n'))
    for kind in sorted(spans):
        print(f'   * - {kind}\n' + ''.join(f'     - {spans[kind][name]}\n' for name in bins).rstrip('\n'))


if __name__ == '__main__':
    main()
