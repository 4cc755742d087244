#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

REGISTERS = ('INPUTA', 'INPUTB', 'INPUTC', 'PIPELINE', 'OUTPUT')
SELECTS = ('CLK', 'CE', 'RST')
# values that nextpnr-ecp5 takes for a parameter the netlist leaves out
DEFAULTS = {'CLK': 'NONE', 'CE': 'CE0', 'RST': 'RST0', 'RESETMODE': 'SYNC', 'GSR': 'ENABLED'}
CONSTANT_NETS = {'$PACKER_VCC_NET': '1', '$PACKER_VCC': '1', '$PACKER_GND_NET': '0', '$PACKER_GND': '0'}
TRELLIS_DB = os.environ.get('TRELLIS_DB', '/usr/local/share/trellis/database')


class MultiplierError(Exception):
    pass


def load_module(path, routed):
    if not os.path.exists(path):
        raise MultiplierError('%s does not exist' % path)
    modules = json.load(open(path)).get('modules', {})
    if routed:
        tops = list(modules.values()) if len(modules) == 1 else []
    else:
        tops = [module for module in modules.values()
                if module.get('attributes', {}).get('top') not in (None, 0, '0', '00000000000000000000000000000000')]
    if len(tops) != 1:
        raise MultiplierError('%s has %d top modules' % (path, len(tops)))
    names = defaultdict(set)
    for name, entry in tops[0].get('netnames', {}).items():
        bits = entry['bits']
        offset = int(entry.get('offset', 0))
        upto = int(entry.get('upto', 0))
        for index, bit in enumerate(bits):
            if not isinstance(bit, str):
                number = offset + (len(bits) - 1 - index if upto else index)
                names[bit].add(name if len(bits) == 1 else '%s[%d]' % (name, number))
    cells = {name: cell for name, cell in tops[0].get('cells', {}).items() if cell['type'] == 'MULT18X18D'}
    return cells, names


def parameter(cell, key):
    value = cell.get('parameters', {}).get(key)
    if value is None:
        return DEFAULTS[key.rsplit('_', 1)[-1]] if key.startswith('REG_') else DEFAULTS[key]
    return str(value).strip()


def signal(cell, names, pin):
    bits = cell.get('connections', {}).get(pin) or []
    if not bits:
        return ('unconnected',)
    bit = bits[0]
    if isinstance(bit, str):
        return ('constant', bit)
    labels = names.get(bit, set())
    for label in labels:
        if label in CONSTANT_NETS:
            return ('constant', CONSTANT_NETS[label])
    # nextpnr names a promoted clock after its global buffer and a pin net after its I/O cell
    return ('net', frozenset(re.sub(r'^\$glbnet\$|\$TRELLIS_IO_IN$', '', label) for label in labels))


def same_signal(first, second):
    if first[0] != second[0]:
        return False
    if first[0] == 'net':
        return bool(first[1] & second[1])
    return first == second


def show(value):
    if value[0] == 'net':
        return 'net %s' % (sorted(value[1], key=len)[0] if value[1] else '(no name)')
    return ' '.join(value)


def compare_netlist(netlist, netlist_names, routed, routed_names, counts, findings):
    missing = sorted(set(netlist) - set(routed))
    extra = sorted(set(routed) - set(netlist))
    for name in missing:
        findings.append('%s is in the netlist but not in the routed design' % name)
    for name in extra:
        findings.append('%s is in the routed design but not in the netlist' % name)

    for name in sorted(set(netlist) & set(routed)):
        ours, theirs = netlist[name], routed[name]
        counts['cells'] += 1
        for key in ('RESETMODE', 'GSR'):
            counts['settings'] += 1
            if parameter(ours, key) != parameter(theirs, key):
                findings.append('%s %s is %s in the netlist and %s in the routed design'
                                % (name, key, parameter(ours, key), parameter(theirs, key)))
        for register in REGISTERS:
            clock_key = 'REG_%s_CLK' % register
            counts['settings'] += 1
            if parameter(ours, clock_key) != parameter(theirs, clock_key):
                findings.append('%s %s is %s in the netlist and %s in the routed design'
                                % (name, clock_key, parameter(ours, clock_key), parameter(theirs, clock_key)))
                continue
            if parameter(ours, clock_key) == 'NONE':
                continue
            counts['registers'] += 1
            counts['mode ' + register] += 1

            # nextpnr may move a register to another CE or RST line of the same value, so
            # the signal on the selected line is compared rather than the line
            for select in SELECTS:
                key = 'REG_%s_%s' % (register, select)
                line_ours, line_theirs = parameter(ours, key), parameter(theirs, key)
                value_ours = signal(ours, netlist_names, line_ours)
                value_theirs = signal(theirs, routed_names, line_theirs)
                counts['signals'] += 1
                if line_ours != line_theirs:
                    counts['moved lines'] += 1
                if not same_signal(value_ours, value_theirs):
                    findings.append('%s %s selects %s (%s) in the netlist and %s (%s) in the routed design'
                                    % (name, key, line_ours, show(value_ours), line_theirs, show(value_theirs)))


def read_config(path):
    groups = []
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith('.tile_group'):
                current = {'tiles': line.split()[1:], 'enums': {}}
                groups.append(current)
            elif line.startswith('.'):
                current = None
            elif current is not None and line.startswith('enum: '):
                fields = line.split()
                if len(fields) != 3:
                    raise MultiplierError('%s: cannot read %r' % (path, line.strip()))
                current['enums'][fields[1]] = fields[2]
    return groups


def database_enums(tile_type, cache={}):
    if tile_type not in cache:
        path = os.path.join(TRELLIS_DB, 'ECP5', 'tiledata', tile_type, 'bits.db')
        if not os.path.exists(path):
            raise MultiplierError('no bit database for tile type %s at %s' % (tile_type, path))
        cache[tile_type] = {line.split()[1] for line in open(path) if line.startswith('.config_enum ')}
    return cache[tile_type]


def place(cell, name):
    match = re.match(r'^X(\d+)/Y(\d+)/MULT18_(\d+)$', cell.get('attributes', {}).get('NEXTPNR_BEL', ''))
    if not match:
        raise MultiplierError('%s is not placed on a MULT18 site' % name)
    return int(match.group(1)), int(match.group(2)), int(match.group(3))


def expected_enums(cell):
    enums = {'MODE': 'MULT18X18D', 'RESETMODE': parameter(cell, 'RESETMODE'), 'GSR': parameter(cell, 'GSR')}
    for register in REGISTERS:
        clock = parameter(cell, 'REG_%s_CLK' % register)
        enums['REG_%s_CLK' % register] = clock
        if clock == 'NONE':
            continue
        for select in SELECTS:
            line = parameter(cell, 'REG_%s_%s' % (register, select))
            enums['REG_%s_%s' % (register, select)] = line
            enums['%sMUX' % line] = line
    return enums


def compare_config(routed, groups, counts, findings):
    requests = []
    for name in sorted(routed):
        cell = routed[name]
        x, y, z = place(cell, name)
        prefix = 'MULT18_%d.' % z
        site = 'R%dC%d:' % (y, x)
        found = [group for group in groups if any(site in tile for tile in group['tiles'])
                 and any(key.startswith(prefix) for key in group['enums'])]
        if len(found) != 1:
            findings.append('%s at %s: %d tile groups of the configuration hold MULT18_%d'
                            % (name, cell['attributes']['NEXTPNR_BEL'], len(found), z))
            continue
        group = found[0]
        counts['placed'] += 1
        types = {tile.split(':', 1)[1] for tile in group['tiles']}
        for key, value in sorted(expected_enums(cell).items()):
            enum = prefix + key
            if enum not in group['enums']:
                if any(enum in database_enums(tile_type) for tile_type in types):
                    findings.append('%s: the configuration leaves out %s' % (name, enum))
                else:
                    counts['not in the bit database'] += 1
                    counts['absent ' + key] += 1
                continue
            counts['enums'] += 1
            if group['enums'][enum] != value:
                findings.append('%s: the configuration sets %s %s, the routed design %s'
                                % (name, enum, group['enums'][enum], value))
            requests.append({'cell': name, 'tiles': group['tiles'], 'enum': enum, 'value': group['enums'][enum]})
    return requests


def trellis_python():
    library = os.environ.get('TRELLIS_LIB')
    if not library:
        ecppack = shutil.which('ecppack')
        library = os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(ecppack))), 'lib', 'trellis') \
            if ecppack else '/usr/local/lib/trellis'
    candidates = [os.environ['TRELLIS_PYTHON']] if os.environ.get('TRELLIS_PYTHON') else \
        [sys.executable] + sorted(glob.glob('/usr/bin/python3.[0-9]*') + glob.glob('/usr/local/bin/python3.[0-9]*'),
                                  reverse=True)
    # pytrellis is built for one Python version, which need not be the default one
    for candidate in candidates:
        if not re.search(r'python3(\.\d+)?$', candidate):
            continue
        result = subprocess.run([candidate, '-c', 'import pytrellis'], capture_output=True,
                                env=dict(os.environ, PYTHONPATH=library))
        if result.returncode == 0:
            return candidate, library
    raise MultiplierError('no Python on this machine imports pytrellis from %s, so the bits cannot be read' % library)


def decode_bits(bitstream, requests_path, results_path):
    import pytrellis
    pytrellis.load_database(TRELLIS_DB)
    chip = pytrellis.Bitstream.read_bit(bitstream).deserialise_chip()
    requests = json.load(open(requests_path))
    results = []
    for request in requests:
        tiles = []
        for name in request['tiles']:
            tile = chip.tiles[name]
            database = pytrellis.get_tile_bitdata(pytrellis.TileLocator(chip.info.family, chip.info.name,
                                                                        tile.info.type))
            if request['enum'] in list(database.get_settings_enums()):
                tiles.append((name, tile, database.get_data_for_enum(request['enum'])))
        if not tiles:
            results.append(dict(request, status='absent'))
            continue
        options = sorted({option for _, _, data in tiles for option in data.options})
        matches = {}
        footprint = {}
        for option in options:
            matches[option] = all(option in data.options and data.options[option].match(tile.cram)
                                  for _, tile, data in tiles)
            footprint[option] = frozenset((name, bit.frame, bit.bit, bit.inv) for name, _, data in tiles
                                          if option in data.options for bit in data.options[option].bits)
        value = request['value']
        larger = [option for option in options if option != value and matches[option]
                  and footprint.get(value, frozenset()) < footprint[option]]
        aliases = [option for option in options if option != value and matches[option]
                   and footprint[option] == footprint.get(value)]
        if value not in matches or not matches[value]:
            status = 'mismatch'
        elif larger:
            status = 'mismatch'
        else:
            status = 'match'
        results.append(dict(request, status=status, tiles_with_enum=len(tiles),
                            read_as=sorted(option for option in options if matches[option]),
                            aliases=aliases))
    json.dump(results, open(results_path, 'w'))


def compare_bits(bitstream, requests, work, counts, findings):
    python, library = trellis_python()
    os.makedirs(work, exist_ok=True)
    requests_path = os.path.join(work, 'bit_requests.json')
    results_path = os.path.join(work, 'bit_results.json')
    if os.path.exists(results_path):
        os.remove(results_path)
    json.dump(requests, open(requests_path, 'w'))
    result = subprocess.run([python, os.path.abspath(__file__), 'bits', '--bitstream', bitstream,
                             '--requests', requests_path, '--results', results_path],
                            capture_output=True, text=True, env=dict(os.environ, PYTHONPATH=library))
    if result.returncode != 0 or not os.path.exists(results_path):
        raise MultiplierError('reading the bits failed: %s' % result.stderr.strip()[-400:])
    results = json.load(open(results_path))
    if len(results) != len(requests):
        raise MultiplierError('the bits were read for %d of %d settings' % (len(results), len(requests)))
    for entry in results:
        if entry['status'] == 'absent':
            findings.append('%s: %s is in no tile of its group in the bit database' % (entry['cell'], entry['enum']))
            continue
        counts['bit settings'] += 1
        if entry['aliases']:
            counts['bit settings that equal another value'] += 1
        if entry['status'] != 'match':
            findings.append('%s: the bits of %s read as %s, the configuration sets %s'
                            % (entry['cell'], entry['enum'], '/'.join(entry['read_as']) or 'no value', entry['value']))


def compare_packing(config, bitstream, work, findings):
    ecppack = shutil.which('ecppack')
    if not ecppack:
        raise MultiplierError('ecppack is not on PATH')
    repacked = os.path.join(work, 'repacked.bit')
    result = subprocess.run([ecppack, '--compress', config, repacked], capture_output=True, text=True)
    if result.returncode != 0:
        raise MultiplierError('ecppack failed on %s: %s' % (config, result.stderr.strip()[-300:]))
    if open(repacked, 'rb').read() != open(bitstream, 'rb').read():
        findings.append('%s is not the packing of %s (ecppack --compress)' % (bitstream, config))
        return False
    return True


def check(args):
    counts = Counter()
    findings = []
    netlist, netlist_names = load_module(args.netlist, routed=False)
    routed, routed_names = load_module(args.routed, routed=True)
    if not netlist:
        raise MultiplierError('%s holds no MULT18X18D' % args.netlist)
    compare_netlist(netlist, netlist_names, routed, routed_names, counts, findings)

    lines = []
    if args.config:
        if not os.path.exists(args.config):
            raise MultiplierError('%s does not exist' % args.config)
        requests = compare_config(routed, read_config(args.config), counts, findings)
        if args.bitstream:
            if not os.path.exists(args.bitstream):
                raise MultiplierError('%s does not exist' % args.bitstream)
            work = args.work or tempfile.mkdtemp(prefix='multipliers-')
            compare_bits(args.bitstream, requests, work, counts, findings)
            packed = compare_packing(args.config, args.bitstream, work, findings)
            lines.append('bitstream: %d settings read from the bits, %d of them with another value of the same '
                         'bits; %s' % (counts['bit settings'], counts['bit settings that equal another value'],
                                       'the bitstream is the packing of the configuration' if packed else
                                       'the bitstream is NOT the packing of the configuration'))
        lines.insert(0, 'configuration: %d multipliers placed, %d settings compared, %d absent from the bit '
                        'database (%s)' % (counts['placed'], counts['enums'], counts['not in the bit database'],
                                           ', '.join('%s %d' % (key[7:], value) for key, value in
                                                     sorted(counts.items()) if key.startswith('absent ')) or 'none'))
    modes = ', '.join('%s %d' % (key[5:], value) for key, value in sorted(counts.items()) if key.startswith('mode '))
    lines.insert(0, 'netlist and routed design: %d multipliers (%d in the netlist, %d routed), %d settings, '
                    '%d registers in use (%s), %d selected lines compared by signal, %d of them moved by nextpnr'
                    % (counts['cells'], len(netlist), len(routed), counts['settings'], counts['registers'],
                       modes or 'none', counts['signals'], counts['moved lines']))
    if not args.config:
        lines.append('configuration and bitstream: not checked, no configuration given')
    elif not args.bitstream:
        lines.append('bitstream: not checked, no bitstream given')
    for line in lines:
        print('multipliers: ' + line)
    for finding in findings:
        print('multipliers: FAIL ' + finding)
    print('multipliers: %s' % ('%d findings' % len(findings) if findings else 'every multiplier as the netlist asks'))
    return 1 if findings else 0


def run(command, log, environment=None):
    with open(log, 'w') as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=1200,
                                env=dict(os.environ, **(environment or {})))
    return result.returncode, open(log).read()


def selftest(args):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    case = os.path.abspath(args.case)
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    results = []

    def expect(name, passed, detail=''):
        results.append(passed)
        print('%s %s%s' % ('PASS' if passed else 'FAIL', name, '' if passed else ': ' + detail[-600:]))

    # build the case
    netlist = os.path.join(work, 'mult_case.json')
    code, text = run(['yosys', '-q', '-p', 'read_slang -DSYNTHESIS %s %s %s --top mult_case; '
                      'synth_ecp5 -nowidelut -top mult_case; write_json %s'
                      % (os.path.join(root, 'rtl', 'wrap', 'ecp5_cells.sv'),
                         os.path.join(root, 'rtl', 'wrap', 'rpd_mult18.sv'),
                         os.path.join(case, 'mult_case.sv'), netlist)],
                     os.path.join(work, 'yosys.log'), {'TMPDIR': os.environ.get('TMPDIR', '/tmp')})
    expect('the case synthesizes', code == 0, text)
    routed = os.path.join(work, 'routed.json')
    config = os.path.join(work, 'mult_case.config')
    bitstream = os.path.join(work, 'mult_case.bit')
    if code == 0:
        code, text = run(['nextpnr-ecp5', '--85k', '--package', 'CABGA554', '--speed', '8',
                          '--lpf', os.path.join(case, 'mult_case.lpf'), '--json', netlist, '--seed', '1',
                          '--threads', '1', '--write', routed, '--textcfg', config, '-q'],
                         os.path.join(work, 'nextpnr.log'))
        expect('the case places and routes', code == 0, text)
    if code == 0:
        code, text = run(['ecppack', '--compress', config, bitstream], os.path.join(work, 'ecppack.log'))
        expect('the case packs', code == 0, text)
    if code != 0:
        print('0 passed, %d failed' % results.count(False))
        return 1

    def checked(name, netlist=netlist, routed=routed, config=config, bitstream=bitstream, environment=None):
        command = [sys.executable, os.path.abspath(__file__), 'check', '--netlist', netlist, '--routed', routed,
                   '--config', config, '--bitstream', bitstream, '--work', os.path.join(work, name)]
        return run(command, os.path.join(work, name + '.log'), environment)

    code, text = checked('case')
    expect('the case passes', code == 0 and 'every multiplier as the netlist asks' in text, text)
    expect('the case has three multipliers, six registers in use and settings read from the bits',
           'netlist and routed design: 3 multipliers' in text and '6 registers in use' in text and
           'the bitstream is the packing of the configuration' in text and
           re.search(r'bitstream: [1-9]\d* settings read from the bits', text) is not None, text)

    design = json.load(open(netlist))
    top = [name for name, module in design['modules'].items() if module.get('attributes', {}).get('top')][0]
    cells = design['modules'][top]['cells']
    mixed = [name for name in cells if name.endswith('u_mixed.u_mult')]
    full = [name for name in cells if name.endswith('u_full.u_mult')]
    expect('the case holds u_mixed and u_full', len(mixed) == 1 and len(full) == 1, str(sorted(cells))[:600])
    if len(mixed) != 1 or len(full) != 1:
        print('%d passed, %d failed' % (results.count(True), results.count(False)))
        return 1
    mixed, full = mixed[0], full[0]

    # one register mode changed in a copy of the netlist
    changed = json.loads(json.dumps(design))
    changed['modules'][top]['cells'][mixed]['parameters']['REG_INPUTB_CLK'] = 'CLK0'
    path = os.path.join(work, 'netlist_mode.json')
    json.dump(changed, open(path, 'w'))
    code, text = checked('netlist_mode', netlist=path)
    expect('a netlist with the B register of u_mixed set fails',
           code == 1 and 'REG_INPUTB_CLK is CLK0 in the netlist and NONE in the routed design' in text, text)

    changed = json.loads(json.dumps(design))
    del changed['modules'][top]['cells'][full]
    path = os.path.join(work, 'netlist_lost.json')
    json.dump(changed, open(path, 'w'))
    code, text = checked('netlist_lost', netlist=path)
    expect('a netlist without u_full fails', code == 1 and 'in the routed design but not in the netlist' in text,
           text)

    placed = json.load(open(routed))
    module = list(placed['modules'])[0]
    changed = json.loads(json.dumps(placed))
    changed['modules'][module]['cells'][full]['parameters']['REG_PIPELINE_CLK'] = 'NONE'
    path = os.path.join(work, 'routed_mode.json')
    json.dump(changed, open(path, 'w'))
    code, text = checked('routed_mode', routed=path)
    expect('a routed design without the pipeline register of u_full fails',
           code == 1 and 'REG_PIPELINE_CLK is CLK0 in the netlist and NONE in the routed design' in text, text)

    # the A register of u_full moved to a CE line that carries another signal
    _, routed_names = load_module(routed, routed=True)
    cell = placed['modules'][module]['cells'][full]
    current = signal(cell, routed_names, parameter(cell, 'REG_INPUTA_CE'))
    others = [line for line in ('CE0', 'CE1', 'CE2', 'CE3')
              if signal(cell, routed_names, line)[0] != 'unconnected'
              and not same_signal(signal(cell, routed_names, line), current)]
    expect('u_full has a CE line with another signal than its A register enable', bool(others), str(current))
    if others:
        changed = json.loads(json.dumps(placed))
        changed['modules'][module]['cells'][full]['parameters']['REG_INPUTA_CE'] = others[0]
        path = os.path.join(work, 'routed_signal.json')
        json.dump(changed, open(path, 'w'))
        code, text = checked('routed_signal', routed=path)
        expect('a routed design whose A register of u_full takes another enable fails',
               code == 1 and 'REG_INPUTA_CE selects' in text, text)

    # configurations with one setting changed
    x, y, z = place(placed['modules'][module]['cells'][mixed], mixed)
    lines = open(config).read()
    setting = 'enum: MULT18_%d.REG_OUTPUT_CLK CLK0' % z
    expect('the configuration sets the output register of u_mixed', lines.count(setting) >= 1, setting)
    path = os.path.join(work, 'config_mode.config')
    open(path, 'w').write(lines.replace(setting, 'enum: MULT18_%d.REG_OUTPUT_CLK NONE' % z, 1))
    code, text = checked('config_mode', config=path)
    expect('a configuration without the output register of u_mixed fails',
           code == 1 and 'REG_OUTPUT_CLK NONE, the routed design CLK0' in text, text)

    setting = 'enum: MULT18_%d.REG_INPUTA_CLK CLK0' % z
    path = os.path.join(work, 'bits_mode.config')
    open(path, 'w').write(lines.replace(setting, 'enum: MULT18_%d.REG_INPUTA_CLK NONE' % z, 1))
    changed_bits = os.path.join(work, 'bits_mode.bit')
    code, text = run(['ecppack', '--compress', path, changed_bits], os.path.join(work, 'bits_mode_pack.log'))
    expect('a configuration without the A register of u_mixed packs', code == 0, text)
    if code == 0:
        code, text = checked('bits_mode', bitstream=changed_bits)
        expect('bits without the A register of u_mixed fail against the configuration',
               code == 1 and 'the bits of MULT18_%d.REG_INPUTA_CLK read as' % z in text and
               'is not the packing of' in text, text)

    # checks that cannot run
    code, text = checked('no_trellis', environment={'TRELLIS_PYTHON': os.path.join(work, 'absent', 'python3')})
    expect('a check without pytrellis cannot pass', code == 2, text)
    code, text = checked('no_config', config=os.path.join(work, 'absent.config'))
    expect('a check without its configuration cannot pass', code == 2 and 'does not exist' in text, text)

    print('%d passed, %d failed' % (results.count(True), results.count(False)))
    return 0 if results and all(results) else 1


def main():
    parser = argparse.ArgumentParser(description='register modes of every MULT18X18D, netlist against routed design, '
                                                 'configuration and bits')
    commands = parser.add_subparsers(dest='command', required=True)
    checking = commands.add_parser('check')
    checking.add_argument('--netlist', required=True, help='synthesized JSON')
    checking.add_argument('--routed', required=True, help='JSON written by nextpnr-ecp5 --write')
    checking.add_argument('--config', help='textual configuration written by nextpnr-ecp5 --textcfg')
    checking.add_argument('--bitstream', help='bitstream packed from that configuration')
    checking.add_argument('--work', help='folder for the bit read and the repacked bitstream')
    testing = commands.add_parser('selftest', help='check a constructed design and its planted faults')
    testing.add_argument('--case', required=True, help='folder of mult_case.sv and mult_case.lpf')
    testing.add_argument('--work', required=True)
    reading = commands.add_parser('bits', help='read settings from a bitstream, run by a Python with pytrellis')
    reading.add_argument('--bitstream', required=True)
    reading.add_argument('--requests', required=True)
    reading.add_argument('--results', required=True)
    args = parser.parse_args()
    try:
        if args.command == 'bits':
            decode_bits(args.bitstream, args.requests, args.results)
            return 0
        if args.command == 'selftest':
            return selftest(args)
        return check(args)
    except (MultiplierError, OSError, ValueError, KeyError) as error:
        print('multipliers: ERROR %s' % error, file=sys.stderr)
        return 2


if __name__ == '__main__':
    sys.exit(main())
