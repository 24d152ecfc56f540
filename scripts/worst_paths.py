#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHECKS = (('setup', 'SS', 'max'), ('hold', 'FF', 'min'))
MODES = ('func', 'shift')
COUNT = 5

HEADER = re.compile(r'^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$')
POINT = re.compile(r'^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$')
NOTE = re.compile(r'^\s+\((.*)\)$')
ROW = re.compile(r'^((?:\s+-?\d+\.?\d*)+)\s+(?:([\^v]) )?(\S.*)$')
PIN = re.compile(r'^(\S+) \(([^()]+)\)$')
EDGE = re.compile(r'^clock (\S+) \((rise|fall) edge\)$')
SLACK = re.compile(r'^slack \((MET|VIOLATED)\)$')
STEPS = {'clock source latency', 'clock network delay (propagated)', 'clock network delay (ideal)',
         'clock uncertainty', 'clock reconvergence pessimism', 'library setup time', 'library hold time',
         'input external delay', 'output external delay', 'max_delay', 'min_delay'}
TOTALS = {'data arrival time', 'data required time'}


class Unparsed(Exception):
    pass


def row(numbers, edge, text):
    values = [float(number) for number in numbers.split()]
    pin = PIN.match(text)
    if edge and pin and len(values) in (3, 5):
        fanout = int(values[0]) if len(values) == 5 else None
        return {'kind': 'pin', 'point': pin.group(1), 'cell': pin.group(2), 'edge': edge,
                'fanout': fanout, 'delay': values[-2], 'time': values[-1]}
    if EDGE.match(text) and len(values) == 2 and not edge:
        return {'kind': 'clock', 'point': text, 'delay': values[0], 'time': values[1]}
    if text in STEPS and len(values) == 2:
        return {'kind': 'step', 'point': text, 'edge': edge, 'delay': values[0], 'time': values[1]}
    if (text in TOTALS or SLACK.match(text)) and len(values) == 1 and not edge:
        return {'kind': 'total', 'point': text, 'time': values[0]}
    raise Unparsed


def paths(table):
    found = []
    path = None
    last = None
    for number, line in enumerate(table.read_text().splitlines(), 1):
        try:
            point = POINT.match(line)
            note = NOTE.match(line)
            fields = ROW.match(line)
            if not line.strip() or HEADER.match(line) or re.fullmatch(r'-+', line):
                pass
            elif point and point.group(1) == 'Startpoint':
                if path is not None:
                    raise Unparsed
                path = {'start': point.group(2), 'rows': [], 'section': 'arrival', 'table': table, 'line': number}
            elif path is None:
                raise Unparsed
            elif point:
                path['end'] = point.group(2)
            elif note and last is not None and POINT.match(last):
                pass
            elif line.startswith('Path Group: '):
                path['group'] = line[len('Path Group: '):]
            elif line.startswith('Path Type: '):
                path['type'] = line[len('Path Type: '):]
            elif fields:
                step = row(*fields.groups())
                section = path['section']
                if step['kind'] != 'total':
                    if section == 'summary':
                        raise Unparsed
                    step['section'] = section
                    path['rows'].append(step)
                elif SLACK.match(step['point']):
                    path['slack'] = step['time']
                    if section != 'summary' or not {'end', 'group', 'type'} <= path.keys():
                        raise Unparsed
                    found.append(path)
                    path = None
                elif section == 'arrival' and step['point'] == 'data arrival time':
                    path['arrival'] = step['time']
                    path['section'] = 'required'
                elif section == 'required' and step['point'] == 'data required time':
                    path['required'] = step['time']
                    path['section'] = 'summary'
                elif section != 'summary':
                    raise Unparsed
            else:
                raise Unparsed
        except Unparsed:
            sys.exit(f'worst paths FAIL: {table}:{number}: unparsed line: {line.strip()}')
        last = line
    if path is not None:
        sys.exit(f'worst paths FAIL: {table}: the last path ends before its slack')
    return found


def session(facts):
    clocks = []
    worst = {}
    last = ''
    with facts.open() as lines:
        for line in lines:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'clock':
                clocks.append(fields[1])
            elif fields[0] == 'worst':
                worst[fields[1]] = float(fields[2])
            last = fields[0]
    if last != 'end' or not clocks:
        sys.exit(f'worst paths FAIL: {facts} is incomplete (no clock list or no end line)')
    return clocks, worst


def arrival_pin(path):
    pins = [step for step in path['rows'] if step['section'] == 'arrival' and step['kind'] == 'pin']
    return pins[-1]['point']


def read(folder, mode, check, corner, side):
    here = folder / 'timing' / mode / corner
    if not here.is_dir():
        sys.exit(f'worst paths FAIL: {here} is missing (mode {mode}, corner {corner})')
    table = here / f'{check}.rpt'
    facts = here / 'sta.tsv'
    for needed in (table, facts):
        if not needed.is_file():
            sys.exit(f'worst paths FAIL: {needed} is missing')
    clocks, worst = session(facts)
    found = paths(table)
    groups = {}
    for path in found:
        if path['type'] != side:
            sys.exit(f'worst paths FAIL: {table}:{path["line"]}: path type {path["type"]}, not {side}')
        groups.setdefault(path['group'], []).append(path)
    for clock in clocks:
        if clock not in groups:
            sys.exit(f'worst paths FAIL: {table} has no path group of clock {clock}')

    # the table gives 4 decimals in ns, the session 6
    if side not in worst:
        sys.exit(f'worst paths FAIL: {facts} has no worst {side} slack')
    least = min(path['slack'] for path in found)
    if abs(least - worst[side]) > 0.00005 + 1e-9:
        sys.exit(f'worst paths FAIL: {table} has {least:.4f} ns as its worst slack, the session {worst[side]:.6f} ns')
    ranked = {group: sorted(members, key=lambda path: path['slack'])[:COUNT] for group, members in groups.items()}
    return ranked, min(found, key=lambda path: path['slack'])


def literal(name):
    return f'``{name}``'


def ps(value, sign=False):
    return f'{value * 1000:+.1f}' if sign else f'{value * 1000:.1f}'


def simple_table(heads, rows, right):
    widths = [max(len(text) for text in column) for column in zip(heads, *rows)]
    rule = ' '.join('=' * width for width in widths)

    def line(cells):
        return ' '.join(cell.rjust(width) if index in right else cell.ljust(width)
                        for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return '\n'.join([rule, line(heads), rule, *map(line, rows), rule])


# Each clock network is folded into one row at its sink (a register clock pin or a forwarded clock port),
# whose delay is the whole network's, so that the data path stands out.
def stages(path):
    rows = []
    steps = path['rows']
    folding = False
    network = []
    for index, step in enumerate(steps):
        edge = {'^': 'rise', 'v': 'fall'}.get(step.get('edge'), '')
        if step['kind'] == 'clock':
            folding = True
            network = []
            before = step['time']
            rows.append((step['point'], '', '', ps(step['delay']), ps(step['time'])))
        elif folding and step['kind'] == 'pin':
            network.append(step)
            if step['fanout'] is None:
                cells = sum(1 for member in network if member['fanout'] is not None and member['cell'] != 'in')
                rows.append((f'{literal(step["point"])} (clock network of {cells} cells)', step['cell'], edge,
                             ps(step['time'] - before), ps(step['time'])))
                folding = False
        elif folding and not network and step['point'] == 'clock source latency':
            before = step['time']
            rows.append((step['point'], '', edge, ps(step['delay']), ps(step['time'])))
        else:
            if folding and network:
                sys.exit(f'worst paths FAIL: {path["table"]}:{path["line"]}: a clock network without a sink')
            folding = False
            point = literal(step['point']) if step['kind'] == 'pin' else step['point']
            rows.append((point, step.get('cell', ''), edge, ps(step['delay']), ps(step['time'])))
        if index + 1 == len(steps) or steps[index + 1]['section'] != step['section']:
            if step['section'] == 'arrival':
                rows.append(('data arrival time', '', '', '', ps(path['arrival'])))
            else:
                rows.append(('data required time', '', '', '', ps(path['required'])))
    rows.append(('slack', '', '', '', ps(path['slack'], sign=True)))
    return simple_table(('point', 'cell', 'edge', 'delay (ps)', 'time (ps)'), rows, right={3, 4})


def main():
    parser = argparse.ArgumentParser(description='worst setup and hold paths of a sign-off run, as reStructuredText')
    parser.add_argument('folder', type=Path, help='the sign-off output folder of one run')
    folder = parser.parse_args().folder
    if not folder.is_dir():
        sys.exit(f'worst paths FAIL: {folder} is missing')

    blocks = []
    for check, corner, side in CHECKS:
        for mode in MODES:
            ranked, worst = read(folder, mode, check, corner, side)
            rows = []
            for group, members in ranked.items():
                for path in members:
                    rows.append((group, literal(path['start']), literal(arrival_pin(path)), ps(path['slack'], sign=True)))
            blocks.append(f'{check.capitalize()} at {corner}, {mode} mode, the {COUNT} worst endpoints '
                          f'of each path group:')
            blocks.append(simple_table(('group', 'start point', 'end point', 'slack (ps)'), rows, right={3}))
            blocks.append(f'Stages of the worst {check} path at {corner} in the {mode} mode '
                          f'({worst["group"]}, {ps(worst["slack"], sign=True)} ps):')
            blocks.append(stages(worst))
    print('\n\n'.join(blocks))


if __name__ == '__main__':
    main()
