#!/usr/bin/env python3
"""Power at the sign-off's corner by group of cells, from a sign-off run.

    scripts/power_groups.py SIGNOFF_FOLDER [SIGNOFF_FOLDER ...]

Reads power/instances.tsv (per instance, in watts) and power/clocks.log
(its 'GROUP clock NAME' lines name the clock network's cells) of each
sign-off folder, and prints one 'POWER level group mW cells' line for the
level's clock cells, hold cells (named hold<N>, with any hierarchy before
the name), hard macros by master, and the rest (logic, registers, taps and
fill), then the sum of instances.tsv. A hard macro that the level's
sign-off counts from its own run has 0 W there and is listed as such, and
power that sign-off adds for a macro from its configuration
(power.macro_mw) is not in the sum. Fails (exit 1, 'POWER FAIL') on a
missing file, an unparsed line or a level with no instance.
"""
import re
import sys
from pathlib import Path

HOLD = re.compile(r'(^|/)hold[0-9]+$')


def fail(message):
    print(f'POWER FAIL {message}')
    sys.exit(1)


def level_groups(folder):
    power = Path(folder) / 'power'
    table = power / 'instances.tsv'
    clocks = power / 'clocks.log'
    for path in (table, clocks):
        if not path.is_file():
            fail(f'no {path}')
    clock_cells = set()
    for line in clocks.read_text().splitlines():
        if line.startswith('GROUP clock '):
            parts = line.split()
            if len(parts) != 3:
                fail(f'unparsed line in {clocks}: {line}')
            clock_cells.add(parts[2])
    if not clock_cells:
        fail(f'no clock cell named in {clocks}')
    lines = table.read_text().splitlines()
    if not lines or lines[0].split('\t') != ['instance', 'cell', 'internal_w', 'switching_w',
                                            'leakage_w', 'total_w']:
        fail(f'unexpected header in {table}')
    groups = {}
    for line in lines[1:]:
        fields = line.split('\t')
        if len(fields) != 6:
            fail(f'unparsed line in {table}: {line}')
        name, cell = fields[0], fields[1]
        try:
            total = float(fields[5])
        except ValueError:
            fail(f'unparsed power in {table}: {line}')
        if name in clock_cells:
            group = 'clock'
        elif HOLD.search(name):
            group = 'hold'
        elif not cell.endswith(('_L', '_R', '_SL')):
            group = f'macro:{cell}'
        else:
            group = 'logic'
        watts, count = groups.get(group, (0.0, 0))
        groups[group] = (watts + total, count + 1)
    if not groups:
        fail(f'no instance in {table}')
    return groups


def main():
    if len(sys.argv) < 2:
        fail('usage: power_groups.py SIGNOFF_FOLDER [SIGNOFF_FOLDER ...]')
    for folder in sys.argv[1:]:
        level = Path(folder).name
        groups = level_groups(folder)
        total = 0.0
        for group in sorted(groups):
            watts, count = groups[group]
            total += watts
            print(f'POWER {level} {group:<28} {watts * 1e3:9.3f} mW {count:6d} cells')
        print(f'POWER {level} {"total":<28} {total * 1e3:9.3f} mW')


if __name__ == '__main__':
    main()
