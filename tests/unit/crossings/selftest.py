#!/usr/bin/env python3

import csv
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
CASES = os.path.join(ROOT, 'tests', 'cases', 'crossings')
TOOL = os.path.abspath(os.environ.get('CROSSINGS_TOOL', os.path.join(ROOT, 'flow', 'crossings.py')))
BUILD = os.path.abspath(os.environ.get('BUILD', os.path.join(ROOT, 'build', 'crossings', 'selftest')))
EXPECTED = os.environ.get('EXPECTED', os.path.join(CASES, 'expected.tsv'))

results = []


def check(name, passed, detail=''):
    results.append(passed)
    print('%s %s%s' % ('PASS' if passed else 'FAIL', name, '' if passed or not detail else ': ' + detail))


def run(command, timeout=1200, environment=None):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                                env=dict(os.environ, **(environment or {})))
    except subprocess.TimeoutExpired:
        return None, 'timed out after %d s' % timeout
    return result.returncode, result.stdout + result.stderr


def synthesize(variant, source, top, defines=''):
    out = os.path.join(BUILD, variant)
    os.makedirs(out, exist_ok=True)
    netlist = os.path.join(out, top + '.json')
    code, text = run(['yosys', '-q', '-l', os.path.join(out, 'yosys.log'), '-p',
                      'read_slang %s %s --top %s; synth_ecp5 -top %s; write_json %s'
                      % (defines, os.path.join(CASES, source), top, top, netlist)],
                     environment={'TMPDIR': '/tmp'})
    check('%s synthesizes' % variant, code == 0, text[-400:])
    return netlist if code == 0 else None


def route(variant, netlist, lpf, rules):
    out = os.path.join(BUILD, variant)
    code, text = run([sys.executable, TOOL, 'run', '--json', netlist, '--lpf', os.path.join(CASES, lpf),
                      '--rules', os.path.join(CASES, rules), '--out', out, '--', '--seed', '1'])
    rows = []
    table = os.path.join(out, 'crossings.csv')
    if os.path.exists(table):
        rows = list(csv.DictReader(open(table)))
    return code, text, rows


def analyze(variant, graph, sdf, rules='rules.tsv'):
    out = os.path.join(BUILD, variant)
    return run([sys.executable, TOOL, 'analyze', '--graph', graph, '--sdf', sdf,
                '--rules', os.path.join(CASES, rules), '--out', out])


def expectations(variant):
    entries = []
    for line in open(EXPECTED):
        fields = line.split('#', 1)[0].split()
        if fields and fields[0] == variant:
            entries.append((fields[1], fields[2].replace('_', ' '), fields[3]))
    return entries


def compare(variant, rows):
    order = ['fail', 'unclassified', 'open', 'pass']
    buses = {}
    for row in rows:
        bus = row['bus'] if row['bus'].startswith('@') else row['bus'].rsplit('.', 1)[-1]
        buses.setdefault(bus, []).append(row)
    expected = [entry for entry in expectations(variant) if entry[1] != 'reset clear']
    for bus, klass, status in expected:
        members = [row for name, group in buses.items() if re.fullmatch(bus, name) for row in group]
        if not members:
            check('%s %s found' % (variant, bus), False, 'no crossing path into %s' % bus)
            continue
        worst = min((row['status'] for row in members), key=order.index)
        classes = sorted({row['class'] for row in members})
        check('%s %s is %s and %s' % (variant, bus, klass, status), worst == status and classes == [klass],
              'found %s and %s' % ('/'.join(classes), worst))
    unexpected = sorted(name for name in buses if not any(re.fullmatch(bus, name) for bus, _, _ in expected))
    check('%s has no unexpected crossing' % variant, not unexpected, ', '.join(unexpected))


def reset_findings(folder):
    table = os.path.join(folder, 'resets.csv')
    return list(csv.DictReader(open(table))) if os.path.exists(table) else []


def compare_resets(variant, findings):
    # expected samplers by register (or always block), each with its status
    groups = {}
    for row in findings:
        groups.setdefault(re.sub(r'\[\d+\]$', '', row['sampler']), []).append(row)
    expected = [(sampler, status) for sampler, klass, status in expectations(variant) if klass == 'reset clear']
    for sampler, status in expected:
        members = [row for name, group in groups.items() if re.fullmatch(sampler, name) for row in group]
        check('%s reset clear of %s is a %s' % (variant, sampler, status),
              bool(members) and all(row['status'] == status for row in members),
              'found %s' % sorted({row['status'] for row in members}))
    unexpected = sorted(name for name in groups if not any(re.fullmatch(sampler, name) for sampler, _ in expected))
    check('%s has no unexpected reset finding' % variant, not unexpected, ', '.join(unexpected))


def summary_count(text):
    match = re.search(r'(\d+) reset findings, (\d+) waived', text)
    return (int(match.group(1)), int(match.group(2))) if match else None


def sdf_name(name):
    return re.sub(r'([$\\\[\]:])', r'\\\1', name)


def parity_rows(rows):
    return [row for row in rows if row['bus'] == 'parity_sync']


class ContextWithoutTiming:
    cells = {}
    nets = {}


def main():
    shutil.rmtree(BUILD, ignore_errors=True)
    os.makedirs(BUILD)

    # faulty design: good crossings pass, planted ones fail
    netlist = synthesize('faults', 'crossing_case.sv', 'crossing_case', '-DCROSSING_FAULTS')
    if netlist:
        code, text, rows = route('faults', netlist, 'crossing_case.lpf', 'rules.tsv')
        check('faults exits with status 1', code == 1, 'status %s: %s' % (code, text[-600:]))
        compare('faults', rows)
        slow = [row for row in rows if row['bus'] == 'slow_sync']
        check('faults slow_sync delay is over its bound',
              bool(slow) and all(float(row['delay_ns']) > float(row['bound_ns']) for row in slow))
        wide = [row for row in rows if row['bus'] == 'wide_captured']
        check('faults wide_captured fails on skew and not on delay',
              bool(wide) and all(float(row['skew_ns']) > float(row['skew_bound_ns']) and
                                 float(row['delay_ns']) < float(row['bound_ns']) for row in wide))
        parity = parity_rows(rows)
        check('faults parity_sync fails on its minimum arrival and not on its delay',
              len(parity) == 1 and all(row['minimum_arrival_ns'] and
                                       float(row['minimum_arrival_ns']) < float(row['minimum_ns']) and
                                       float(row['delay_ns']) < float(row['bound_ns']) and
                                       'below' in row['note'] for row in parity), str(parity))

        # the minimum comes from the first value of each SDF triple: raising it to
        # the maximum on the one net of the parity path lifts the minimum arrival
        # by the same amount and leaves the delay alone
        sdf = os.path.join(BUILD, 'faults', 'routed.sdf')
        if len(parity) == 1 and os.path.exists(sdf):
            text = open(sdf).read()
            pin = '%s/%s' % (sdf_name(parity[0]['destination_cell']), parity[0]['destination_pin'])
            pattern = re.compile(r'(\(INTERCONNECT \S+ %s )\((\d+):(\d+):(\d+)\) \((\d+):(\d+):(\d+)\)'
                                 % re.escape(pin))
            line = pattern.search(text)
            check('the faults SDF holds the parity net', line is not None, pin)
            if line:
                values = [int(value) for value in line.groups()[1:]]
                lift = min(values[2] - values[0], values[5] - values[3])
                raised = '%s(%d:%d:%d) (%d:%d:%d)' % ((line.group(1), values[0] + lift) + tuple(values[1:3]) +
                                                      (values[3] + lift,) + tuple(values[4:]))
                tampered = os.path.join(BUILD, 'parity_minimum.sdf')
                open(tampered, 'w').write(text[:line.start()] + raised + text[line.end():])
                code, output = analyze('parity_minimum', os.path.join(BUILD, 'faults', 'crossings_graph.json'),
                                       tampered)
                table = os.path.join(BUILD, 'parity_minimum', 'crossings.csv')
                raised_rows = parity_rows(list(csv.DictReader(open(table)))) if os.path.exists(table) else []
                check('a net minimum raised to its maximum in the SDF raises the minimum arrival by as much',
                      lift > 0 and len(raised_rows) == 1 and
                      abs(float(raised_rows[0]['minimum_arrival_ns']) -
                          float(parity[0]['minimum_arrival_ns']) - lift / 1000.0) < 0.0015 and
                      raised_rows[0]['delay_ns'] == parity[0]['delay_ns'],
                      'lift %d ps: %s %s' % (lift, raised_rows, output[-300:]))

        # reloading the routed design must give the same table
        out = os.path.join(BUILD, 'reload')
        code, text = run([sys.executable, TOOL, 'reload', '--routed', os.path.join(BUILD, 'faults', 'routed.json'),
                          '--report', os.path.join(BUILD, 'faults', 'report.json'), '--netlist', netlist,
                          '--rules', os.path.join(CASES, 'rules.tsv'), '--out', out])
        table = os.path.join(out, 'crossings.csv')
        reloaded = list(csv.DictReader(open(table))) if os.path.exists(table) else []
        # a reloaded design times the second half of every CCU2C as a whole carry, so its
        # delays may only grow, by at most 60 ps for every cell of logic
        fixed = ['status', 'class', 'source_clock', 'destination_clock', 'source_register',
                 'destination_register', 'destination_pin', 'bus', 'source_cell', 'destination_cell']
        same = len(reloaded) == len(rows) and all(
            all(old[key] == new[key] for key in fixed) and
            0 <= float(new['delay_ns']) - float(old['delay_ns']) <=
            0.001 + 0.06 * max(int(old['logic_cells']), int(new['logic_cells']))
            for old, new in zip(rows, reloaded))
        check('a reloaded routed design gives the same table, with delays no shorter', code == 1 and same,
              text[-400:])

    # the same design without the faults
    netlist = synthesize('good', 'crossing_case.sv', 'crossing_case')
    good_graph = os.path.join(BUILD, 'good', 'crossings_graph.json')
    good_sdf = os.path.join(BUILD, 'good', 'routed.sdf')
    if netlist:
        code, text, rows = route('good', netlist, 'crossing_case.lpf', 'rules.tsv')
        check('good exits with status 0', code == 0, 'status %s: %s' % (code, text[-600:]))
        compare('good', rows)
        check('good has only passing paths', bool(rows) and all(row['status'] == 'pass' for row in rows))
        parity = parity_rows(rows)
        check('good parity_sync keeps its minimum arrival, below its maximum',
              len(parity) == 1 and all(row['minimum_arrival_ns'] and
                                       float(row['minimum_ns']) <= float(row['minimum_arrival_ns']) <
                                       float(row['delay_ns']) for row in parity), str(parity))
        worst = {}
        for row in rows:
            key = (row['source_clock'], row['destination_clock'])
            worst[key] = max(worst.get(key, 0.0), float(row['delay_ns']))
        report = os.path.join(BUILD, 'good', 'report.json')
        listed = {}
        if os.path.exists(report):
            for path in json.load(open(report))['critical_paths']:
                ends = [re.sub(r'^(posedge|negedge) \$glbnet\$|\$TRELLIS_IO_IN$', '', end) for end in (path['from'], path['to'])]
                if ends[0] != ends[1] and '<async>' not in ends:
                    listed[tuple(ends)] = sum(step['delay'] for step in path['path'] if step['type'] != 'clk-skew')
        check('good worst path of each clock pair equals the nextpnr report',
              bool(listed) and all(abs(worst.get(pair, -1.0) - delay) < 0.002 for pair, delay in listed.items()),
              '%s against %s' % (worst, listed))

    if netlist:
        findings = reset_findings(os.path.join(BUILD, 'good'))
        check('good has no reset finding', os.path.exists(os.path.join(BUILD, 'good', 'resets.csv')) and not findings,
              str([row['sampler'] for row in findings]))

    # resets of another clock that clear registers read by logic not cleared with them
    netlist = synthesize('resets', 'reset_case.sv', 'reset_case')
    if netlist:
        code, text, rows = route('resets', netlist, 'reset_case.lpf', 'reset_rules.tsv')
        check('resets exits with status 1', code == 1, 'status %s: %s' % (code, text[-600:]))
        compare('resets', rows)
        findings = reset_findings(os.path.join(BUILD, 'resets'))
        compare_resets('resets', findings)
        check('resets counts its findings in the summary line', summary_count(text) == (len(findings), 0),
              '%s against %d rows' % (summary_count(text), len(findings)))
        named = {'bridge_count': 'rst_a (clk_a)', 'clear_total': 'rst_a (clk_a)'}
        check('resets names the reset, its root and the cleared register of each finding',
              all(any(row['sampler'].startswith(sampler) and row['missing_roots'] == root and
                      row['cleared_registers'] and row['reset'] for row in findings)
                  for sampler, root in named.items()), str(findings[:2]))
        graph = os.path.join(BUILD, 'resets', 'crossings_graph.json')
        sdf = os.path.join(BUILD, 'resets', 'routed.sdf')

        # the same rule on the synthesized netlist
        out = os.path.join(BUILD, 'resets_netlist')
        code, text = run([sys.executable, TOOL, 'resets', '--netlist', netlist,
                          '--rules', os.path.join(CASES, 'reset_rules.tsv'), '--out', out])
        check('resets on the synthesized netlist exits with status 1', code == 1, text[-400:])
        compare_resets('resets', reset_findings(out))

        # waivers: one that covers a finding, one that names nothing, one without a reason
        base = open(os.path.join(CASES, 'reset_rules.tsv')).read()
        waived = os.path.join(BUILD, 'reset_waived.tsv')
        open(waived, 'w').write(base + '\n# reloaded on every edge that the flag is set\n'
                                       'reset_safe  clear_seen  clear_total\n')
        code, output = analyze('reset_waived', graph, sdf, waived)
        rows = reset_findings(os.path.join(BUILD, 'reset_waived'))
        total = [row for row in rows if row['sampler'].startswith('clear_total')]
        check('a reset_safe rule waives the findings it names and no others',
              code == 1 and total and all(row['status'] == 'waived' and 'reloaded' in row['rule'] for row in total)
              and all(row['status'] == 'finding' for row in rows if row not in total) and
              summary_count(output) == (len(rows) - len(total), len(total)), output[-400:])

        every = os.path.join(BUILD, 'reset_every.tsv')
        open(every, 'w').write(base + 'reset_safe  .  .  # every path of the case\n')
        code, output = analyze('reset_every', graph, sdf, every)
        check('the case passes once every reset finding is waived', code == 0 and
              summary_count(output) == (0, len(findings)), output[-400:])

        unmatched = os.path.join(BUILD, 'reset_unmatched.tsv')
        open(unmatched, 'w').write(base + 'reset_safe  no_such_reset  .  # names nothing\n')
        code, output = analyze('reset_unmatched', graph, sdf, unmatched)
        check('a reset_safe rule that names no finding fails',
              code not in (0, None) and 'names no reset finding' in output, output[-300:])

        silent = os.path.join(BUILD, 'reset_silent.tsv')
        open(silent, 'w').write(base + '\nreset_safe  clear_seen  clear_total\n')
        code, output = analyze('reset_silent', graph, sdf, silent)
        check('a reset_safe rule without a reason fails',
              code not in (0, None) and 'needs its reason' in output, output[-300:])

    # one clock, so nothing crosses
    netlist = synthesize('single', 'single_clock.sv', 'single_clock')
    if netlist:
        code, text, rows = route('single', netlist, 'single_clock.lpf', 'rules.tsv')
        check('single clock design fails for want of a crossing',
              code not in (0, None) and 'no clock crossing was found' in text, text[-400:])

    # missing and broken inputs
    code, text = analyze('missing', good_graph, os.path.join(BUILD, 'good', 'absent.sdf'))
    check('a missing SDF fails', code not in (0, None) and 'does not exist' in text, text[-300:])

    sys.path.insert(0, os.path.dirname(TOOL))
    import crossings_extract
    broken = os.path.join(BUILD, 'broken_graph.json')
    os.environ['CROSSINGS_GRAPH'] = broken
    crossings_extract.hook(ContextWithoutTiming())
    recorded = json.load(open(broken))
    check('the hook records a missing Python API', 'getNetinfoRouteDelay' in recorded.get('error', ''),
          str(recorded))
    code, text = analyze('broken', broken, good_sdf)
    check('a failed hook fails the check', code not in (0, None) and 'hook failed' in text, text[-300:])

    if os.path.exists(good_sdf):
        text = open(good_sdf).read()
        line = re.search(r'\(INTERCONNECT request_TRELLIS_FF_Q/Q request_sync\S*/\w+ \(\d+:\d+:(\d+)\)', text)
        check('the good SDF holds the request path', line is not None)
        if line:
            start, end = line.span(1)
            raised = int(line.group(1)) + 20000
            tampered = os.path.join(BUILD, 'one_arc.sdf')
            open(tampered, 'w').write(text[:start] + str(raised) + text[end:])
            code, output = analyze('one_arc', good_graph, tampered)
            table = os.path.join(BUILD, 'one_arc', 'crossings.csv')
            rows = list(csv.DictReader(open(table))) if os.path.exists(table) else []
            request = [row for row in rows if row['bus'] == 'request_sync']
            check('one SDF arc above the router delay is used and fails its bound',
                  code == 1 and bool(request) and all(row['status'] == 'fail' and float(row['delay_ns']) > 20
                                                      for row in request), output[-300:])

        def slower(match):
            return '(%d:%d:%d)' % tuple(int(value) + 5000 for value in match.groups())
        tampered = os.path.join(BUILD, 'other_run.sdf')
        open(tampered, 'w').write(re.sub(r'\((\d+):(\d+):(\d+)\)', slower, text))
        code, output = analyze('other_run', good_graph, tampered)
        check('an SDF of another run fails', code not in (0, None) and 'differ from nextpnr route delays' in output,
              output[-300:])

        report = json.load(open(os.path.join(BUILD, 'good', 'report.json')))
        crossing = [path for path in report['critical_paths'] if path['from'] != path['to']
                    and '<async>' not in (path['from'], path['to'])]
        check('the nextpnr report of the good design holds a path between its clocks', bool(crossing))
        if crossing:
            crossing[0]['path'][0]['delay'] += 5.0
            longer = os.path.join(BUILD, 'longer_report.json')
            json.dump(report, open(longer, 'w'))
            out = os.path.join(BUILD, 'longer')
            code, output = run([sys.executable, TOOL, 'analyze', '--graph', good_graph, '--sdf', good_sdf,
                                '--report', longer, '--rules', os.path.join(CASES, 'rules.tsv'), '--out', out])
            check('a longer path in the nextpnr report than any found fails',
                  code not in (0, None) and 'longer than any found here' in output, output[-300:])

        code, output = analyze('no_rules', good_graph, good_sdf, 'single_clock.lpf')
        check('rules that are not rules fail', code not in (0, None) and 'unknown rule' in output, output[-300:])

        unmatched = os.path.join(BUILD, 'unmatched_rules.tsv')
        open(unmatched, 'w').write(open(os.path.join(CASES, 'rules.tsv')).read() +
                                   'minimum  no_such_register\\[0\\]  1ns\n')
        code, output = analyze('unmatched', good_graph, good_sdf, unmatched)
        check('a minimum rule that names no path fails', code not in (0, None) and 'names no crossing path' in output,
              output[-300:])

    passed = sum(results)
    print('%d passed, %d failed' % (passed, len(results) - passed))
    return 0 if results and passed == len(results) else 1


if __name__ == '__main__':
    sys.exit(main())
