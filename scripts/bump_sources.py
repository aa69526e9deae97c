#!/usr/bin/env python3
"""Writes the [power] feed points of the top's sign-off configurations from its bump map.

Each 16 um bump pad sits on the M9 straps of its own net (1.7 um straps, VDD and VSS 2.7 um apart on a 5.4 um
pitch) and is fed at three straps by points on their centre lines 2 um apart over its length. The pads form a 32 um checkerboard south
of the slices, and two rows over each slice, centred on it, with the slice's centre column taking one pad of each
net.

    python3 scripts/bump_sources.py signoff/scout_unit.toml signoff/scout_unit_eco.toml
"""
import re
import sys

CORE_WEST = 1.08
M9_OFFSET, M9_PITCH = 1.15, 5.4
PAD_PITCH, PAD_SIZE, POINT_STEP = 32.0, 16.0, 2.0
SLICE_ORIGINS = [9.024 + 181.872 * k for k in range(4)]
SLICE_Y, SLICE_WIDTH, SLICE_HEIGHT = 189.312, 170.0, 69.0
DIE_WIDTH = 734.0

# pdngen's offset is the first strap's centre.
VDD_FIRST = CORE_WEST + M9_OFFSET
FIRST_STRAP = {'VDD': VDD_FIRST, 'VSS': VDD_FIRST + M9_PITCH / 2}


def pads():
    for row in range(6):
        for column in range(23):
            net = 'VDD' if (row + column) % 2 == 0 else 'VSS'
            yield net, 16.0 + PAD_PITCH * column, 16.0 + PAD_PITCH * row
    centre_y = SLICE_Y + SLICE_HEIGHT / 2
    for origin in SLICE_ORIGINS:
        centre_x = origin + SLICE_WIDTH / 2
        for column in range(-2, 3):
            for row, y in enumerate((centre_y - 16.0, centre_y + 16.0)):
                net = 'VDD' if (column + row) % 2 == 0 else 'VSS'
                yield net, centre_x + PAD_PITCH * column, y


def points():
    found = {'VDD': [], 'VSS': []}
    for net, x, y in pads():
        first = FIRST_STRAP[net]
        strap = first + round((x - first) / M9_PITCH) * M9_PITCH
        for dx in (-M9_PITCH, 0.0, M9_PITCH):
            if not 2.0 < strap + dx < DIE_WIDTH - 2.0:
                continue
            for step in range(int(PAD_SIZE / POINT_STEP)):
                dy = (step + 0.5) * POINT_STEP - PAD_SIZE / 2
                found[net].append((round(strap + dx, 3), round(y + dy, 3)))
    return found


def block():
    lines = ['[power]']
    for net, found in points().items():
        lines.append(f'sources.{net} = [')
        for start in range(0, len(found), 6):
            lines.append('    ' + ' '.join(f'["M9", {x:g}, {y:g}],' for x, y in found[start:start + 6]))
        lines.append(']')
    return '\n'.join(lines) + '\n'


def main():
    text = block()
    for path in sys.argv[1:]:
        config = open(path).read()
        pattern = re.compile(r'^# Bumps on M9.*?\n\[power\]\n.*?\n\]\n.*?\n\]\n', re.S | re.M)
        header = '# Bumps on M9, written by scripts/bump_sources.py\n'
        updated, count = pattern.subn(lambda _: header + text, config)
        if count != 1:
            sys.exit(f'bump_sources: no [power] block with a bump heading in {path}')
        open(path, 'w').write(updated)
    if not sys.argv[1:]:
        sys.stdout.write(text)


if __name__ == '__main__':
    main()
