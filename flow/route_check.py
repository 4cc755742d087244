#!/usr/bin/env python3

import argparse
import collections
import json
import sys


# nextpnr-ecp5 routes at most eight global clock networks with block RAM, multiplier or PLL
# loads and leaves a further DCCA net without a single pip, with no error, so every driven net
# with a load must carry a route; only the carry between the two halves of a CCU2 has none
def unrouted_nets(design):
    modules = design.get('modules', {})
    if len(modules) != 1:
        raise ValueError('expected one module in the routed design, found %d' % len(modules))
    module = next(iter(modules.values()))
    if 'cells' not in module or 'netnames' not in module:
        raise ValueError('routed design has no cells or no netnames')
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, cell in module['cells'].items():
        directions = cell.get('port_directions', {})
        for port, bits in cell.get('connections', {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == 'output':
                    drivers[bit].append((cell['type'], port))
                elif directions.get(port) == 'input':
                    loads[bit].append((cell['type'], port, name))
    unrouted = []
    checked = 0
    for net, entry in module['netnames'].items():
        bits = entry.get('bits', [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            continue
        bit = bits[0]
        if not drivers[bit] or not loads[bit]:
            continue
        if 'ROUTING' not in entry.get('attributes', {}):
            raise ValueError('net %s has no ROUTING attribute: not a routed design' % net)
        checked += 1
        routing = entry['attributes']['ROUTING'].strip()
        fields = routing.split(';') if routing else []
        if fields and fields[-1] == '' and len(fields) % 3 == 1:
            fields = fields[:-1]
        if len(fields) % 3:
            raise ValueError('net %s: ROUTING of %d fields cannot be parsed' % (net, len(fields)))
        if any(fields[1::3]):
            continue
        carry = drivers[bit] == [('TRELLIS_COMB', 'FCO')] and \
            all(cell_type == 'TRELLIS_COMB' and port == 'FCI' for cell_type, port, _ in loads[bit])
        if not carry:
            unrouted.append((net, len(loads[bit]), drivers[bit][0]))
    return checked, unrouted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('routed', nargs='+')
    args = parser.parse_args()
    status = 0
    for path in args.routed:
        try:
            with open(path) as handle:
                checked, unrouted = unrouted_nets(json.load(handle))
        except (OSError, ValueError) as error:
            print('route check: %s: %s (FAIL)' % (path, error))
            status = 1
            continue
        for net, count, (cell_type, port) in unrouted:
            print('route check: %s: net %s from %s.%s to %d loads has no route (FAIL)' %
                  (path, net, cell_type, port, count))
        print('route check: %s: %d driven nets with loads, %d without a route' % (path, checked, len(unrouted)))
        if unrouted:
            status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
