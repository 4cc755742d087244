#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import route_check  # noqa: E402

RESOURCES = ['TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_RAMW', 'DP16KD', 'MULT18X18D', 'EHXPLLL',
             'TRELLIS_IO', 'IOLOGIC', 'DCCA', 'CLKDIVF', 'ECLKSYNCB']


def clock_name(net):
    return re.sub(r'\$glbnet\$', '', net)


# nextpnr prints the count of hold violations only when it is above zero, so a log without it
# counts as zero only if the timing analysis ran on this run and the tool has been seen to
# report hold on the constructed case of tests/cases/hold with the same binary
def hold_case(out):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases', 'hold', 'run.sh')
    result = subprocess.run([script, out], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        print('hold case: ' + line)
    return result.returncode == 0


def report_hold(text, hold_active):
    if 'Critical path report' not in text and 'Max frequency for clock' not in text:
        print('  hold: no timing analysis in the log (FAIL)')
        return False
    match = re.search(r'^Info: (\d+) Hold/min time violations', text, re.M)
    violations = int(match.group(1)) if match else 0
    if violations:
        print('  hold: %d violations (FAIL)' % violations)
        for path in re.findall(r'^ERROR: Hold/min time violation for (.*)$', text, re.M)[:10]:
            print('    ' + path)
        return False
    if not hold_active:
        print('  hold: not shown to be analysed, the hold case did not fire (FAIL)')
        return False
    print('  hold: 0 violations')
    return True


def report_routes(path):
    try:
        with open(path) as handle:
            checked, unrouted = route_check.unrouted_nets(json.load(handle))
    except (OSError, ValueError) as error:
        print('  routes: %s (FAIL)' % error)
        return False
    for net, count, _ in unrouted:
        print('  routes: %s to %d loads has no route (FAIL)' % (net, count))
    if not unrouted:
        print('  routes: every one of %d driven nets with loads is routed' % checked)
    return not unrouted


def report_multipliers(run, netlist):
    if not netlist:
        print('  multipliers: no netlist given, not checked (FAIL)')
        return False
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'multipliers.py')
    result = subprocess.run([sys.executable, script, 'check', '--netlist', netlist,
                             '--routed', os.path.join(run, 'routed.json'),
                             '--config', os.path.join(run, 'rpd_top.config'),
                             '--bitstream', os.path.join(run, 'rpd_top.bit'),
                             '--work', os.path.join(run, 'multipliers')],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        print('  ' + line)
    if result.returncode != 0:
        print('  multipliers: exit status %d (FAIL)' % result.returncode)
    return result.returncode == 0


def summarize(run, hold_active, netlist=None):
    path = os.path.join(run, 'report.json')
    log = os.path.join(run, 'nextpnr.log')
    if not os.path.exists(path):
        print('%s: no report, the run did not finish (FAIL)' % run)
        if os.path.exists(log):
            report_hold(open(log).read(), hold_active)
        return False
    report = json.load(open(path))
    passed = True
    print('%s' % run)
    print('  %-34s %10s %10s' % ('clock', 'achieved', 'target'))
    for net, figures in sorted(report.get('fmax', {}).items()):
        achieved, target = figures['achieved'], figures['constraint']
        met = achieved >= target
        passed &= met
        print('  %-34s %10.2f %10.2f %s' % (clock_name(net), achieved, target, '' if met else 'MISSED'))
    usage = report.get('utilization', {})
    print('  ' + ', '.join('%s %d/%d' % (kind, usage[kind]['used'], usage[kind]['available'])
                           for kind in RESOURCES if kind in usage))
    if os.path.exists(log):
        text = open(log).read()
        passed &= report_hold(text, hold_active)
        if 'ERROR' in text:
            passed = False
            for line in text.splitlines():
                if line.startswith('ERROR'):
                    print('  ' + line)
    else:
        passed = False
        print('  no nextpnr.log, hold not analysed')
    passed &= report_routes(os.path.join(run, 'routed.json'))
    passed &= report_multipliers(run, netlist)
    if not os.path.exists(os.path.join(run, 'rpd_top.bit')):
        passed = False
        print('  no bitstream')
    print('  %s' % ('PASS' if passed else 'FAIL'))
    return passed


# the release criterion: the committed seed, given first, and at least one of the three others
def verdict(results, release):
    if release and len(results) < 4:
        print('release: %d runs given, the committed seed and three others are needed (FAIL)' % len(results))
        return False
    if not results or not results[0]:
        print('release: the committed seed misses (FAIL)' if release else 'the first run misses (FAIL)')
        return False
    if len(results) > 1 and not any(results[1:]):
        print('release: none of the other %d seeds meets every criterion (FAIL)' % (len(results) - 1))
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description='clock, hold and resource summary of nextpnr runs')
    parser.add_argument('--release', action='store_true',
                        help='apply the release criterion: the first run and one of at least three others pass')
    parser.add_argument('--hold-case', help='folder for the hold case run, by default beside the first run')
    parser.add_argument('--netlist', help='synthesized JSON, for the register modes of the multipliers')
    parser.add_argument('runs', nargs='+')
    args = parser.parse_args()
    hold_out = args.hold_case or os.path.join(os.path.dirname(os.path.abspath(args.runs[0])), 'hold-case')
    hold_active = hold_case(hold_out)
    results = [summarize(run, hold_active, args.netlist) for run in args.runs]
    print('%d of %d runs meet every clock, hold included, with every net routed and every multiplier as the '
          'netlist asks' % (sum(results), len(results)))
    return 0 if verdict(results, args.release) else 1


if __name__ == '__main__':
    sys.exit(main())
