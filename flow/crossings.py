#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import threading
from collections import defaultdict

FLOW = os.path.dirname(os.path.abspath(globals().get('__file__', sys.argv[0])))
sys.path.insert(0, FLOW)

# cells that pass a clock through unchanged, with their clock input
CLOCK_BUFFERS = {'DCCA': 'CLKI', 'ECLKSYNCB': 'ECLKI', 'DCSC': 'CLK0', 'TRELLIS_ECLKBUF': 'ECLKI'}
CLOCK_PORT_NAMES = {'CLK', 'CLKA', 'CLKB', 'SCLK', 'ECLK', 'CLK0', 'CLK1', 'CLK2', 'CLK3', 'CLKW', 'CLKR'}
REGISTER_INPUTS = ('DI', 'M', 'CE', 'LSR')
# clock cells whose control inputs nextpnr does not time, with the clock each one acts on
CLOCK_CONTROL = {'CLKDIVF': 'CLKI', 'ECLKSYNCB': 'ECLKI', 'EHXPLLL': 'CLKI', 'DCCA': 'CLKI'}
CLOCK_INPUTS = {'CLKI', 'ECLKI', 'CLKFB'}


class CrossingError(Exception):
    pass


def ns(picoseconds):
    return picoseconds / 1000.0


def read_rules(path):
    rules = {'synchronizer': [], 'reset_synchronizer': [], 'window': [], 'period': [], 'clock': [], 'limit': [],
             'minimum': [], 'reset_safe': []}
    if not path:
        return rules
    comment = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text, _, remark = line.partition('#')
            text = text.strip()
            if not text:
                comment = comment + [remark.strip()] if remark.strip() else []
                continue
            fields = text.split()
            kind = fields[0]
            try:
                if kind == 'reset_safe':
                    # the reason is the comment on the line or the comment block above it
                    reason = remark.strip() or ' '.join(comment)
                    if len(fields) != 3:
                        raise ValueError('reset_safe takes a reset or register pattern and a sampler pattern')
                    if not reason:
                        raise ValueError('reset_safe needs its reason in a comment')
                    rules['reset_safe'].append((re.compile(fields[1]), re.compile(fields[2]), text, reason))
                elif kind in ('synchronizer', 'reset_synchronizer'):
                    rules[kind].append(re.compile(fields[1]))
                elif kind == 'window':
                    value = fields[2]
                    if value.endswith('T'):
                        window = ('periods', float(value[:-1]))
                    elif value.endswith('ns'):
                        window = ('ns', float(value[:-2]))
                    else:
                        raise ValueError('a window ends in T (destination periods) or ns')
                    source = re.compile(fields[3]) if len(fields) > 3 else None
                    rules['window'].append((re.compile(fields[1]), window, source, text))
                elif kind in ('limit', 'minimum'):
                    if not fields[2].endswith('ns'):
                        raise ValueError('a %s is given in ns' % kind)
                    source = re.compile(fields[3]) if len(fields) > 3 else None
                    rules[kind].append((re.compile(fields[1]), float(fields[2][:-2]), source, text))
                elif kind == 'period':
                    rules['period'].append((re.compile(fields[1]), float(fields[2])))
                elif kind == 'clock':
                    rules['clock'].append((fields[1], re.compile(fields[2])))
                else:
                    raise ValueError('unknown rule %r' % kind)
            except (IndexError, ValueError, re.error) as error:
                raise CrossingError('%s line %d: %s' % (path, number, error))
            comment = []
    return rules


class Design:
    def __init__(self, graph, sdf_cells, interconnect, rules, aliases=None):
        self.aliases = aliases or {}
        self.cells = graph['cells']
        self.nets = graph['nets']
        self.constraints = graph.get('clocks', {})
        self.rules = rules
        self.sdf = sdf_cells
        self.problems = []
        self.differ, self.larger, self.compared = [], {}, 0
        if interconnect is not None:
            self.check_sdf(interconnect)
        self.build()

    def check_sdf(self, interconnect):
        missing = [name for name in self.cells if name not in self.sdf]
        if missing:
            self.problems.append('%d cells of the routed design are not in the SDF (%s)'
                                 % (len(missing), ', '.join(missing[:5])))
        compared = 0
        self.differ = []
        self.larger = {}
        for name, net in self.nets.items():
            if not net['driver']:
                continue
            for cell, port, delay in net['users']:
                key = (net['driver'][0], net['driver'][1], cell, port)
                if key in interconnect:
                    compared += 1
                    if abs(interconnect[key] - delay) > 1.0:
                        self.differ.append('%s/%s -> %s/%s %.0f ps in the SDF, %.0f ps from the router'
                                           % (key + (interconnect[key], delay)))
                        self.larger[key] = max(interconnect[key], delay)
        if compared == 0:
            self.problems.append('no SDF interconnect delay matches a net of the routed design')
        # a few arcs differ in nextpnr itself, and the larger delay is kept for
        # them, but many differences mean that the SDF belongs to another run
        if len(self.differ) > 0.01 * compared:
            self.problems.append('%d of %d SDF interconnect delays differ from nextpnr route delays, first %s'
                                 % (len(self.differ), compared, self.differ[0]))
        self.compared = compared

    def net_of(self, cell, port):
        entry = self.cells[cell]['ports'].get(port)
        return entry[1] if entry else None

    def clock_root(self, net):
        chain = [net]
        while True:
            driver = self.nets.get(net, {}).get('driver')
            if not driver:
                return net, chain
            cell = self.cells[driver[0]]
            through = CLOCK_BUFFERS.get(cell['type'])
            if not through or through not in cell['ports'] or not cell['ports'][through][1]:
                return net, chain
            net = cell['ports'][through][1]
            if net in chain:
                return net, chain
            chain.append(net)

    def build(self):
        self.launch = {}
        self.capture = {}
        self.successors = defaultdict(list)
        self.predecessors = defaultdict(list)
        self.clock_info = {}
        self.untimed_cells = defaultdict(int)
        self.control = {}

        for name, cell in self.cells.items():
            timing = self.sdf.get(name, {'paths': [], 'checks': []})
            if cell['type'] in CLOCK_CONTROL and self.net_of(name, CLOCK_CONTROL[cell['type']]):
                clock = self.clock(self.net_of(name, CLOCK_CONTROL[cell['type']]))
                for port, (direction, net) in cell['ports'].items():
                    if direction == 'in' and net and port not in CLOCK_INPUTS:
                        self.control[(name, port)] = clock
            if cell['type'] in CLOCK_BUFFERS:
                continue
            check_clocks = {check[2] for check in timing['checks']}
            clock_ports = check_clocks | {port for port, _, _, _ in timing['paths'] if port in CLOCK_PORT_NAMES}
            inverted = cell['params'].get('CLKMUX') == 'INV'

            for source, edge, output, delay in timing['paths']:
                if source in clock_ports:
                    clock_net = self.net_of(name, source)
                    if not clock_net:
                        continue
                    clock = self.clock(clock_net)
                    node = (name, output)
                    if node not in self.launch or self.launch[node][1] < delay:
                        self.launch[node] = (clock, delay, clock_net, edge or ('negedge' if inverted else 'posedge'))
                else:
                    self.successors[(name, source)].append(((name, output), delay, 'cell'))
                    self.predecessors[(name, output)].append(((name, source), delay, 'cell'))

            for kind, data, clock_port, edge, setup in timing['checks']:
                clock_net = self.net_of(name, clock_port)
                if not clock_net or not self.net_of(name, data):
                    continue
                node = (name, data)
                asynchronous = kind in ('RECOVERY', 'RECREM')
                previous = self.capture.get(node)
                if previous is None or previous['setup'] < setup:
                    self.capture[node] = {'clock': self.clock(clock_net), 'clock_net': clock_net, 'setup': setup,
                                          'asynchronous': asynchronous, 'timed': True}

            # flip-flop pins that nextpnr does not check are still followed
            if cell['type'] == 'TRELLIS_FF' and self.net_of(name, 'CLK'):
                clock_net = self.net_of(name, 'CLK')
                for pin in REGISTER_INPUTS:
                    if self.net_of(name, pin) and (name, pin) not in self.capture:
                        self.capture[(name, pin)] = {'clock': self.clock(clock_net), 'clock_net': clock_net,
                                                     'setup': 0.0, 'asynchronous': False, 'timed': False}
                if (name, 'LSR') in self.capture and cell['params'].get('SRMODE') == 'ASYNC':
                    self.capture[(name, 'LSR')]['asynchronous'] = True

            if not timing['paths'] and not timing['checks'] and cell['type'] != 'TRELLIS_IO' \
                    and not name.startswith('$PACKER_'):
                connected = {direction for direction, net in cell['ports'].values() if net}
                if connected >= {'in', 'out'}:
                    self.untimed_cells[cell['type']] += 1

        for name, net in self.nets.items():
            if not net['driver']:
                continue
            source = tuple(net['driver'])
            for cell, port, delay in net['users']:
                delay = self.larger.get(source + (cell, port), float(delay))
                self.successors[source].append(((cell, port), delay, 'net'))
                self.predecessors[(cell, port)].append((source, delay, 'net'))
        self.settle_periods()

    def clock(self, clock_net):
        root, chain = self.clock_root(clock_net)
        if root not in self.clock_info:
            label = root
            names = self.aliases.get(root, []) + [root, root.split('$')[0]]
            for name, pattern in self.rules['clock']:
                if any(pattern.search(alias) for alias in names):
                    label = name
                    break
            self.clock_info[root] = {'label': label, 'period_ns': None, 'nets': set()}
        self.clock_info[root]['nets'].update(chain)
        return root

    def settle_periods(self):
        for root, info in self.clock_info.items():
            for net in sorted(info['nets']):
                constraint = self.constraints.get(net, {}).get('constraint_mhz', 0)
                if constraint > 0:
                    info['period_ns'] = 1000.0 / constraint
            for pattern, value in self.rules['period']:
                if info['period_ns'] is None and (pattern.search(root) or pattern.search(info['label'])):
                    info['period_ns'] = value

    def real_name(self, net):
        for name in self.aliases.get(net, []) + [net]:
            if not AUTONAME.search(name):
                return name
        return None

    def rtl_place(self, cell):
        # synthesis can drop the name of a register, so it is also placed by
        # the always block that makes it
        location = rtl_location(self.cells[cell]['attrs'].get('src', ''))
        return '@%s:%d' % location if location else None

    def register_name(self, cell):
        net = self.net_of(cell, 'Q') if self.cells[cell]['type'] == 'TRELLIS_FF' else None
        if net:
            return self.real_name(net) or self.rtl_place(cell) or net
        return cell

    def register_aliases(self, cell):
        net = self.net_of(cell, 'Q') if self.cells[cell]['type'] == 'TRELLIS_FF' else None
        names = (self.aliases.get(net, []) + [net]) if net else [cell]
        place = self.rtl_place(cell)
        return names + ([place] if place else [])

    def launch_name(self, node):
        cell, port = node
        if self.cells[cell]['type'] == 'TRELLIS_FF':
            return self.register_name(cell)
        net = self.net_of(cell, port)
        return (self.real_name(net) or net) if net else '%s/%s' % node

    def reset_chain(self, cell):
        # a reset synchronizer stage loads a constant, or the stage before it
        # when that stage is reset by the same net
        reset = self.net_of(cell, 'LSR')
        for pin in ('DI', 'M'):
            net = self.net_of(cell, pin)
            if not net:
                continue
            driver = self.nets[net]['driver']
            if driver is None or driver[0].startswith('$PACKER_'):
                return True
            source = self.cells[driver[0]]
            return source['type'] == 'TRELLIS_FF' and driver[1] == 'Q' and self.net_of(driver[0], 'LSR') == reset
        return False

    def followers(self, cell, depth=2):
        # registers that a flip-flop output reaches through at most depth cells
        reached = set()
        others = set()
        frontier = [(cell, 'Q')]
        for level in range(depth + 1):
            next_frontier = []
            for node in frontier:
                for target, _, kind in self.successors.get(node, ()):
                    if kind != 'net':
                        continue
                    if target in self.capture:
                        if self.cells[target[0]]['type'] == 'TRELLIS_FF':
                            reached.add((target[0], self.capture[target]['clock']))
                        else:
                            others.add(self.cells[target[0]]['type'])
                        continue
                    outputs = [output for output, _, next_kind in self.successors.get(target, ())
                               if next_kind == 'cell']
                    if not outputs:
                        others.add(self.cells[target[0]]['type'])
                    elif level == depth:
                        others.add('logic deeper than %d cells' % depth)
                    next_frontier += outputs
            frontier = next_frontier
        return reached, others

    def propagate_clocks(self):
        reached = defaultdict(set)
        work = []
        for node, (clock, _, _, _) in self.launch.items():
            reached[node].add(clock)
            work.append(node)
        while work:
            node = work.pop()
            clocks = reached[node]
            for target, _, kind in self.successors.get(node, ()):
                if target in self.launch:
                    continue
                if not clocks <= reached[target]:
                    reached[target] |= clocks
                    work.append(target)
        self.reached = reached

    def arrivals(self, node, capture_clock, memo, active):
        key = (node, capture_clock)
        if key in memo:
            return memo[key]
        if node in self.launch:
            clock, delay, _, _ = self.launch[node]
            result = {node: (delay, 0.0, 0.0, 0)} if clock != capture_clock else {}
            memo[key] = result
            return result
        if node in active:
            self.loops.add(node)
            return {}
        active.add(node)
        result = {}
        for source, delay, kind in self.predecessors.get(node, ()):
            if not (self.reached.get(source, set()) - {capture_clock}):
                continue
            for start, (total, route, logic, cells) in self.arrivals(source, capture_clock, memo, active).items():
                if kind == 'net':
                    candidate = (total + delay, route + delay, logic, cells)
                else:
                    candidate = (total + delay, route, logic + delay, cells + 1)
                if start not in result or result[start][0] < candidate[0]:
                    result[start] = candidate
        active.discard(node)
        memo[key] = result
        return result

    def find_paths(self):
        self.propagate_clocks()
        self.loops = set()
        memo = {}
        paths = []
        for node, info in sorted(self.capture.items()):
            foreign = self.reached.get(node, set()) - {info['clock']}
            if not foreign:
                continue
            for start, (total, route, logic, cells) in self.arrivals(node, info['clock'], memo, set()).items():
                launch_clock, clock_to_q, launch_net, _ = self.launch[start]
                paths.append({'start': start, 'end': node, 'source_clock': launch_clock,
                              'destination_clock': info['clock'], 'clock_to_q': clock_to_q,
                              'route': route, 'logic': logic, 'logic_cells': cells, 'setup': info['setup'],
                              'delay': total + info['setup'], 'timed': info['timed'],
                              'asynchronous': info['asynchronous'],
                              'source_clock_delay': self.pin_delay(launch_net, start[0]),
                              'destination_clock_delay': self.pin_delay(info['clock_net'], node[0])})
        for node, clock in sorted(self.control.items()):
            for start, (total, route, logic, cells) in self.arrivals(node, clock, memo, set()).items():
                launch_clock, clock_to_q, launch_net, _ = self.launch[start]
                paths.append({'start': start, 'end': node, 'source_clock': launch_clock, 'destination_clock': clock,
                              'clock_to_q': clock_to_q, 'route': route, 'logic': logic, 'logic_cells': cells,
                              'setup': 0.0, 'delay': total, 'timed': False, 'asynchronous': True, 'control': True,
                              'source_clock_delay': 0.0, 'destination_clock_delay': 0.0})
        return paths

    def pin_delay(self, net, cell):
        for user, _, delay in self.nets[net]['users']:
            if user == cell:
                return float(delay)
        return 0.0


AUTONAME = re.compile(r'\$|_(TRELLIS_FF|TRELLIS_COMB|LUT4|CCU2C|PFUMX|L6MUX21|DP16KD|MULT18X18D|ALU54B)_')


def netlist_names(path):
    # every name that synthesis gave to each net bit, so that a register can
    # be shown by its RTL name rather than the one nextpnr kept
    import crossings_resets
    try:
        names_of_bit = crossings_resets.bit_labels(crossings_resets.top_module(path))
    except ValueError as error:
        raise CrossingError(str(error))
    aliases = {}
    for labels in names_of_bit.values():
        ordered = sorted(labels, key=lambda name: (bool(AUTONAME.search(name)), len(name), name))
        for label in labels:
            aliases[label] = ordered
    return aliases


def rtl_location(src):
    match = re.match(r'^([^|:]+):(\d+)', src)
    return (match.group(1), int(match.group(2))) if match else None


def bus_of(name):
    match = re.match(r'^(.*)\[(\d+)\]$', name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def classify(design, paths):
    rules = design.rules
    fanout_cache = {}
    rows = []
    # registers without a name are counted by always block to tell a bus from a single bit
    width = defaultdict(set)
    for path in paths:
        cell = path['end'][0]
        width[(design.rtl_place(cell), path['source_clock'], path['destination_clock'])].add(cell)
    for path in paths:
        cell, pin = path['end']
        cell_type = design.cells[cell]['type']
        destination = design.register_name(cell)
        source = design.launch_name(path['start'])
        source_src = design.cells[path['start'][0]]['attrs'].get('src', '')
        destination_src = design.cells[cell]['attrs'].get('src', '')
        names = design.register_aliases(cell)
        source_names = [source]
        if design.cells[path['start'][0]]['type'] == 'TRELLIS_FF':
            source_names = design.register_aliases(path['start'][0])
        else:
            source_names.append(design.rtl_place(path['start'][0]) or '')
        period = design.clock_info[path['destination_clock']]['period_ns']
        row = dict(path, source_register=source, destination_register=destination, destination_pin=pin,
                   source_cell=path['start'][0], destination_cell=cell,
                   destination_type=cell_type, source_src=source_src, destination_src=destination_src,
                   klass='', bound=None, note='')

        named_sync = any(pattern.search(name.rsplit('.', 1)[-1].split('@')[0])
                         for pattern in rules['synchronizer'] for name in names)
        named_reset = any(pattern.search(name) for pattern in rules['reset_synchronizer']
                          for name in names + [destination_src])
        def rule_matches(pattern, source_pattern):
            return any(pattern.search(name) for name in names) and \
                (source_pattern is None or any(source_pattern.search(name) for name in source_names))

        window = None
        for pattern, value, source_pattern, text in rules['window']:
            if rule_matches(pattern, source_pattern):
                window = value
                break

        # a synchronizer stage samples on every edge and feeds exactly one
        # flop of its own clock, through at most a clear or reset gate.
        two_flop = False
        if cell_type == 'TRELLIS_FF':
            if cell not in fanout_cache:
                fanout_cache[cell] = design.followers(cell)
            reached, others = fanout_cache[cell]
            same = {follower for follower, clock in reached if clock == path['destination_clock']}
            enabled = bool(design.net_of(cell, 'CE')) and design.cells[cell]['params'].get('CEMUX') != '1'
            two_flop = len(same) == 1 and len(reached) == 1 and not others and not enabled and pin != 'CE'

        if path.get('control'):
            row['klass'] = 'clock control'
            row['note'] = '%s %s, no bound known' % (cell_type, pin)
        elif path['asynchronous'] or pin == 'LSR':
            if named_reset or (named_sync and cell_type == 'TRELLIS_FF') or design.reset_chain(cell):
                row['klass'] = 'reset synchronizer'
                row['bound'] = period
            else:
                row['klass'] = 'unclassified'
                row['note'] = 'reset from another clock reaches %s without a synchronizer' % pin
        elif named_sync and cell_type == 'TRELLIS_FF':
            reached, others = fanout_cache[cell]
            foreign = sorted({design.clock_info[clock]['label'] for _, clock in reached
                              if clock != path['destination_clock']} | others)
            if two_flop:
                row['klass'] = 'synchronizer'
                row['bound'] = period
            elif not reached and not others:
                row['klass'] = 'unclassified'
                row['note'] = 'synchronizer first stage drives nothing'
            else:
                row['klass'] = 'unclassified'
                row['note'] = 'named as a synchronizer, but reaches %d flops%s%s' % (
                    len(reached), ' and ' if foreign else '', ', '.join(foreign))
        elif two_flop:
            row['klass'] = 'synchronizer'
            row['bound'] = period
            row['note'] = 'found by structure'
        elif window is not None:
            row['klass'] = 'held'
            row['bound'] = window[1] * period if window[0] == 'periods' and period else \
                (window[1] if window[0] == 'ns' else None)
            row['note'] = 'window %s%s' % (window[1], 'T' if window[0] == 'periods' else ' ns')
        elif cell_type != 'TRELLIS_FF' or bus_of(destination)[1] is not None or (
                '@' in destination and len(width[(design.rtl_place(cell), path['source_clock'],
                                                  path['destination_clock'])]) > 1):
            row['klass'] = 'bus'
            row['note'] = 'capture window not known'
        else:
            row['klass'] = 'unclassified'
            row['note'] = 'single register without synchronizer name or capture window'
        if named_sync and row['klass'] == 'held':
            row['note'] += ', named as a synchronizer'
        # a limit tightens the bound of its paths and counts the clock tree skew of the pair
        for pattern, value, source_pattern, text in rules['limit']:
            if rule_matches(pattern, source_pattern):
                row['limit'] = value
                row['limit_rule'] = text
                row['bound'] = value if row['bound'] is None else min(row['bound'], value)
                row['note'] = (row['note'] + ', ' if row['note'] else '') + 'limit %g ns with clock skew' % value
                break
        for pattern, value, source_pattern, text in rules['minimum']:
            if rule_matches(pattern, source_pattern):
                row['minimum'] = value
                row['minimum_rule'] = text
                break
        if period is None and row['klass'] in ('synchronizer', 'reset synchronizer'):
            row['note'] = 'no period known for the destination clock'
        if not path['timed'] and not path.get('control'):
            row['note'] = (row['note'] + ', ' if row['note'] else '') + '%s pin not timed by nextpnr' % pin
        rows.append(row)

    # bus skew, by destination register base name and clock pair
    named = defaultdict(set)
    for row in rows:
        place = design.rtl_place(row['destination_cell'])
        row['place'] = place
        if '@' not in row['destination_register'] and row['destination_type'] == 'TRELLIS_FF':
            named[(place, row['klass'], row['source_clock'], row['destination_clock'])].add(
                bus_of(row['destination_register'])[0])
    groups = defaultdict(list)
    for row in rows:
        base, bit = bus_of(row['destination_register'])
        if row['destination_type'] != 'TRELLIS_FF':
            base = row['destination_register']
        elif '@' in base:
            # a bit that lost its name joins the one named bus of its always block
            candidates = named.get((row['place'], row['klass'], row['source_clock'], row['destination_clock']), set())
            if len(candidates) == 1:
                base = next(iter(candidates))
        row['bus'] = base
        groups[(base, row['klass'], row['source_clock'], row['destination_clock'])].append(row)
    for (base, _, source_clock, _), members in groups.items():
        arrival = {}
        for row in members:
            key = (row['destination_cell'], row['destination_pin'])
            value = row['source_clock_delay'] + row['delay'] - row['setup'] - row['destination_clock_delay']
            arrival[key] = max(arrival.get(key, value), value)
        bits = len(arrival)
        skew = ns(max(arrival.values()) - min(arrival.values())) if bits > 1 else None
        period = design.clock_info[source_clock]['period_ns']
        for row in members:
            row['bus_bits'] = bits
            row['skew'] = skew
            row['skew_bound'] = period if bits > 1 else None

    for row in rows:
        delay = ns(row['delay'])
        if row.get('limit') is not None:
            delay = ns(row['source_clock_delay'] + row['delay'] - row['destination_clock_delay'])
            row['note'] += ', arrival %.3f ns' % delay
        if row['klass'] == 'unclassified':
            row['status'] = 'unclassified'
        elif row['bound'] is None:
            row['status'] = 'fail' if row['klass'] in ('synchronizer', 'reset synchronizer') else 'open'
        elif delay >= row['bound']:
            row['status'] = 'fail'
        else:
            row['status'] = 'pass'
        if row['skew'] is not None and row['status'] in ('pass', 'open'):
            if row['skew_bound'] is None or row['skew'] >= row['skew_bound']:
                row['status'] = 'fail'
                row['note'] = (row['note'] + ', ' if row['note'] else '') + 'bus skew over one source period'
    return rows


COLUMNS = ['status', 'class', 'source_clock', 'destination_clock', 'source_register', 'destination_register',
           'destination_pin', 'delay_ns', 'bound_ns', 'clock_to_q_ns', 'route_ns', 'logic_ns', 'logic_cells',
           'setup_ns', 'bus', 'bus_bits', 'skew_ns', 'skew_bound_ns', 'note', 'source_cell', 'destination_cell',
           'minimum_arrival_ns', 'minimum_ns']


def table_row(design, row):
    label = lambda clock: design.clock_info[clock]['label']
    fixed = lambda value: '' if value is None else '%.3f' % value
    return {'status': row['status'], 'class': row['klass'], 'source_clock': label(row['source_clock']),
            'destination_clock': label(row['destination_clock']), 'source_register': row['source_register'],
            'destination_register': row['destination_register'], 'destination_pin': row['destination_pin'],
            'delay_ns': fixed(ns(row['delay'])), 'bound_ns': fixed(row['bound']),
            'clock_to_q_ns': fixed(ns(row['clock_to_q'])), 'route_ns': fixed(ns(row['route'])),
            'logic_ns': fixed(ns(row['logic'])), 'logic_cells': row['logic_cells'],
            'setup_ns': fixed(ns(row['setup'])), 'bus': row['bus'], 'bus_bits': row['bus_bits'],
            'skew_ns': fixed(row['skew']), 'skew_bound_ns': fixed(row['skew_bound']), 'note': row['note'],
            'source_cell': row['source_cell'], 'destination_cell': row['destination_cell'],
            'minimum_arrival_ns': fixed(row.get('minimum_arrival')), 'minimum_ns': fixed(row.get('minimum'))}


def minimum_timing(sdf_path, cells):
    # the first value of each SDF triple is nextpnr's minimum delay, and the
    # last value of a hold triple is the hold time that its own hold check uses
    from crossings_sdf import TOKEN, TRIPLE, split_pin, port_and_edge, unescape

    def first(token):
        match = TRIPLE.match(token)
        values = [value for value in match.groups() if value not in (None, '')] if match else []
        if not values:
            raise CrossingError('%s: no delay value in %r' % (sdf_path, token))
        return float(values[0])

    def last(token):
        match = TRIPLE.match(token)
        values = [value for value in match.groups() if value not in (None, '')] if match else []
        if not values:
            raise CrossingError('%s: no delay value in %r' % (sdf_path, token))
        return float(values[-1])

    paths = defaultdict(lambda: float('inf'))
    holds = {}
    interconnect = {}
    instance = None
    scale = None
    with open(sdf_path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith('(TIMESCALE'):
                scale = {'(TIMESCALE 1ps)': 1.0, '(TIMESCALE 1ns)': 1000.0}.get(text)
                if scale is None:
                    raise CrossingError('%s: unknown time scale in %r' % (sdf_path, text))
            elif text.startswith('(INSTANCE'):
                tokens = TOKEN.findall(text[len('(INSTANCE'):-1])
                instance = unescape(tokens[0]) if tokens else ''
            elif text.startswith('(INTERCONNECT '):
                tokens = TOKEN.findall(text[len('(INTERCONNECT'):-1])
                source, destination = split_pin(tokens[0]), split_pin(tokens[1])
                if destination[0] in cells:
                    interconnect[source + destination] = min(first(token) for token in tokens[2:]) * scale
            elif instance in cells and text.startswith('(IOPATH '):
                tokens = TOKEN.findall(text[len('(IOPATH'):-1])
                source, _ = port_and_edge(tokens[0])
                key = (instance, source, unescape(tokens[1]))
                paths[key] = min(paths[key], min(first(token) for token in tokens[2:]) * scale)
            elif instance in cells and text.startswith('(SETUPHOLD '):
                tokens = TOKEN.findall(text[len('(SETUPHOLD'):-1])
                data, _ = port_and_edge(tokens[0])
                clock, _ = port_and_edge(tokens[1])
                key = (instance, data, clock)
                holds[key] = max(holds.get(key, 0.0), last(tokens[3]) * scale)
    return dict(paths), holds, interconnect


def check_minimum(design, rows, sdf_path):
    # the shortest path of every crossing that a minimum rule names, with the
    # source clock tree at its minimum and the destination tree at its maximum
    problems = []
    limited = [row for row in rows if row.get('minimum') is not None]
    for kind in ('minimum', 'limit'):
        for _, _, _, text in design.rules[kind]:
            if not any(row.get(kind + '_rule') == text for row in rows):
                problems.append('the rule "%s" names no crossing path' % text)
    if not limited:
        return problems

    cells = set()
    for row in limited:
        seen = set()
        work = [row['end']]
        while work:
            node = work.pop()
            if node in seen:
                continue
            seen.add(node)
            cells.add(node[0])
            if node in design.launch and node != row['end']:
                continue
            work += [source for source, _, _ in design.predecessors.get(node, ())]
    paths, holds, interconnect = minimum_timing(sdf_path, cells)

    for row in limited:
        start, end = row['start'], row['end']
        missing = []
        memo = {}

        def shortest(node, active):
            if node == start:
                return 0.0
            if node in memo:
                return memo[node]
            if node in active or (node in design.launch and node != end):
                return float('inf')
            active.add(node)
            best = float('inf')
            for source, _, kind in design.predecessors.get(node, ()):
                if kind == 'net':
                    delay = interconnect.get(tuple(source) + tuple(node))
                else:
                    delay = paths.get((node[0], source[1], node[1]))
                if delay is None:
                    missing.append('%s/%s -> %s/%s' % (source + node))
                    continue
                best = min(best, shortest(source, active) + delay)
            active.discard(node)
            memo[node] = best
            return best

        path = shortest(end, set())
        clock_net = design.launch[start][2]
        clock_driver = design.nets[clock_net]['driver']
        clock_ports = [port for port, (direction, net) in design.cells[start[0]]['ports'].items()
                       if net == clock_net and direction == 'in']
        clock_to_q = min((paths[(start[0], port, start[1])] for port in clock_ports
                          if (start[0], port, start[1]) in paths), default=None)
        source_tree = min((interconnect[tuple(clock_driver) + (start[0], port)] for port in clock_ports
                           if clock_driver and tuple(clock_driver) + (start[0], port) in interconnect), default=None)
        capture_ports = [port for port, (direction, net) in design.cells[end[0]]['ports'].items()
                         if net == design.capture[end]['clock_net'] and direction == 'in']
        hold = max((holds[(end[0], end[1], port)] for port in capture_ports if (end[0], end[1], port) in holds),
                   default=None)
        unknown = [name for name, value in (('the path', None if path == float('inf') else path),
                                            ('the clock-to-output delay', clock_to_q),
                                            ('the source clock tree delay', source_tree),
                                            ('the hold time', hold)) if value is None]
        if unknown or missing:
            problems.append('no minimum delay for %s of %s/%s -> %s/%s in the SDF%s' % (
                ', '.join(unknown) or 'an arc', start[0], start[1], end[0], end[1],
                ' (%s)' % ', '.join(missing[:3]) if missing else ''))
            if row['status'] != 'unclassified':
                row['status'] = 'fail'
            row['note'] += ', minimum arrival not known'
            continue
        arrival = ns(source_tree + clock_to_q + path - hold - row['destination_clock_delay'])
        row['minimum_arrival'] = arrival
        if arrival < row['minimum']:
            if row['status'] != 'unclassified':
                row['status'] = 'fail'
            row['note'] += ', minimum arrival %.3f ns below %g ns' % (arrival, row['minimum'])
        else:
            row['note'] += ', minimum arrival %.3f ns' % arrival
    return problems


def write_tables(design, rows, problems, out, reset_lines=()):
    os.makedirs(out, exist_ok=True)
    table = [table_row(design, row) for row in sorted(rows, key=lambda row: (
        row['source_clock'], row['destination_clock'], row['destination_register'], row['source_register']))]
    with open(os.path.join(out, 'crossings.csv'), 'w', newline='') as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(table)

    counts = defaultdict(int)
    for row in table:
        counts[row['status']] += 1
    lines = ['# Clock crossings', '',
             '%d crossing paths: %d pass, %d fail, %d unclassified, %d open (no capture window known).'
             % (len(table), counts['pass'], counts['fail'], counts['unclassified'], counts['open']), '']
    for problem in problems:
        lines.append('Error: %s.' % problem)
    if problems:
        lines.append('')

    lines += ['## Clocks', '', '| Clock | Root net | Period (ns) |', '|---|---|---|']
    for root, info in sorted(design.clock_info.items(), key=lambda item: item[1]['label']):
        lines.append('| %s | `%s` | %s |' % (info['label'], root,
                                             '%.3f' % info['period_ns'] if info['period_ns'] else 'not known'))
    lines.append('')

    lines += ['## Clock pairs', '',
              '| From | To | Paths | Destination cells | Worst delay (ns) | Least margin (ns) | Status |',
              '|---|---|---|---|---|---|---|']
    pairs = defaultdict(list)
    for row in table:
        pairs[(row['source_clock'], row['destination_clock'])].append(row)
    for (source, destination), members in sorted(pairs.items()):
        margins = [float(row['bound_ns']) - float(row['delay_ns']) for row in members if row['bound_ns']]
        worst_status = min((row['status'] for row in members),
                           key=['fail', 'unclassified', 'open', 'pass'].index)
        lines.append('| %s | %s | %d | %d | %s | %s | %s |' % (
            source, destination, len(members), len({row['destination_cell'] for row in members}),
            max(row['delay_ns'] for row in members if row['delay_ns']),
            '%.3f' % min(margins) if margins else 'no bound', worst_status))
    lines.append('')

    lines += ['## Buses', '', '| From | To | Bus | Bits | Class | Worst delay (ns) | Bound (ns) | Skew (ns) | Skew bound (ns) | Status |',
              '|---|---|---|---|---|---|---|---|---|---|']
    buses = defaultdict(list)
    for row in table:
        buses[(row['source_clock'], row['destination_clock'], row['bus'], row['class'])].append(row)
    for (source, destination, bus, _), members in sorted(buses.items()):
        worst_status = min((row['status'] for row in members),
                           key=['fail', 'unclassified', 'open', 'pass'].index)
        lines.append('| %s | %s | `%s` | %s | %s | %s | %s | %s | %s | %s |' % (
            source, destination, bus, members[0]['bus_bits'], members[0]['class'],
            max(row['delay_ns'] for row in members), members[0]['bound_ns'] or '-',
            members[0]['skew_ns'] or '-', members[0]['skew_bound_ns'] or '-', worst_status))
    lines.append('')

    minimum = [row for row in table if row['minimum_ns']]
    if minimum:
        lines += ['## Minimum arrivals', '',
                  '| From | To | Source | Destination | Minimum arrival (ns) | Minimum (ns) | Status |',
                  '|---|---|---|---|---|---|---|']
        for row in minimum:
            lines.append('| %s | %s | `%s` | `%s` %s | %s | %s | %s |' % (
                row['source_clock'], row['destination_clock'], row['source_register'], row['destination_register'],
                row['destination_pin'], row['minimum_arrival_ns'] or 'not known', row['minimum_ns'], row['status']))
        lines.append('')

    broken = [row for row in table if row['status'] in ('fail', 'unclassified')]
    if broken:
        lines += ['## Failing and unclassified paths', '',
                  '| Status | From | To | Source | Destination | Delay (ns) | Bound (ns) | Note |',
                  '|---|---|---|---|---|---|---|---|']
        for row in broken:
            lines.append('| %s | %s | %s | `%s` | `%s` %s | %s | %s | %s |' % (
                row['status'], row['source_clock'], row['destination_clock'], row['source_register'],
                row['destination_register'], row['destination_pin'], row['delay_ns'], row['bound_ns'] or '-',
                row['note']))
        lines.append('')

    lines += list(reset_lines)
    lines += ['## Not checked', '']
    if design.differ:
        lines.append('Interconnect arcs whose SDF delay differs from the router delay, where the larger is used: '
                     '%d of %d, first %s.' % (len(design.differ), design.compared, design.differ[0]))
    if design.untimed_cells:
        lines.append('Cells with no timing arc in the SDF, which end every path: %s.' % ', '.join(
            '%s (%d)' % item for item in sorted(design.untimed_cells.items())))
    untimed = sum(1 for row in table if 'not timed' in row['note'])
    lines.append('Paths into flip-flop pins that nextpnr does not check: %d.' % untimed)
    if design.loops:
        lines.append('Combinational loops broken in the search: %d.' % len(design.loops))
    lines.append('Clock network delays are left out of the path delays and kept in the bus skew.')
    lines.append('')
    with open(os.path.join(out, 'crossings.md'), 'w') as stream:
        stream.write('\n'.join(lines))
    return counts


def compare_report(design, rows, report):
    # nextpnr lists its worst path for every pair of clocks, and none of them
    # may be longer than the worst path found here
    roots = {net: root for root, info in design.clock_info.items() for net in info['nets']}
    worst = defaultdict(float)
    for row in rows:
        key = (row['source_clock'], row['destination_clock'])
        worst[key] = max(worst[key], ns(row['delay']))
    problems = []
    compared = 0
    for path in json.load(open(report)).get('critical_paths', []):
        source = roots.get(re.sub(r'^(posedge|negedge) ', '', path['from']))
        destination = roots.get(re.sub(r'^(posedge|negedge) ', '', path['to']))
        if source is None or destination is None or source == destination:
            continue
        compared += 1
        delay = sum(step['delay'] for step in path['path'] if step['type'] != 'clk-skew')
        if delay > worst.get((source, destination), 0.0) + 0.002:
            problems.append('nextpnr reports a %.3f ns path from %s to %s, longer than any found here (%.3f ns)'
                            % (delay, design.clock_info[source]['label'], design.clock_info[destination]['label'],
                               worst.get((source, destination), 0.0)))
    design.report_pairs = compared
    return problems


def load_graph(graph_path, sdf_path):
    for path in (graph_path, sdf_path):
        if not os.path.exists(path):
            raise CrossingError('%s does not exist, so nothing can be checked' % path)
    graph = json.load(open(graph_path))
    if graph.get('format') != 'crossings-graph 1':
        raise CrossingError('%s is not a routed design written by the crossings hook' % graph_path)
    if 'error' in graph:
        raise CrossingError('the nextpnr hook failed: %s' % graph['error'])
    return graph


def analyze(graph_path, sdf_path, rules_path, out, netlist=None, report=None):
    from crossings_sdf import parse, SdfError
    problems = []
    graph = load_graph(graph_path, sdf_path)
    if report:
        # a reloaded design is not timed again, so its clocks come from the run that routed it
        figures = json.load(open(report)).get('fmax', {})
        if not figures:
            raise CrossingError('%s holds no clock constraint' % report)
        graph['clocks'] = {net: {'constraint_mhz': float(value['constraint']), 'achieved_mhz': float(value['achieved'])}
                           for net, value in figures.items()}
    try:
        sdf_cells, interconnect = parse(sdf_path)
    except SdfError as error:
        raise CrossingError(str(error))
    rules = read_rules(rules_path)
    aliases = netlist_names(netlist) if netlist else {}
    design = Design(graph, sdf_cells, interconnect, rules, aliases)
    problems += design.problems
    if not design.launch or not design.capture:
        problems.append('the SDF gives no register launch or capture arc')
    paths = design.find_paths()
    rows = classify(design, paths)
    if not rows:
        problems.append('no clock crossing was found')
    if report:
        problems += compare_report(design, rows, report)
    problems += check_minimum(design, rows, sdf_path)
    findings, reset_lines = check_resets(design, problems, out)
    counts = write_tables(design, rows, problems, out, reset_lines)
    open_findings = sum(1 for finding in findings if finding['status'] == 'finding')
    print('crossings: %d paths, %d pass, %d fail, %d unclassified, %d open; %d reset findings, %d waived; '
          '%d delays compared with the SDF, %d clock pairs with the nextpnr report; table in %s'
          % (len(rows), counts['pass'], counts['fail'], counts['unclassified'], counts['open'], open_findings,
             len(findings) - open_findings, design.compared, getattr(design, 'report_pairs', 0), out))
    report_resets(design, findings)
    for problem in problems:
        print('crossings: ERROR %s' % problem, file=sys.stderr)
    return 1 if problems or counts['fail'] or counts['unclassified'] or open_findings else 0


def check_resets(design, problems, out):
    import crossings_resets
    check = crossings_resets.ResetCheck(design)
    findings = check.run()
    if not check.resets:
        problems.append('no flip-flop has an asynchronous reset, so the reset rule checked nothing')
    crossings_resets.describe(design, findings)
    problems += crossings_resets.apply_waivers(design, findings, design.rules)
    return findings, crossings_resets.write_reset_tables(design, check, findings, out)


def report_resets(design, findings):
    import crossings_resets
    for (status, clock, reset, sampler), members in crossings_resets.group_findings(design, findings).items():
        sources = sorted({name for finding in members for name in finding['source_names']})
        missing = sorted({name for finding in members for name in finding['missing_names']})
        print('crossings: reset %s: %s (%s) clears %s, read by %s (%d bits), whose reset %s is not asserted by %s'
              % (status, reset, clock, ', '.join(sources), sampler, len(members),
                 ', '.join(sorted({finding['sampler_reset_name'] for finding in members})), ', '.join(missing)))


def analyze_netlist(netlist, rules_path, out):
    # the reset rule alone on a synthesized netlist, which has no delays
    import crossings_resets
    if not os.path.exists(netlist):
        raise CrossingError('%s does not exist, so nothing can be checked' % netlist)
    try:
        graph, timing, aliases = crossings_resets.netlist_graph(netlist, AUTONAME)
    except (ValueError, KeyError) as error:
        raise CrossingError('%s: %s' % (netlist, error))
    rules = read_rules(rules_path)
    design = Design(graph, timing, None, rules, aliases)
    problems = []
    findings, reset_lines = check_resets(design, problems, out)
    with open(os.path.join(out, 'resets.md'), 'w') as stream:
        stream.write('\n'.join(['# Reset clears of %s' % os.path.basename(netlist), ''] +
                               ['Error: %s.' % problem for problem in problems] + reset_lines[2:]))
    open_findings = sum(1 for finding in findings if finding['status'] == 'finding')
    print('crossings: %d flip-flops with an asynchronous reset; %d reset findings, %d waived; table in %s'
          % (sum(1 for cell in design.cells.values() if cell['type'] == 'TRELLIS_FF'
                 and cell['params'].get('SRMODE') == 'ASYNC'), open_findings, len(findings) - open_findings, out))
    report_resets(design, findings)
    for problem in problems:
        print('crossings: ERROR %s' % problem, file=sys.stderr)
    return 1 if problems or open_findings else 0


def run_nextpnr(args, extra):
    os.makedirs(args.out, exist_ok=True)
    graph = os.path.join(args.out, 'crossings_graph.json')
    sdf = os.path.join(args.out, 'routed.sdf')
    for stale in (graph, sdf):
        if os.path.exists(stale):
            os.remove(stale)
    command = ['nextpnr-ecp5', '--85k', '--package', 'CABGA554', '--speed', '8', '--sdf', sdf,
               '-l', os.path.join(args.out, 'nextpnr.log'), '-q']
    if args.command == 'run':
        command += ['--json', args.json, '--post-route', os.path.join(FLOW, 'crossings.py'),
                    '--report', os.path.join(args.out, 'report.json'), '--write', os.path.join(args.out, 'routed.json')]
        command += extra
        if args.lpf:
            command += ['--lpf', args.lpf]
    else:
        command += ['--json', args.routed, '--run', os.path.join(FLOW, 'crossings.py')]
    environment = dict(os.environ, CROSSINGS_GRAPH=graph)
    print('crossings: ' + ' '.join(command))
    try:
        result = subprocess.run(command, env=environment, timeout=args.timeout)
    except FileNotFoundError:
        raise CrossingError('nextpnr-ecp5 is not on PATH')
    except subprocess.TimeoutExpired:
        raise CrossingError('nextpnr-ecp5 ran past %d s' % args.timeout)
    if result.returncode != 0:
        raise CrossingError('nextpnr-ecp5 ended with status %d, see %s/nextpnr.log' % (result.returncode, args.out))
    return graph, sdf


def main():
    parser = argparse.ArgumentParser(description='routed delays of every clock crossing path')
    commands = parser.add_subparsers(dest='command', required=True)
    analysis = commands.add_parser('analyze', help='check the graph and SDF of a routed design')
    analysis.add_argument('--graph', required=True)
    analysis.add_argument('--sdf', required=True)
    analysis.add_argument('--netlist', help='synthesized JSON, for the RTL names of registers')
    analysis.add_argument('--report', help='JSON report of the routing run, for a graph written without clocks')
    analysis.add_argument('--rules')
    analysis.add_argument('--out', required=True)
    routing = commands.add_parser('run', help='place and route with nextpnr-ecp5, then check')
    routing.add_argument('--json', required=True)
    routing.add_argument('--lpf')
    routing.add_argument('--rules')
    routing.add_argument('--out', required=True)
    routing.add_argument('--timeout', type=int, default=3600)
    reload = commands.add_parser('reload', help='check a design that nextpnr-ecp5 has already routed')
    reload.add_argument('--routed', required=True, help='JSON written by nextpnr-ecp5 --write')
    reload.add_argument('--report', required=True, help='JSON report of the run that routed it')
    reload.add_argument('--netlist', help='synthesized JSON, for the RTL names of registers')
    reload.add_argument('--rules')
    reload.add_argument('--out', required=True)
    reload.add_argument('--timeout', type=int, default=3600)
    resets = commands.add_parser('resets', help='the reset clear rule alone, on a synthesized netlist')
    resets.add_argument('--netlist', required=True)
    resets.add_argument('--rules')
    resets.add_argument('--out', required=True)
    args, extra = parser.parse_known_args()
    if extra and args.command != 'run':
        parser.error('unknown arguments %s' % ' '.join(extra))
    if extra[:1] == ['--']:
        extra = extra[1:]

    # deep combinational cones need a deep recursion
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = [2]

    def work():
        try:
            report = None
            if args.command == 'resets':
                outcome[0] = analyze_netlist(args.netlist, args.rules, args.out)
                return
            if args.command == 'run':
                graph, sdf = run_nextpnr(args, extra)
                netlist, report = args.json, os.path.join(args.out, 'report.json')
            elif args.command == 'reload':
                graph, sdf = run_nextpnr(args, extra)
                netlist, report = args.netlist, args.report
            else:
                graph, sdf, netlist, report = args.graph, args.sdf, args.netlist, args.report
            outcome[0] = analyze(graph, sdf, args.rules, args.out, netlist, report)
        except CrossingError as error:
            print('crossings: ERROR %s' % error, file=sys.stderr)
            outcome[0] = 2

    thread = threading.Thread(target=work)
    thread.start()
    thread.join()
    return outcome[0]


if 'ctx' in globals():
    import crossings_extract
    crossings_extract.hook(ctx)
elif __name__ == '__main__':
    sys.exit(main())
