#!/usr/bin/env python3
"""Worst setup and hold slack of each interface's port paths in a sign-off run (a report).

Reads the sign-off command's timing tables (timing/func/CORNER/sta.tsv) under the run folder given, and
prints for each corner and interface the worst slack in ps of the paths from its input ports and of the
paths to its output ports. The interfaces and their port patterns are those of the boundary timing
(scripts/boundary_timing.py), under which the reset inputs fall in none. A missing table, or an
interface without a path in it, stops the report with an error.

    python3 scripts/port_slack.py build/signoff/sts
"""
import fnmatch
import math
import pathlib
import sys

from boundary_timing import INTERFACES

# the boundary timing's Tcl patterns ('{rd_axi_* wr_axi_*}') as lists of globs
PATTERNS = [(name, pattern.strip('{}').split()) for name, pattern, _ in INTERFACES]


def interface(name):
    for label, patterns in PATTERNS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    return None


def corner_slacks(table):
    ports = set()
    rows = []
    for line in table.read_text().splitlines():
        fields = line.split('\t')
        if fields[0] == 'port':
            ports.add(fields[1])
        elif fields[0] == 'slack':
            rows.append(fields)
    worst = {}
    for fields in rows:
        kind = fields[2].split()[-1]
        slack = float(fields[4]) * 1000.0
        for point, direction in ((fields[6], 'in'), (fields[5], 'out')):
            port = point.split('/')[0]
            label = interface(port) if port in ports else None
            if label:
                key = (label, direction, kind)
                worst[key] = min(worst.get(key, math.inf), slack)
    return worst


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: port_slack.py RUN_FOLDER')
    run = pathlib.Path(sys.argv[1])
    print(f'worst port-path slack in ps of {run}, func mode')
    print(f'{"corner":<8}{"interface":<12}{"setup":>10}{"hold":>10}')
    for corner in ('SS', 'TT', 'FF'):
        table = run / 'timing' / 'func' / corner / 'sta.tsv'
        if not table.is_file():
            sys.exit(f'port slack FAIL: {table} is missing')
        worst = corner_slacks(table)
        for label, _ in PATTERNS:
            for direction in ('in', 'out'):
                setup = worst.get((label, direction, 'setup'))
                hold = worst.get((label, direction, 'hold'))
                if setup is None or hold is None:
                    sys.exit(f'port slack FAIL: no {label} {direction} path in {table}')
                print(f'{corner:<8}{label + " " + direction:<12}{setup:>10.1f}{hold:>10.1f}')


if __name__ == '__main__':
    main()
