#!/usr/bin/env python3
"""Worst slack of each top interface, read from a sign-off run's own timing tables.

usage: scripts/interface_slack.py SIGNOFF_RUN_FOLDER [MODE]

Reads timing/MODE/CORNER/sta.tsv (MODE func by default) at SS, TT and FF, as the sign-off run wrote it, and prints
for each interface and direction the worst setup and hold slack. The table holds one path an endpoint (that
endpoint's worst): an output port's line is that port's own slack, and an input's figure is the worst endpoint whose
worst path starts at one of the interface's ports, so a port path that is not its endpoint's worst is not in it.
The slacks are against the budgets of the run's SDC. The script fails when a table is missing, a slack line does not
parse, or an interface has no line at a corner.
"""
import re
import sys
from pathlib import Path

# interface, direction, the ports whose paths count, and whether the port is the path's start (an input) or end
GROUPS = [
    ('in_*', 'in', r'in_(beam|data|type|valid)(\[\d+\])?', 'start'),
    ('in_*', 'out', r'in_ready', 'end'),
    ('out_*', 'in', r'out_ready', 'start'),
    ('out_*', 'out', r'out_(beam|data|last|type|valid)(\[\d+\])?', 'end'),
    ('rec_*', 'in', r'rec_in_(data|valid)(\[\d+\])?', 'start'),
    ('rec_*', 'out', r'rec_out_(data|valid)(\[\d+\])?', 'end'),
]
CORNERS = ('SS', 'TT', 'FF')


def read(path):
    """slack lines of one table: (check, slack, endpoint, startpoint), check being setup or hold"""
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith('slack\t'):
            continue
        fields = line.split('\t')
        if len(fields) != 7 or fields[2] not in ('setup', 'hold', 'output setup', 'output hold'):
            raise ValueError(f'{path}:{number}: slack line not understood: {line}')
        lines.append((fields[2].split()[-1], float(fields[4]), fields[5], fields[6]))
    if not lines:
        raise ValueError(f'{path}: no slack line')
    return lines


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    mode = sys.argv[2] if len(sys.argv) == 3 else 'func'
    errors = []
    table = {}
    for corner in CORNERS:
        path = folder / 'timing' / mode / corner / 'sta.tsv'
        if not path.is_file():
            errors.append(f'{path}: missing')
            continue
        try:
            lines = read(path)
        except ValueError as error:
            errors.append(str(error))
            continue
        for interface, direction, pattern, side in GROUPS:
            port = re.compile(pattern + '$')
            for check in ('setup', 'hold'):
                slacks = [slack for kind, slack, end, start in lines
                          if kind == check and port.match(start if side == 'start' else end)]
                if not slacks:
                    errors.append(f'{path}: no {check} line for {interface} {direction}')
                    continue
                table[(interface, direction, check, corner)] = min(slacks)
    print(f'worst slack by interface, {mode} mode, from {folder}/timing (ns; one path an endpoint)')
    print(f"{'interface':10} {'dir':4} " + ' '.join(f'{c + " " + k:>11}' for k in ('setup', 'hold') for c in CORNERS))
    for interface, direction, _, _ in GROUPS:
        cells = []
        for check in ('setup', 'hold'):
            for corner in CORNERS:
                value = table.get((interface, direction, check, corner))
                cells.append(f'{value:11.4f}' if value is not None else f"{'-':>11}")
        print(f'{interface:10} {direction:4} ' + ' '.join(cells))
    for error in errors:
        print(f'FAIL {error}')
    if errors:
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
