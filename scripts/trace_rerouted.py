#!/usr/bin/env python3
"""Traces an ECO stage's rerouted nets against two DEF files of the same block, before and after the stage.

Reads the NETS section of each DEF and the stage's list of nets that it cut (reports/5_2_eco_rerouted.txt, one
net and its reason per line), and counts: nets that are new, existing nets whose routing changed and that the stage
listed, and existing nets whose routing changed though the stage did not list them (the detailed router's moves of
neighbours to clear markers beside the new wires). New plus changed nets is what a comparison of the two layouts
counts as rerouted.

Usage: trace_rerouted.py BEFORE_DEF AFTER_DEF REROUTED_TXT
"""
import re
import sys


def routed_nets(path):
    nets, name, lines, inside, seen = {}, None, [], False, False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith('NETS '):
                inside = seen = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith('- '):
                name, lines = text.split()[1], []
            if name:
                lines.append(text)
            if name and text.endswith(';'):
                joined = ' '.join(lines)
                nets[name] = joined[joined.find('+ ROUTED'):] if '+ ROUTED' in joined else ''
                name = None
    if not seen:
        sys.exit(f'{path}: no NETS section')
    return nets


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    before, after = routed_nets(argv[1]), routed_nets(argv[2])
    with open(argv[3]) as listed_file:
        listed = {line.split()[0] for line in listed_file if line.strip()}
    new = set(after) - set(before)
    changed = {net for net in after if net in before and before[net] != after[net]}
    print(f'new nets: {len(new)}, of them listed by the stage: {len(new & listed)}')
    print(f'existing nets routed differently: {len(changed)}, listed by the stage: {len(changed & listed)}, '
          f'not listed (neighbours): {len(changed - listed)}')
    print(f'listed by the stage: {len(listed)}, of them unchanged: {len(listed - new - changed)}')
    print(f'new and changed nets: {len(new) + len(changed)}')


if __name__ == '__main__':
    main(sys.argv)
