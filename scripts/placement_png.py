#!/usr/bin/env python3

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

# unit of a cell by its hierarchical name, first match wins
UNITS = [
    ('resampler 0', r'g_port\[0\]\.u_port\.u_resampler', (230, 40, 40)),
    ('resampler 1', r'g_port\[1\]\.u_port\.u_resampler', (240, 130, 30)),
    ('resampler 2', r'g_port\[2\]\.u_port\.u_resampler', (200, 60, 150)),
    ('resampler 3', r'g_port\[3\]\.u_port\.u_resampler', (150, 40, 40)),
    ('queues', r'g_port\[\d\]\.u_port\.u_queue', (50, 110, 230)),
    ('schedulers', r'g_port\[\d\]\.u_port\.u_sched', (40, 170, 80)),
    ('DPLL', r'u_dpll', (140, 70, 200)),
    ('1588 clock', r'u_ptp_clock', (90, 200, 220)),
    ('timebase', r'u_timebase', (20, 200, 160)),
    ('DAC transmitter', r'u_dac_tx', (240, 220, 40)),
    ('MAC and parser', r'u_mac_rx|u_rx_bridge|u_parser', (150, 100, 50)),
    ('transmit MAC', r'u_mac_tx', (210, 160, 110)),
    ('CPU', r'u_cpu', (250, 250, 250)),
    ('trace and SDRAM', r'u_trace|u_sdram', (120, 200, 60)),
    ('USB bridge', r'u_usb_bridge', (240, 120, 200)),
    ('other', r'', (150, 150, 150)),
]

SCALE = 6
BACKGROUND = (24, 24, 28)
EMPTY_TILE = (40, 40, 46)


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.search(pattern, name):
            return index
    return len(UNITS) - 1


def write_png(path, width, height, pixels):
    raw = b''.join(b'\x00' + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description='draw the placed cells of a nextpnr JSON by unit')
    parser.add_argument('routed_json')
    parser.add_argument('png')
    args = parser.parse_args()

    design = json.load(open(args.routed_json))
    top = next(m for m in design['modules'].values() if m.get('attributes', {}).get('top'))
    tiles = defaultdict(Counter)
    placed = Counter()
    usage = defaultdict(Counter)
    for name, cell in top['cells'].items():
        bel = cell.get('attributes', {}).get('NEXTPNR_BEL')
        if not bel:
            continue
        match = re.match(r'X(\d+)/Y(\d+)/', bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        # large blocks count as several slices, so that EBR and multipliers show
        weight = 8 if cell['type'] in ('DP16KD', 'MULT18X18D', 'ALU54B', 'EHXPLLL') else 1
        unit = unit_of(name)
        tiles[(x, y)][unit] += weight
        placed[UNITS[unit][0]] += 1
        usage[UNITS[unit][0]][cell['type']] += 1

    columns = max(x for x, _ in tiles) + 2
    rows = max(y for _, y in tiles) + 2
    peak = max(sum(counter.values()) for counter in tiles.values())

    legend_height = 3 * SCALE
    width = columns * SCALE
    height = rows * SCALE + legend_height
    pixels = [[BACKGROUND] * width for _ in range(height)]

    for y in range(rows):
        for x in range(columns):
            counter = tiles.get((x, y))
            if counter:
                unit, _ = counter.most_common(1)[0]
                level = 0.35 + 0.65 * min(1.0, sum(counter.values()) / (0.5 * peak))
                colour = tuple(int(c * level) for c in UNITS[unit][2])
            else:
                colour = EMPTY_TILE
            for dy in range(SCALE - 1):
                row = pixels[y * SCALE + dy]
                for dx in range(SCALE - 1):
                    row[x * SCALE + dx] = colour

    # legend, one swatch per unit in the order of the table
    swatch = width // len(UNITS)
    for index, (_, _, colour) in enumerate(UNITS):
        for dy in range(SCALE, 2 * SCALE + SCALE // 2):
            for dx in range(swatch - SCALE):
                pixels[rows * SCALE + dy - SCALE // 2][index * swatch + dx] = colour

    write_png(args.png, width, height, pixels)
    kinds = ['TRELLIS_COMB', 'TRELLIS_FF', 'DP16KD', 'MULT18X18D']
    print('%-16s %-8s %s' % ('unit', 'colour', ' '.join('%12s' % kind for kind in kinds)))
    for name, _, colour in UNITS:
        print('%-16s #%02x%02x%02x %s' % (name, *colour, ' '.join('%12d' % usage[name][kind] for kind in kinds)))


if __name__ == '__main__':
    sys.exit(main())
