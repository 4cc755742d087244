#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

LOGIC = ('TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_RAMW')
SLICES_PER_TILE = 4


def main():
    parser = argparse.ArgumentParser(description='slice occupancy of a placed nextpnr-ecp5 JSON')
    parser.add_argument('placed_json')
    parser.add_argument('--first-column', type=int, default=2)
    parser.add_argument('--last-column', type=int, default=124)
    parser.add_argument('--logic-rows', type=int, default=85,
                        help='rows of logic tiles in each column (LFE5U-85F: 85)')
    args = parser.parse_args()

    design = json.load(open(args.placed_json))
    top = next(m for m in design['modules'].values() if m.get('attributes', {}).get('top'))

    slices = defaultdict(Counter)
    owners = defaultdict(set)
    unplaced = 0
    for name, cell in top['cells'].items():
        if cell['type'] not in LOGIC:
            continue
        bel = cell.get('attributes', {}).get('NEXTPNR_BEL')
        match = re.match(r'X(\d+)/Y(\d+)/SLICE([A-D])\.', bel or '')
        if not match:
            unplaced += 1
            continue
        x, y, slice_name = int(match.group(1)), int(match.group(2)), match.group(3)
        slices[(x, y, slice_name)][cell['type']] += 1
        unit = re.match(r'(g_port\[\d\]\.u_port\.u_[a-z_]+|[^.]+)', name).group(1)
        owners[unit].add((x, y, slice_name))

    if unplaced or not slices:
        print('slices: %d logic cells without a slice site, not a placed design' % unplaced)
        return 1

    column_slices = args.logic_rows * SLICES_PER_TILE
    device_slices = (args.last_column - args.first_column + 1) * column_slices
    used = len(slices)
    both_luts = sum(1 for kinds in slices.values() if kinds['TRELLIS_COMB'] == 2)
    flip_flops_only = sum(1 for kinds in slices.values() if kinds['TRELLIS_COMB'] == 0)
    tiles = Counter((x, y) for x, y, _ in slices)
    full_tiles = sum(1 for count in tiles.values() if count == SLICES_PER_TILE)
    print('slices: %d of %d used (%.1f %%), %d with both LUTs, %d with flip-flops only'
          % (used, device_slices, 100.0 * used / device_slices, both_luts, flip_flops_only))
    print('tiles: %d with logic, %d of them full' % (len(tiles), full_tiles))

    # occupancy by thirds of the columns, left to right
    span = (args.last_column - args.first_column + 1) // 3
    for third in range(3):
        start = args.first_column + third * span
        stop = start + span - 1 if third < 2 else args.last_column
        count = sum(1 for x, _, _ in slices if start <= x <= stop)
        capacity = (stop - start + 1) * column_slices
        print('columns %d to %d: %d of %d slices (%.1f %%)'
              % (start, stop, count, capacity, 100.0 * count / capacity))

    # a slice shared by two units counts for both
    print('slices by unit:')
    for unit, used_by in sorted(owners.items(), key=lambda item: -len(item[1])):
        if len(used_by) >= 100:
            print('  %-28s %6d' % (unit, len(used_by)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
