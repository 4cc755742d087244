#!/usr/bin/env python3
# usage: tests/cases/summarize_pnr/selftest.py WORKDIR
# Writes constructed run folders and checks the exit status of flow/summarize_pnr.py --release on
# them. The hold case and the multiplier check are replaced by stubs here, because each has a
# self-test of its own (tests/cases/hold, make multipliers-selftest).

import contextlib
import io
import json
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'flow'))
import summarize_pnr  # noqa: E402

CLOCKS = {'$glbnet$sys_clk': 50.0, '$glbnet$tx_clk': 125.0}


def write_run(folder, fault=None):
    os.makedirs(folder, exist_ok=True)
    fmax = {net: {'achieved': target * 1.1, 'constraint': target} for net, target in CLOCKS.items()}
    if fault == 'clock':
        fmax['$glbnet$tx_clk']['achieved'] = 118.57
    with open(os.path.join(folder, 'report.json'), 'w') as handle:
        json.dump({'fmax': fmax, 'utilization': {'TRELLIS_COMB': {'used': 10, 'available': 83640}}}, handle)

    log = ['Info: Critical path report for clock \'$glbnet$sys_clk\' (posedge -> posedge):',
           'Info: Max frequency for clock \'$glbnet$sys_clk\': 55.00 MHz (PASS at 50.00 MHz)']
    if fault == 'hold':
        log += ['Info: 2 Hold/min time violations', 'Info: Hold/min time violation for $glbnet$sys_clk']
    with open(os.path.join(folder, 'nextpnr.log'), 'w') as handle:
        handle.write('\n'.join(log) + '\n')

    routing = '' if fault == 'route' else 'R10C10_A0;R10C10_A0_SLICE;1'
    routed = {'modules': {'rpd_top': {
        'cells': {'driver': {'type': 'TRELLIS_COMB', 'port_directions': {'F': 'output'}, 'connections': {'F': [2]}},
                  'load': {'type': 'TRELLIS_FF', 'port_directions': {'DI': 'input'}, 'connections': {'DI': [2]}}},
        'netnames': {'data': {'bits': [2], 'attributes': {'ROUTING': routing}}}}}}
    with open(os.path.join(folder, 'routed.json'), 'w') as handle:
        json.dump(routed, handle)

    with open(os.path.join(folder, 'rpd_top.bit'), 'wb') as handle:
        handle.write(b'\xff\x00')
    if fault == 'multiplier':
        open(os.path.join(folder, 'multiplier-differs'), 'w').close()


def multipliers_stub(run, netlist):
    if os.path.exists(os.path.join(run, 'multiplier-differs')):
        print('  multipliers: stub, a register mode differs from the netlist (FAIL)')
        return False
    print('  multipliers: stub, as the netlist asks')
    return True


def status_of(runs, release=True):
    argv = ['summarize_pnr.py'] + (['--release'] if release else []) + ['--netlist', 'unused.json'] + runs
    saved, output = sys.argv, io.StringIO()
    sys.argv = argv
    try:
        with contextlib.redirect_stdout(output):
            status = summarize_pnr.main()
    finally:
        sys.argv = saved
    return status, output.getvalue()


def main():
    work = os.path.abspath(sys.argv[1])
    summarize_pnr.hold_case = lambda out: True
    summarize_pnr.report_multipliers = multipliers_stub

    faults = [None, 'clock', 'hold', 'route', 'multiplier']
    for fault in faults:
        write_run(os.path.join(work, fault or 'good'), fault)

    def runs(*names):
        return [os.path.join(work, name) for name in names]

    cases = [
        ('every seed meets', runs('good', 'good', 'good', 'good'), 0),
        ('committed seed meets, the other three miss', runs('good', 'clock', 'hold', 'route'), 1),
        ('committed seed meets, the other three miss, a multiplier among them', runs('good', 'multiplier', 'clock', 'route'), 1),
        ('committed seed misses a clock, the others meet', runs('clock', 'good', 'good', 'good'), 1),
        ('committed seed has a hold violation, the others meet', runs('hold', 'good', 'good', 'good'), 1),
        ('committed seed and one other meet', runs('good', 'route', 'good', 'multiplier'), 0),
        ('two runs only', runs('good', 'good'), 1),
    ]
    failed = 0
    for name, folders, expected in cases:
        status, text = status_of(folders)
        passed = status == expected
        failed += not passed
        print('%s %s: exit %d, expected %d' % ('PASS' if passed else 'FAIL', name, status, expected))
        if not passed:
            print(text)

    for fault in faults[1:]:
        status, text = status_of(runs(fault), release=False)
        passed = status == 1 and 'FAIL' in text
        failed += not passed
        print('%s a single run with a fault (%s) is reported and fails: exit %d' % ('PASS' if passed else 'FAIL', fault, status))

    print('%d checks, %d failed' % (len(cases) + len(faults) - 1, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
