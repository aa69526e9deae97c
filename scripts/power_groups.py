#!/usr/bin/env python3
"""Power by group from the sign-off's power/instances.tsv (one row per instance, in watts).

Groups: macros (cells fakeregfile*/fakeram*), clock network (ICG cells and the buffers that the clock stage and the
timing ECO name: clkbuf*, delaybuf*, register_clock*, macro_clock*, clock_skew*, *_eco_delay_*, and the clock
buffers and delay cells that the top's clock stage puts in front of the slices and gates: *_clock_buffer*,
*_lead_delay_*), sequential (DFF, SDF, DHL, DLL cells) and combinational (every other cell). Leakage is counted
inside the groups and given beside the total. The sign-off's power_mw adds the specification's power.macro_mw for
each macro, which the instance rows do not hold: pass it with --macro-mw, either one figure for every macro or
CELL=MW for each macro cell, and the macro count is taken from the rows. Where the rows hold a hierarchical
level's instances (names with a '/'), the share of each first-level instance is given below the groups. A hardened
block has a row of zeros at the level above, whose sign-off counts it with the power of the block's own run: give
that with --block-mw CELL=MW, and such rows form a group of their own.

Usage: power_groups.py INSTANCES_TSV [--macro-mw MW | --macro-mw CELL=MW ...] [--block-mw CELL=MW ...]
"""
import csv
import re
import sys


def group(cell, name):
    if cell.startswith('fake'):
        return 'macros'
    leaf = name.rsplit('/', 1)[-1]
    if cell.startswith('ICG') or re.match(r'(clkbuf|delaybuf|register_clock|macro_clock|clock_skew)', leaf) \
            or '_eco_delay_' in leaf or '_clock_buffer' in leaf or '_lead_delay_' in leaf:
        return 'clock network'
    if re.match(r'(DFF|SDF|DHL|DLL)', cell):
        return 'sequential'
    return 'combinational'


def parse(argv):
    if len(argv) < 2 or len(argv) % 2:
        sys.exit(__doc__)
    every, per_cell, blocks = 0.0, {}, {}
    for flag, value in zip(argv[2::2], argv[3::2]):
        if flag not in ('--macro-mw', '--block-mw') or (flag == '--block-mw' and '=' not in value):
            sys.exit(__doc__)
        try:
            if '=' in value:
                cell, figure = value.split('=', 1)
                (blocks if flag == '--block-mw' else per_cell)[cell] = float(figure)
            else:
                every = float(value)
        except ValueError:
            sys.exit(f'{flag} {value}: not a figure in mW')
    return argv[1], every, per_cell, blocks


def main(argv):
    path, every, per_cell, blocks = parse(argv)
    total, parts = {}, {}
    leakage = 0.0
    with open(path) as rows:
        reader = csv.DictReader(rows, delimiter='\t')
        if reader.fieldnames is None or not {'instance', 'cell', 'leakage_w', 'total_w'} <= set(reader.fieldnames):
            sys.exit(f'{path}: not an instance power table')
        for row in reader:
            key = 'blocks' if row['cell'] in blocks else group(row['cell'], row['instance'])
            mw = float(row['total_w']) * 1e3 + blocks.get(row['cell'], 0.0)
            if key == 'macros':
                mw += per_cell.get(row['cell'], every)
            total[key] = total.get(key, 0.0) + mw
            leakage += float(row['leakage_w']) * 1e3
            part = row['instance'].split('/', 1)[0] if '/' in row['instance'] else '(level itself)'
            parts[part] = parts.get(part, 0.0) + mw
    if not total:
        sys.exit(f'{path}: no instances')
    for key in ('macros', 'clock network', 'sequential', 'combinational') + (('blocks',) if blocks else ()):
        print(f'{key:14s} {total.get(key, 0.0):8.3f} mW')
    print(f'{"total":14s} {sum(total.values()):8.3f} mW')
    print(f'{"of it leakage":14s} {leakage:8.3f} mW')
    if len(parts) > 1:
        for part in sorted(parts):
            print(f'  in {part:20s} {parts[part]:8.3f} mW')


if __name__ == '__main__':
    main(sys.argv)
