#!/usr/bin/env python3
# ============================================================================
# heatmap_png.py : global route usage map as a PNG picture
# ============================================================================

import argparse
import struct
import sys
import zlib

import numpy as np

# ============================================================================
# Colours
# ============================================================================

# Usage in percent and colour, linear in between
COLOUR_STOPS = [
    (0,   (20, 24, 96)),
    (25,  (32, 96, 208)),
    (50,  (40, 176, 96)),
    (75,  (240, 216, 40)),
    (90,  (244, 136, 24)),
    (100, (208, 24, 24)),
]
OVERFLOW   = (255, 0, 255)
BLOCKED    = (112, 112, 112)
BACKGROUND = (255, 255, 255)
INK        = (0, 0, 0)

# Digits, per cent and greater-than, 5 dots high
GLYPHS = {
    '0': ['111', '101', '101', '101', '111'],
    '1': ['010', '110', '010', '010', '111'],
    '2': ['111', '001', '111', '100', '111'],
    '3': ['111', '001', '111', '001', '111'],
    '4': ['101', '101', '111', '001', '001'],
    '5': ['111', '100', '111', '001', '111'],
    '6': ['111', '100', '111', '101', '111'],
    '7': ['111', '001', '001', '001', '001'],
    '8': ['111', '101', '111', '101', '111'],
    '9': ['111', '101', '111', '001', '111'],
    '%': ['11001', '11010', '00100', '01011', '10011'],
    '>': ['100', '010', '001', '010', '100'],
}
DOT = 3


def fail(message):
    print(f'heatmap_png: {message}', file=sys.stderr)
    sys.exit(1)


def colour_of(percent):
    stops = np.array([stop for stop, _ in COLOUR_STOPS], dtype=float)
    colours = np.array([colour for _, colour in COLOUR_STOPS], dtype=float)
    clipped = np.clip(percent, 0, 100)
    rgb = np.stack([np.interp(clipped, stops, colours[:, channel]) for channel in range(3)], axis=-1)
    rgb[percent > 100] = OVERFLOW
    return rgb.astype(np.uint8)

# ============================================================================
# Map
# ============================================================================

def read_map(path):
    try:
        with open(path) as channel:
            header = channel.readline().strip().split(',')
            lines = channel.readlines()
        if not lines:
            fail(f'{path} holds no GCells')
        data = np.loadtxt(lines, delimiter=',', ndmin=2)
    except (OSError, ValueError) as error:
        fail(f'cannot read {path}: {error}')

    layers = []
    for index in range(6, len(header), 2):
        name, direction, _ = header[index].split('_')
        layers.append((name, direction, index))
    if not layers:
        fail(f'{path} holds no routing layer')

    columns = data[:, 0].astype(int)
    rows = data[:, 1].astype(int)
    shape = (rows.max() + 1, columns.max() + 1)
    if data.shape[0] != shape[0] * shape[1]:
        fail(f'{path} holds {data.shape[0]} GCells, not {shape[1]} x {shape[0]}')

    grid = {}
    for name, direction, index in layers:
        capacity = np.zeros(shape)
        usage = np.zeros(shape)
        capacity[rows, columns] = data[:, index]
        usage[rows, columns] = data[:, index + 1]
        grid[name] = (direction, capacity, usage)

    edges_x = np.zeros(shape[1] + 1)
    edges_y = np.zeros(shape[0] + 1)
    edges_x[columns] = data[:, 2]
    edges_x[columns + 1] = data[:, 4]
    edges_y[rows] = data[:, 3]
    edges_y[rows + 1] = data[:, 5]
    return grid, edges_x, edges_y


def read_outline(path):
    die = None
    macros = []
    try:
        with open(path) as channel:
            channel.readline()
            for line in channel:
                kind, name, *box = line.strip().split(',')
                box = [float(value) for value in box]
                if kind == 'die':
                    die = box
                elif kind == 'macro':
                    macros.append((name, box))
    except (OSError, ValueError) as error:
        fail(f'cannot read {path}: {error}')
    if die is None:
        fail(f'{path} holds no die outline')
    return die, macros


def inside_macros(macros, edges_x, edges_y):
    centre_x = (edges_x[:-1] + edges_x[1:]) / 2
    centre_y = (edges_y[:-1] + edges_y[1:]) / 2
    inside = np.zeros((len(centre_y), len(centre_x)), dtype=bool)
    for _, (x0, y0, x1, y1) in macros:
        inside |= np.outer((centre_y > y0) & (centre_y < y1), (centre_x > x0) & (centre_x < x1))
    return inside


def congestion(grid, inside):
    # A layer that is full inside a macro is taken as blocked by the macro and
    # left out, so the colour there shows the layers still open over it.
    # Outside the macros the value is the GUI heat map's, the larger of the
    # horizontal and the vertical usage.
    sums = {}
    open_layers = {}
    for name, (direction, capacity, usage) in grid.items():
        is_open = (capacity > 0) & ~(inside & (usage >= capacity))
        open_layers[name] = is_open
        total_capacity, total_usage = sums.setdefault(direction, (np.zeros(inside.shape), np.zeros(inside.shape)))
        total_capacity += np.where(is_open, capacity, 0)
        total_usage += np.where(is_open, usage, 0)

    percent = np.full(inside.shape, np.nan)
    for total_capacity, total_usage in sums.values():
        direction_percent = np.where(total_capacity > 0, 100 * total_usage / np.maximum(total_capacity, 1), np.nan)
        percent = np.fmax(percent, direction_percent)
    return percent, open_layers

# ============================================================================
# Figures
# ============================================================================

def figures(grid, open_layers, percent):
    def line(name, values):
        if values.size == 0:
            return f'{name:8s} {0:8d} {"-":>8s} {"-":>8s} {0:10d} {0:10d}'
        return (f'{name:8s} {values.size:8d} {values.mean():8.1f} {values.max():8.1f} '
                f'{int(np.sum(values >= 90)):10d} {int(np.sum(values > 100)):10d}')

    lines = [f'{"layer":8s} {"GCells":>8s} {"mean %":>8s} {"max %":>8s} {"from 90%":>10s} {"over 100%":>10s}']
    for name, (_, capacity, usage) in grid.items():
        is_open = open_layers[name]
        lines.append(line(name, 100 * usage[is_open] / capacity[is_open]))
    lines.append(line('all', percent[~np.isnan(percent)]))
    return '\n'.join(lines)

# ============================================================================
# Picture
# ============================================================================

def pool(values, edges, pixels, scale, origin):
    # Largest value of the GCells under each pixel, so that a single hot
    # GCell survives when the map is shrunk
    left = origin + np.arange(pixels) / scale
    starts = np.clip(np.searchsorted(edges, left, side='right') - 1, 0, len(edges) - 2)
    return np.fmax.reduceat(values, starts, axis=-1)


def rectangle(image, box, scale, origin, height, colour, width=1):
    x0, y0, x1, y1 = box
    left = int(round((x0 - origin[0]) * scale))
    right = int(round((x1 - origin[0]) * scale)) - 1
    top = height - int(round((y1 - origin[1]) * scale))
    bottom = height - 1 - int(round((y0 - origin[1]) * scale))
    left, right = max(left, 0), min(right, image.shape[1] - 1)
    top, bottom = max(top, 0), min(bottom, image.shape[0] - 1)
    image[top:top + width, left:right + 1] = colour
    image[bottom - width + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + width] = colour
    image[top:bottom + 1, right - width + 1:right + 1] = colour


def text(image, string, x, y):
    for glyph in string:
        for row, dots in enumerate(GLYPHS[glyph]):
            for column, dot in enumerate(dots):
                if dot == '1':
                    image[y + row * DOT:y + (row + 1) * DOT, x + column * DOT:x + (column + 1) * DOT] = INK
        x += (len(GLYPHS[glyph][0]) + 1) * DOT


def text_width(string):
    return sum((len(GLYPHS[glyph][0]) + 1) * DOT for glyph in string) - DOT


def render(percent, edges_x, edges_y, die, macros, width):
    margin = 16
    map_width = width - 2 * margin
    scale = map_width / (die[2] - die[0])
    map_height = int(round((die[3] - die[1]) * scale))

    pooled = pool(percent, edges_x, map_width, scale, die[0])
    pooled = pool(pooled.T, edges_y, map_height, scale, die[1]).T[::-1]
    tile = colour_of(np.nan_to_num(pooled, nan=0.0))
    tile[np.isnan(pooled)] = BLOCKED

    bar_top = margin + map_height + 16
    bar_height = 20
    label_top = bar_top + bar_height + 8
    height = label_top + 5 * DOT + margin
    image = np.full((height, width, 3), BACKGROUND, dtype=np.uint8)
    image[margin:margin + map_height, margin:margin + map_width] = tile

    plot = image[margin:margin + map_height, margin:margin + map_width]
    for _, box in macros:
        rectangle(plot, box, scale, die, map_height, INK)
    rectangle(plot, die, scale, die, map_height, INK, width=2)

    # Colour bar, 0 to 100 % and a key for overflow
    key_width = 60
    bar_width = map_width - key_width - 12
    ramp = colour_of(np.linspace(0, 100, bar_width))
    image[bar_top:bar_top + bar_height, margin:margin + bar_width] = ramp[np.newaxis]
    key_left = margin + bar_width + 12
    image[bar_top:bar_top + bar_height, key_left:key_left + key_width] = OVERFLOW
    for percent_label in (0, 25, 50, 75, 100):
        tick = margin + int(round(percent_label / 100 * (bar_width - 1)))
        image[bar_top + bar_height:bar_top + bar_height + 5, tick] = INK
        label = f'{percent_label}%'
        left = min(max(tick - text_width(label) // 2, margin), margin + bar_width - text_width(label))
        text(image, label, left, label_top)
    text(image, '>100%', key_left + (key_width - text_width('>100%')) // 2, label_top)
    return image


def write_png(path, image):
    def chunk(kind, payload):
        body = kind + payload
        return struct.pack('>I', len(payload)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    height, width, _ = image.shape
    rows = np.concatenate([np.zeros((height, 1), dtype=np.uint8), image.reshape(height, -1)], axis=1)
    with open(path, 'wb') as channel:
        channel.write(b'\x89PNG\r\n\x1a\n')
        channel.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        channel.write(chunk(b'IDAT', zlib.compress(rows.tobytes(), 9)))
        channel.write(chunk(b'IEND', b''))

# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('map_csv')
    parser.add_argument('outline_csv')
    parser.add_argument('png')
    parser.add_argument('--width', type=int, default=1200)
    arguments = parser.parse_args()

    grid, edges_x, edges_y = read_map(arguments.map_csv)
    die, macros = read_outline(arguments.outline_csv)
    inside = inside_macros(macros, edges_x, edges_y)
    percent, open_layers = congestion(grid, inside)
    if np.all(np.isnan(percent)):
        fail(f'{arguments.map_csv} has no GCell with routing capacity')
    if sum(float(usage.sum()) for _, _, usage in grid.values()) == 0:
        fail(f'{arguments.map_csv} has no routing usage')

    print(figures(grid, open_layers, percent))
    write_png(arguments.png, render(percent, edges_x, edges_y, die, macros, arguments.width))


if __name__ == '__main__':
    main()
