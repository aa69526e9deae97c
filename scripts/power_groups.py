#!/usr/bin/env python3
"""Power by group from the sign-off's power/instances.tsv (one row per instance, in watts).

Groups: macros (cells fakeregfile*/fakeram*), clock network (ICG cells and the buffers that the clock stage and the
timing ECO name: clkbuf*, delaybuf*, register_clock*, macro_clock*, clock_skew*, *_eco_delay_*), sequential (DFF, SDF,
DHL, DLL cells) and combinational (every other cell). Leakage is counted inside the groups and given beside the total.
The sign-off's power_mw adds the specification's power.macro_mw for each macro, which the instance rows do not hold:
pass it with --macro-mw and the macro count is taken from the rows.

Usage: power_groups.py INSTANCES_TSV [--macro-mw MW]
"""
import csv
import re
import sys


def group(cell, name):
    if cell.startswith('fake'):
        return 'macros'
    if cell.startswith('ICG') or re.match(r'(clkbuf|delaybuf|register_clock|macro_clock|clock_skew)', name) \
            or '_eco_delay_' in name:
        return 'clock network'
    if re.match(r'(DFF|SDF|DHL|DLL)', cell):
        return 'sequential'
    return 'combinational'


def main(argv):
    if len(argv) not in (2, 4) or (len(argv) == 4 and argv[2] != '--macro-mw'):
        sys.exit(__doc__)
    macro_mw = float(argv[3]) if len(argv) == 4 else 0.0
    total = {}
    leakage = 0.0
    macros = 0
    with open(argv[1]) as rows:
        reader = csv.DictReader(rows, delimiter='\t')
        if reader.fieldnames is None or not {'instance', 'cell', 'leakage_w', 'total_w'} <= set(reader.fieldnames):
            sys.exit(f'{argv[1]}: not an instance power table')
        for row in reader:
            key = group(row['cell'], row['instance'])
            total[key] = total.get(key, 0.0) + float(row['total_w']) * 1e3
            leakage += float(row['leakage_w']) * 1e3
            macros += key == 'macros'
    if not total:
        sys.exit(f'{argv[1]}: no instances')
    total['macros'] = total.get('macros', 0.0) + macros * macro_mw
    for key in ('macros', 'clock network', 'sequential', 'combinational'):
        print(f'{key:14s} {total.get(key, 0.0):8.3f} mW')
    print(f'{"total":14s} {sum(total.values()):8.3f} mW')
    print(f'{"of it leakage":14s} {leakage:8.3f} mW')


if __name__ == '__main__':
    main(sys.argv)
