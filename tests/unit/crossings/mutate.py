#!/usr/bin/env python3

import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
FLOW = os.path.join(ROOT, 'flow')
BUILD = os.path.abspath(os.environ.get('BUILD', os.path.join(ROOT, 'build', 'crossings', 'mutants')))
SELFTEST = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'selftest.py')
FILES = ('crossings.py', 'crossings_extract.py', 'crossings_sdf.py', 'crossings_resets.py')

# each mutant breaks one check of the tool, and the self-test must notice
MUTANTS = {
    'bound': ('crossings.py', "        elif delay >= row['bound']:\n", "        elif delay >= 10 * row['bound']:\n"),
    'no_crossing': ('crossings.py', "        problems.append('no clock crossing was found')\n", "        pass\n"),
    'interconnect': ('crossings.py', "if abs(interconnect[key] - delay) > 1.0:", "if abs(interconnect[key] - delay) > 1e9:"),
    'api': ('crossings_extract.py', "            raise RuntimeError('the nextpnr Python API has no ctx.%s' % needed)",
            "            pass"),
    'reset': ('crossings.py', "        elif path['asynchronous'] or pin == 'LSR':", "        elif False:"),
    'skew': ('crossings.py', "            if row['skew_bound'] is None or row['skew'] >= row['skew_bound']:",
             "            if row['skew_bound'] is None:"),
    'reload': ('crossings.py', "        graph['clocks'] = {net:", "        graph['ignored'] = {net:"),
    'report': ('crossings.py', "        if delay > worst.get((source, destination), 0.0) + 0.002:", "        if False:"),
    'control': ('crossings.py', "                        self.control[(name, port)] = clock", "                        pass"),
    'structure': ('crossings.py', "            two_flop = len(same) == 1 and len(reached) == 1", "            two_flop = len(same) >= 1"),
    'logic': ('crossings.py', "candidate = (total + delay, route, logic + delay, cells + 1)",
              "candidate = (total + 1.1 * delay, route, logic + delay, cells + 1)"),
    'minimum': ('crossings.py', "        if arrival < row['minimum']:", "        if arrival < -row['minimum']:"),
    'minimum_value': ('crossings.py', "        return float(values[0])", "        return float(values[-1])"),
    'unmatched_rule': ('crossings.py', "                problems.append('the rule \"%s\" names no crossing path' % text)",
                       "                pass"),
    'reset_rule': ('crossings_resets.py', "            if not roots:\n                continue",
                   "            if True:\n                continue"),
    'reset_roots': ('crossings_resets.py', "                    if reset:\n                        found |= self.roots(reset, clock, True, active)",
                    "                    pass"),
    'reset_state': ('crossings_resets.py', "        self.state[cell] = result\n        return result",
                    "        self.state[cell] = False\n        return False"),
    'reset_synchronizer': ('crossings_resets.py', "if not missing or self.synchronizer(cell, clock):", "if not missing:"),
    'reset_waiver': ('crossings_resets.py', "            problems.append('the rule \"%s\" names no reset finding' % text)",
                     "            pass"),
}


def main():
    caught = 0
    for name, (target, old, new) in MUTANTS.items():
        folder = os.path.join(BUILD, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for source in FILES:
            shutil.copy(os.path.join(FLOW, source), folder)
        text = open(os.path.join(folder, target)).read()
        if text.count(old) != 1:
            print('FAIL %s: the mutated line is not in %s' % (name, target))
            continue
        open(os.path.join(folder, target), 'w').write(text.replace(old, new))
        result = subprocess.run([sys.executable, SELFTEST], capture_output=True, text=True, timeout=1800,
                                env=dict(os.environ, CROSSINGS_TOOL=os.path.join(folder, 'crossings.py'),
                                         BUILD=os.path.join(folder, 'run')))
        failures = [line for line in result.stdout.splitlines() if line.startswith('FAIL')]
        noticed = result.returncode != 0 and bool(failures)
        caught += noticed
        print('%s %s: %s' % ('PASS' if noticed else 'FAIL', name,
                             failures[0][:120] if failures else 'the self-test passed with the mutant'))
    print('%d passed, %d failed' % (caught, len(MUTANTS) - caught))
    return 0 if caught == len(MUTANTS) else 1


if __name__ == '__main__':
    sys.exit(main())
