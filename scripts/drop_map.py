#!/usr/bin/env python3
"""Draws the static IR drop of the top from a sign-off run's instance voltages as a small PNG.

    python3 scripts/drop_map.py build/signoff/unit_full/ir/VDD.voltage.csv doc/unit_drop_vdd.png [full_mv]

Each pixel takes the largest drop of the cells in it, the slices' outlines are black and the bump feed points of
the net (scripts/bump_sources.py) are white; the worst cell is a black cross. Needs numpy and pandas.
"""
import os
import struct
import sys
import zlib

import numpy
import pandas

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sources  # noqa: E402

SUPPLY = 0.7
DIE_HEIGHT = 264.0
SCALE = 1.25
BAR = 34
DIGITS = {'0': '111101101101111', '1': '010110010010111', '2': '111001111100111', '3': '111001111001111',
          '4': '101101111001001', '5': '111100111001111', '6': '111100111101111', '7': '111001010010010',
          '8': '111101111101111', '9': '111101111001111', 'm': '000111111101101', 'V': '101101101101010'}


def colour(drop, full):
    stops = numpy.array([[0, 0, 0.5], [0, 0.4, 1], [0, 0.9, 0.9], [0.9, 0.9, 0], [1, 0.4, 0], [0.7, 0, 0]])
    position = numpy.clip(drop / full, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return ((stops[low] * (1 - fraction) + stops[low + 1] * fraction) * 255).astype(numpy.uint8)


def write_png(path, image):
    def chunk(tag, data):
        return struct.pack('>I', len(data)) + tag + data + struct.pack('>I', zlib.crc32(tag + data) & 0xffffffff)
    raw = b''.join(b'\x00' + row.tobytes() for row in image)
    header = struct.pack('>IIBBBBB', image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    with open(path, 'wb') as stream:
        stream.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(raw, 9))
                     + chunk(b'IEND', b''))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    voltages, out = sys.argv[1], sys.argv[2]
    net = 'VSS' if os.path.basename(voltages).startswith('VSS') else 'VDD'
    table = pandas.read_csv(voltages)
    expected = ['Instance', 'X location', 'Y location', 'Voltage']
    if any(column not in table.columns for column in expected) or table.empty:
        sys.exit(f'drop_map: {voltages} has no instance voltages')
    # A ground net rises where a supply net falls.
    drop = (table['Voltage'] if net == 'VSS' else SUPPLY - table['Voltage']) * 1e3
    full = float(sys.argv[3]) if len(sys.argv) == 4 else max(float(drop.max()), 1.0)

    width, height = int(bump_sources.DIE_WIDTH * SCALE), int(DIE_HEIGHT * SCALE)
    columns = numpy.clip((table['X location'] * SCALE).astype(int), 0, width - 1).to_numpy()
    rows = numpy.clip(((DIE_HEIGHT - table['Y location']) * SCALE).astype(int), 0, height - 1).to_numpy()
    flat = numpy.full(width * height, -1.0)
    numpy.maximum.at(flat, rows * width + columns, drop.to_numpy())
    pixels = flat.reshape(height, width)

    # The analysis has one node for each slice, which fills the slice's outline; other pixels without a cell
    # (macros) take their west neighbour's value.
    for index, origin in enumerate(bump_sources.SLICE_ORIGINS):
        found = table.index[table['Instance'] == f'u_slice{index}']
        if not len(found):
            sys.exit(f'drop_map: no voltage of u_slice{index} in {voltages}')
        left, right = int(origin * SCALE), int((origin + bump_sources.SLICE_WIDTH) * SCALE)
        top = int((DIE_HEIGHT - bump_sources.SLICE_Y - bump_sources.SLICE_HEIGHT) * SCALE)
        bottom = int((DIE_HEIGHT - bump_sources.SLICE_Y) * SCALE)
        pixels[top:bottom, left:right] = drop[found[0]]
    pixels[pixels < 0] = numpy.nan
    for column in range(1, width):
        hole = numpy.isnan(pixels[:, column])
        pixels[hole, column] = pixels[hole, column - 1]
    pixels = numpy.nan_to_num(pixels, nan=0.0)

    image = numpy.full((height + BAR, width, 3), 255, numpy.uint8)
    image[:height] = colour(pixels, full)

    def frame(x0, y0, x1, y1):
        left, right = int(x0 * SCALE), int(x1 * SCALE)
        top, bottom = int((DIE_HEIGHT - y1) * SCALE), int((DIE_HEIGHT - y0) * SCALE)
        image[top:bottom, left] = 0
        image[top:bottom, right - 1] = 0
        image[top, left:right] = 0
        image[bottom - 1, left:right] = 0

    for origin in bump_sources.SLICE_ORIGINS:
        frame(origin, bump_sources.SLICE_Y, origin + bump_sources.SLICE_WIDTH,
              bump_sources.SLICE_Y + bump_sources.SLICE_HEIGHT)
    for x, y in bump_sources.points()[net]:
        row, column = int((DIE_HEIGHT - y) * SCALE), int(x * SCALE)
        image[max(row - 1, 0):row + 1, max(column - 1, 0):column + 1] = 255

    worst = drop.idxmax()
    row = int((DIE_HEIGHT - table['Y location'][worst]) * SCALE)
    column = int(table['X location'][worst] * SCALE)
    image[max(row - 6, 0):row + 7, max(column - 1, 0):column + 2] = 0
    image[max(row - 1, 0):row + 2, max(column - 6, 0):column + 7] = 0

    # Scale bar
    image[height + 6:height + 16, 20:width - 20] = colour(numpy.linspace(0, full, width - 40), full)[None, :, :]

    def text(label, x, y):
        for index, character in enumerate(label):
            for bit, value in enumerate(DIGITS[character]):
                if value == '1':
                    r, c = divmod(bit, 3)
                    image[y + 2 * r:y + 2 * r + 2, x + index * 8 + 2 * c:x + index * 8 + 2 * c + 2] = 0

    step = 5 if full > 10 else 2
    for millivolts in range(0, int(full) + 1, step):
        x = 20 + int(millivolts / full * (width - 41))
        image[height + 16:height + 20, x] = 0
        text(str(millivolts), x - 3, height + 22)
    text('mV', width - 60, height + 22)
    write_png(out, image)
    print(f'drop_map: {net} worst {drop.max():.2f} mV at {table["Instance"][worst]}, {out}')


if __name__ == '__main__':
    main()
