import csv
import json
import os
import re
from collections import defaultdict

SYNC_PINS = ('DI', 'M', 'CE')
INPUT_CELLS = ('TRELLIS_IO', 'TOP_INPUT')

# arcs of the synthesized cells, for a netlist that has no SDF
COMBINATIONAL = {
    'LUT4': (('A', 'B', 'C', 'D'), ('Z',)),
    'PFUMX': (('ALUT', 'BLUT', 'C0'), ('Z',)),
    'L6MUX21': (('D0', 'D1', 'SD'), ('Z',)),
    'CCU2C': (('A0', 'B0', 'C0', 'D0', 'A1', 'B1', 'C1', 'D1', 'CIN'), ('S0', 'S1', 'COUT')),
    '$_TBUF_': (('A', 'E'), ('Y',)),
    'DELAYF': (('A',), ('Z',)),
    'DELAYG': (('A',), ('Z',)),
}
NETLIST_CLOCKS = ('CLK', 'CLK0', 'SCLK', 'WCK')
NO_TIMING = ('EHXPLLL', 'DCCA', 'ECLKSYNCB', 'CLKDIVF', 'DCSC', 'TRELLIS_ECLKBUF')


def top_module(path):
    design = json.load(open(path))
    tops = [module for module in design['modules'].values()
            if module.get('attributes', {}).get('top') not in (None, 0, '0', '00000000000000000000000000000000')]
    if len(tops) != 1:
        raise ValueError('%s has %d top modules' % (path, len(tops)))
    return tops[0]


def bit_labels(module):
    # every name that synthesis gave to each net bit
    names = defaultdict(list)
    for name, entry in module['netnames'].items():
        bits = entry['bits']
        offset = int(entry.get('offset', 0))
        upto = int(entry.get('upto', 0))
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            number = offset + (len(bits) - 1 - index if upto else index)
            names[bit].append(name if len(bits) == 1 else '%s[%d]' % (name, number))
    return names


def netlist_graph(path, autoname):
    # the synthesized netlist in the form of the routed graph, with the arcs of
    # each cell type standing in for the SDF
    top = top_module(path)
    names = bit_labels(top)
    aliases = {}
    net_name = {}
    for bit, labels in names.items():
        labels.sort(key=lambda name: (bool(autoname.search(name)), len(name), name))
        net_name[bit] = labels[0]
        aliases[labels[0]] = labels

    def net(bit):
        if isinstance(bit, str):
            return None
        return net_name.setdefault(bit, '$bit%d' % bit)

    cells = {}
    nets = defaultdict(lambda: {'driver': None, 'users': []})
    timing = {}
    for name, port in top['ports'].items():
        if port['direction'] != 'input':
            continue
        cell = '$input$' + name
        ports = {}
        for index, bit in enumerate(port['bits']):
            pin = 'O%d' % index
            ports[pin] = ['out', net(bit)]
            if net(bit):
                nets[net(bit)]['driver'] = [cell, pin]
        cells[cell] = {'type': 'TOP_INPUT', 'params': {}, 'attrs': {}, 'ports': ports}

    for name, cell in top['cells'].items():
        ports = {}
        for port, bits in cell['connections'].items():
            direction = {'input': 'in', 'output': 'out'}.get(cell['port_directions'].get(port), 'inout')
            for index, bit in enumerate(bits):
                pin = port if len(bits) == 1 else '%s%d' % (port, index)
                ports[pin] = [direction, net(bit)]
                if net(bit) is None:
                    continue
                if direction == 'out':
                    nets[net(bit)]['driver'] = [name, pin]
                else:
                    nets[net(bit)]['users'].append([name, pin, 0])
        params = {key: str(value).strip() for key, value in cell['parameters'].items()
                  if not key.startswith('INITVAL')}
        cells[name] = {'type': cell['type'], 'params': params,
                       'attrs': {'src': cell.get('attributes', {}).get('src', '')}, 'ports': ports}
        timing[name] = cell_timing(cell['type'], ports)
    return {'cells': cells, 'nets': dict(nets), 'clocks': {}}, timing, aliases


def cell_timing(kind, ports):
    connected = {port for port, (_, net) in ports.items() if net}
    inputs = [port for port, (direction, _) in ports.items() if direction == 'in' and port in connected]
    outputs = [port for port, (direction, _) in ports.items() if direction == 'out' and port in connected]
    paths, checks = [], []
    if kind in COMBINATIONAL:
        sources, targets = COMBINATIONAL[kind]
        paths = [(source, None, target, 0.0) for source in inputs if source in sources
                 for target in outputs if target in targets]
    elif kind == 'TRELLIS_DPR16X4':
        paths = [('WCK', 'posedge', output, 0.0) for output in outputs]
        paths += [(source, None, output, 0.0) for source in inputs if source.startswith('RAD') for output in outputs]
        checks = [('SETUPHOLD', port, 'WCK', 'posedge', 0.0) for port in inputs
                  if port.startswith(('DI', 'WAD', 'WRE'))]
    elif kind == 'DP16KD':
        for side in 'AB':
            clock = 'CLK' + side
            if clock not in connected:
                continue
            paths += [(clock, 'posedge', output, 0.0) for output in outputs if output.startswith('DO' + side)]
            checks += [('SETUPHOLD', port, clock, 'posedge', 0.0) for port in inputs
                       if port != clock and re.match(r'^(AD|DI|CS|CE|OCE|WE)%s\d*$' % side, port)]
    elif kind not in NO_TIMING:
        clocks = [port for port in NETLIST_CLOCKS if port in connected]
        if clocks:
            paths = [(clocks[0], 'posedge', output, 0.0) for output in outputs]
            checks = [('SETUPHOLD', port, clocks[0], 'posedge', 0.0) for port in inputs
                      if not port.startswith(('CLK', 'SCLK', 'ECLK', 'WCK', 'RST', 'LSR'))]
    return {'paths': paths, 'checks': checks}


class ResetCheck:
    def __init__(self, design):
        self.design = design
        self.cells = design.cells
        self.rules = design.rules
        self.memo = {}
        self.chain = {}
        self.state = {}
        self.cause_memo = {}

    def constant(self, net):
        driver = self.design.nets.get(net, {}).get('driver')
        return driver is None or driver[0].startswith('$PACKER_')

    def flop_clock(self, cell):
        net = self.design.net_of(cell, 'CLK')
        return self.design.clock(net) if net else None

    def async_reset(self, cell):
        if self.cells[cell]['type'] != 'TRELLIS_FF' or self.cells[cell]['params'].get('SRMODE') != 'ASYNC':
            return None
        net = self.design.net_of(cell, 'LSR')
        return None if not net or self.constant(net) else net

    def sync_clear(self, cell):
        net = self.design.net_of(cell, 'LSR')
        return bool(net) and not self.constant(net) and self.cells[cell]['params'].get('SRMODE') != 'ASYNC'

    def is_reset_sync(self, cell):
        # a stage that loads a constant, or the stage before it when that stage
        # is one too and is set by the same net
        if cell in self.chain:
            return self.chain[cell]
        self.chain[cell] = False
        names = self.design.register_aliases(cell) + [self.cells[cell]['attrs'].get('src', '')]
        result = any(pattern.search(name) for pattern in self.rules['reset_synchronizer'] for name in names)
        reset = self.async_reset(cell)
        if not result and reset:
            for pin in ('DI', 'M'):
                net = self.design.net_of(cell, pin)
                if not net:
                    continue
                if self.constant(net):
                    result = True
                else:
                    driver = self.design.nets[net]['driver']
                    result = self.cells[driver[0]]['type'] == 'TRELLIS_FF' and driver[1] == 'Q' and \
                        self.async_reset(driver[0]) == reset and self.is_reset_sync(driver[0])
                break
        self.chain[cell] = result
        return result

    def roots(self, net, clock, through_set=False, active=None):
        # what can make the net rise at an instant not tied to the clock: a
        # register of another clock, a primary input, a cell without timing (PLL
        # lock), or a register of the clock whose change arrives through the
        # asynchronous set or reset of another register
        key = (net, clock, through_set)
        if key in self.memo:
            return self.memo[key]
        active = set() if active is None else active
        if key in active:
            return frozenset()
        active.add(key)
        found = set()
        driver = self.design.nets.get(net, {}).get('driver')
        if driver and not driver[0].startswith('$PACKER_'):
            cell, port = driver
            kind = self.cells[cell]['type']
            node = (cell, port)
            if kind in INPUT_CELLS:
                found.add(('input', cell, port))
            elif node in self.design.launch:
                if self.design.launch[node][0] != clock:
                    found.add(('register', cell, port))
                else:
                    if through_set and not self.is_reset_sync(cell):
                        found.add(('register', cell, port))
                    reset = self.async_reset(cell)
                    if reset:
                        found |= self.roots(reset, clock, True, active)
            else:
                sources = [source for source, _, kind in self.design.predecessors.get(node, ()) if kind == 'cell']
                if not sources:
                    found.add(('cell', cell, port))
                for source in sources:
                    source_net = self.design.net_of(*source)
                    if source_net:
                        found |= self.roots(source_net, clock, through_set, active)
        active.discard(key)
        result = frozenset(found)
        self.memo[key] = result
        return result

    def causes(self, net):
        # everything that asserts the net: its logic cone, followed back through
        # the asynchronous set or reset of registers of any clock
        if net in self.cause_memo:
            return self.cause_memo[net]
        found = set()
        seen = set()
        work = [net]
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.design.nets.get(current, {}).get('driver')
            if not driver or driver[0].startswith('$PACKER_'):
                continue
            cell, port = driver
            found.add((cell, port))
            if (cell, port) in self.design.launch:
                reset = self.async_reset(cell)
                if reset:
                    work.append(reset)
                continue
            for source, _, kind in self.design.predecessors.get((cell, port), ()):
                if kind == 'cell' and self.design.net_of(*source):
                    work.append(self.design.net_of(*source))
        self.cause_memo[net] = frozenset(found)
        return self.cause_memo[net]

    def holds_state(self, cell):
        # a register with no enable, no synchronous clear and no path from its own
        # output to its input is reloaded on every edge, so a bad sample lasts one
        # cycle and its own samplers are checked in its place
        if cell in self.state:
            return self.state[cell]
        params = self.cells[cell]['params']
        enabled = bool(self.design.net_of(cell, 'CE')) and params.get('CEMUX') not in ('1', '0')
        result = enabled or self.sync_clear(cell)
        if not result:
            seen = set()
            work = [(cell, pin) for pin in ('DI', 'M') if self.design.net_of(cell, pin)]
            while work and not result:
                node = work.pop()
                if node in seen:
                    continue
                seen.add(node)
                for source, _, _ in self.design.predecessors.get(node, ()):
                    if source == (cell, 'Q'):
                        result = True
                    elif source not in self.design.launch:
                        work.append(source)
        self.state[cell] = result
        return result

    def synchronizer(self, cell, clock):
        names = self.design.register_aliases(cell)
        if any(pattern.search(name.rsplit('.', 1)[-1].split('@')[0])
               for pattern in self.rules['synchronizer'] for name in names):
            return True
        reached, others = self.design.followers(cell)
        enabled = bool(self.design.net_of(cell, 'CE')) and self.cells[cell]['params'].get('CEMUX') not in ('1', '0')
        return len(reached) == 1 and next(iter(reached))[1] == clock and not others and not enabled

    def run(self):
        flops = defaultdict(list)
        for cell, data in self.cells.items():
            if data['type'] != 'TRELLIS_FF':
                continue
            clock = self.flop_clock(cell)
            reset = self.async_reset(cell)
            if clock and reset:
                flops[(clock, reset)].append(cell)
        # the reset that clears the most registers of a clock stands for the
        # registers and memories of that clock that have none
        self.main = {}
        for (clock, reset), sources in sorted(flops.items(), key=lambda item: (-len(item[1]), item[0])):
            self.main.setdefault(clock, reset)

        self.resets = []
        findings = []
        for (clock, reset), sources in sorted(flops.items()):
            roots = self.roots(reset, clock)
            self.resets.append({'clock': clock, 'reset': reset, 'roots': roots, 'flops': len(sources)})
            if not roots:
                continue
            for (cell, pin), (through, sampler_reset, missing) in sorted(self.reach(sources, clock, roots).items()):
                findings.append({'clock': clock, 'reset': reset, 'roots': roots, 'missing': missing,
                                 'sampler': cell, 'pin': pin, 'through': through, 'sampler_reset': sampler_reset,
                                 'own_reset': bool(self.async_reset(cell)),
                                 'sources': self.sources_of(cell, pin, set(sources))})
        return findings

    def uncovered(self, cell, clock, roots):
        reset = self.async_reset(cell) or self.main.get(clock)
        covered = self.causes(reset) if reset else frozenset()
        return reset, frozenset(root for root in roots if root[1:] not in covered)

    def reach(self, sources, clock, roots):
        # every clocked input of the clock that the cleared registers reach
        # through logic and through registers that hold no state, with the
        # roots that do not clear it
        design = self.design
        reached = {}
        expanded = set()
        seen = set()
        work = [((cell, 'Q'), None) for cell in sources]
        while work:
            node, through = work.pop()
            for target, _, kind in design.successors.get(node, ()):
                if kind != 'net' or target in seen:
                    continue
                seen.add(target)
                cell, pin = target
                if self.cells[cell]['type'] == 'TRELLIS_FF':
                    if self.flop_clock(cell) != clock or pin not in SYNC_PINS + ('LSR',):
                        continue
                    if pin == 'LSR' and not self.sync_clear(cell):
                        continue
                    reset, missing = self.uncovered(cell, clock, roots)
                    if not missing or self.synchronizer(cell, clock):
                        continue
                    if self.holds_state(cell):
                        reached.setdefault(target, (through, reset, missing))
                    elif cell not in expanded:
                        expanded.add(cell)
                        work.append(((cell, 'Q'), through or cell))
                    continue
                capture = design.capture.get(target)
                if capture and not capture['asynchronous'] and capture['clock'] == clock and \
                        not self.pins_only(cell):
                    reset, missing = self.uncovered(cell, clock, roots)
                    if missing:
                        reached.setdefault(target, (through, reset, missing))
                for output, _, next_kind in design.successors.get(target, ()):
                    if next_kind == 'cell' and output not in seen:
                        seen.add(output)
                        work.append((output, through))
        return reached

    def pins_only(self, cell):
        # an I/O register that drives nothing but its pad shows a bad sample for one cycle at the pin
        for direction, net in self.cells[cell]['ports'].values():
            if direction == 'out' and net and any(self.cells[user]['type'] not in INPUT_CELLS
                                                  for user, _, _ in self.design.nets[net]['users']):
                return False
        return True

    def sources_of(self, cell, pin, sources):
        # the cleared registers behind one sampler pin, back through logic and
        # through registers that hold no state
        found = set()
        seen = set()
        work = [(cell, pin)]
        while work:
            node = work.pop()
            if node in seen:
                continue
            seen.add(node)
            for source, _, _ in self.design.predecessors.get(node, ()):
                if source in self.design.launch:
                    if source[0] in sources:
                        found.add(source[0])
                    elif self.cells[source[0]]['type'] == 'TRELLIS_FF' and not self.holds_state(source[0]):
                        work += [(source[0], input_pin) for input_pin in ('DI', 'M')]
                else:
                    work.append(source)
        return sorted(found)


def base_name(name):
    match = re.match(r'^(.*)\[(\d+)\]$', name)
    return match.group(1) if match else name


def sampler_group(design, finding):
    # bits of one register, or the pins of one memory
    if design.cells[finding['sampler']]['type'] == 'TRELLIS_FF':
        return base_name(finding['sampler_name'])
    return re.sub(r'\.mem\..*$', '', finding['sampler'])


def group_findings(design, findings):
    groups = defaultdict(list)
    for finding in findings:
        groups[(finding['status'], finding['clock_label'], finding['reset_name'],
                sampler_group(design, finding))].append(finding)
    return dict(sorted(groups.items()))


def root_name(design, root):
    kind, cell, port = root
    if kind == 'input':
        net = design.net_of(cell, port)
        return 'pin %s' % (design.real_name(net) if net and design.real_name(net) else
                           re.sub(r'\$tr_io$|^\$input\$', '', cell))
    if kind == 'register':
        clock = design.launch[(cell, port)][0]
        return '%s (%s)' % (register_label(design, cell), design.clock_info[clock]['label'])
    return '%s %s %s' % (design.cells[cell]['type'], cell, port)


def register_label(design, cell):
    # a register that lost its name is placed by its first RTL source, not the cell library
    name = design.register_name(cell)
    if name.startswith('@/'):
        for part in design.cells[cell]['attrs'].get('src', '').split('|'):
            match = re.match(r'^([^/][^:]*):(\d+)', part)
            if match:
                return '@%s:%s' % match.groups()
        return design.net_of(cell, 'Q') or cell
    return name


def sampler_name(design, cell, pin):
    if design.cells[cell]['type'] == 'TRELLIS_FF':
        return register_label(design, cell)
    return '%s %s %s' % (design.cells[cell]['type'], cell, pin)


def describe(design, findings):
    for finding in findings:
        finding['clock_label'] = design.clock_info[finding['clock']]['label']
        finding['reset_name'] = design.real_name(finding['reset']) or finding['reset']
        finding['missing_names'] = sorted(root_name(design, root) for root in finding['missing'])
        finding['root_names'] = sorted(root_name(design, root) for root in finding['roots'])
        finding['source_names'] = [register_label(design, cell) for cell in finding['sources']]
        finding['sampler_name'] = sampler_name(design, finding['sampler'], finding['pin'])
        reset = finding['sampler_reset']
        finding['sampler_reset_name'] = ((design.real_name(reset) or reset) if reset else 'none') + \
            ('' if finding['own_reset'] else ' (main reset of the clock, the register has none)')
        finding['through_name'] = register_label(design, finding['through']) if finding['through'] else ''


def apply_waivers(design, findings, rules):
    # a waiver names the reset, or every cleared register of a finding, and the sampler
    problems = []
    for finding in findings:
        finding['status'] = 'finding'
        finding['rule'] = ''
    for first, second, text, reason in rules['reset_safe']:
        used = False
        for finding in findings:
            reset_names = design.aliases.get(finding['reset'], []) + [finding['reset'], finding['reset_name']]
            source_names = [design.register_aliases(cell) for cell in finding['sources']]
            sampler_names = ([finding['sampler_name']] + design.register_aliases(finding['sampler'])
                             if design.cells[finding['sampler']]['type'] == 'TRELLIS_FF'
                             else [finding['sampler_name'], finding['sampler']])
            if not any(second.search(name) for name in sampler_names):
                continue
            if any(first.search(name) for name in reset_names) or (
                    source_names and all(any(first.search(name) for name in names) for names in source_names)):
                used = True
                if finding['status'] == 'finding':
                    finding['status'] = 'waived'
                    finding['rule'] = '%s (%s)' % (text, reason)
        if not used:
            problems.append('the rule "%s" names no reset finding' % text)
    return problems


RESET_COLUMNS = ['status', 'clock', 'reset', 'roots', 'missing_roots', 'cleared_registers', 'sampler', 'sampler_pin',
                 'sampler_reset', 'through', 'sampler_cell', 'rule']


def write_reset_tables(design, check, findings, out):
    os.makedirs(out, exist_ok=True)
    rows = sorted(findings, key=lambda finding: (finding['clock_label'], finding['reset_name'],
                                                 finding['sampler_name'], finding['pin']))
    with open(os.path.join(out, 'resets.csv'), 'w', newline='') as stream:
        writer = csv.DictWriter(stream, fieldnames=RESET_COLUMNS)
        writer.writeheader()
        for finding in rows:
            writer.writerow({'status': finding['status'], 'clock': finding['clock_label'],
                             'reset': finding['reset_name'], 'roots': '; '.join(finding['root_names']),
                             'missing_roots': '; '.join(finding['missing_names']),
                             'cleared_registers': '; '.join(finding['source_names']),
                             'sampler': finding['sampler_name'], 'sampler_pin': finding['pin'],
                             'sampler_reset': finding['sampler_reset_name'], 'through': finding['through_name'],
                             'sampler_cell': finding['sampler'], 'rule': finding['rule']})

    label = lambda clock: design.clock_info[clock]['label']
    lines = ['## Reset clears', '',
             'A register whose asynchronous reset can rise between edges of its clock must be read, within that '
             'clock, only by registers that the same causes clear.', '',
             '| Clock | Reset | Registers | Roots | Main reset of the clock |', '|---|---|---|---|---|']
    for entry in sorted(check.resets, key=lambda entry: (label(entry['clock']), -entry['flops'])):
        lines.append('| %s | `%s` | %d | %s | %s |' % (
            label(entry['clock']), design.real_name(entry['reset']) or entry['reset'], entry['flops'],
            ', '.join(sorted(root_name(design, root) for root in entry['roots'])) or 'none, asserted on clock edges',
            'yes' if check.main.get(entry['clock']) == entry['reset'] else ''))
    lines.append('')

    groups = group_findings(design, rows)
    if groups:
        lines += ['| Status | Clock | Reset | Roots not cleared with the sampler | Cleared registers | Samplers | '
                  'Sampler reset | Bits |', '|---|---|---|---|---|---|---|---|']
        for (status, clock, reset, sampler), members in sorted(groups.items()):
            sources = sorted({name for finding in members for name in finding['source_names']})
            missing = sorted({name for finding in members for name in finding['missing_names']})
            resets = sorted({finding['sampler_reset_name'] for finding in members})
            through = sorted({finding['through_name'] for finding in members if finding['through_name']})
            lines.append('| %s | %s | `%s` | %s | %s | `%s`%s | %s | %d |' % (
                status, clock, reset, ', '.join(missing),
                ', '.join('`%s`' % name for name in sources[:4]) + (' and %d more' % (len(sources) - 4)
                                                                   if len(sources) > 4 else ''),
                sampler, ' through `%s`' % ', '.join(through) if through else '', ', '.join(resets), len(members)))
        lines.append('')
    return lines
