#!/usr/bin/env python3
"""Lint the RTL with every Verilator warning on: each warning must be waived in the waiver
file with its reason, and each waiver must still match a warning."""

import argparse
import fnmatch
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MESSAGE = re.compile(r'^%(Warning|Error)(?:-(\w+))?: ([^:\s]+):(\d+):(?:\d+:)? (.*)$')


def verilator(files, top, defines, waivers=None):
    command = ['verilator', '--lint-only', '-Wall', '-Wno-fatal', '--top-module', top] + defines
    if waivers:
        command.append(str(waivers))
    command += files
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    except FileNotFoundError:
        sys.exit('FAIL verilator not found')
    messages = []
    for line in result.stderr.splitlines() + result.stdout.splitlines():
        match = MESSAGE.match(line)
        if match:
            kind, rule, path, number, text = match.groups()
            messages.append({'kind': kind, 'rule': rule or '', 'file': path, 'line': int(number),
                             'text': text, 'raw': line})
        elif line.startswith('%'):
            messages.append({'kind': 'Error', 'rule': '', 'file': '', 'line': 0, 'text': line, 'raw': line})
    return result.returncode, messages, ' '.join(shlex.quote(part) for part in command)


def read_waivers(path):
    waivers = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text.startswith('lint_off'):
            continue
        options = {key: quoted or bare for key, quoted, bare in
                   re.findall(r'-(rule|file|match)\s+(?:"([^"]*)"|(\S+))', text)}
        if 'rule' not in options or 'file' not in options:
            sys.exit('%s:%d: a waiver needs -rule and -file' % (path, number))
        waivers.append({'line': number, 'rule': options['rule'], 'file': options['file'],
                        'match': options.get('match', '*'), 'used': 0})
    return waivers


def covers(waiver, message):
    return (message['kind'] == 'Warning' and fnmatch.fnmatchcase(message['rule'], waiver['rule'])
            and fnmatch.fnmatchcase(message['file'], waiver['file'])
            and fnmatch.fnmatchcase(message['text'], waiver['match']))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--waivers', default=str(ROOT / 'flow' / 'lint_waivers.vlt'))
    parser.add_argument('--top', default='rpd_top')
    parser.add_argument('--define', action='append', default=[])
    parser.add_argument('--log')
    parser.add_argument('files', nargs='+')
    args = parser.parse_args()

    waiver_file = Path(args.waivers).resolve()
    if not waiver_file.exists():
        sys.exit('FAIL waiver file %s not found' % waiver_file)
    waivers = read_waivers(waiver_file)
    defines = ['-D' + define for define in args.define]

    # with the waivers: anything reported fails
    status, remaining, command = verilator(args.files, args.top, defines, waiver_file)
    # without them: every warning must be covered, and every waiver must cover one
    plain_status, every, _ = verilator(args.files, args.top, defines)

    lines = ['$ ' + command]
    failed = False
    for message in remaining:
        lines.append('not waived: ' + message['raw'])
        failed = True
    if status != 0 and not remaining:
        lines.append('verilator exited with %d and printed no message' % status)
        failed = True
    for message in every:
        matches = [waiver for waiver in waivers if covers(waiver, message)]
        for waiver in matches:
            waiver['used'] += 1
        if not matches and message not in remaining:
            lines.append('suppressed without a waiver line: ' + message['raw'])
            failed = True
    for waiver in waivers:
        if not waiver['used']:
            lines.append('%s:%d: waiver matches no warning (%s in %s, %s)' % (
                args.waivers, waiver['line'], waiver['rule'], waiver['file'], waiver['match']))
            failed = True
    if plain_status != 0 and not every:
        lines.append('verilator without waivers exited with %d and printed no message' % plain_status)
        failed = True

    lines.append('%d warnings, %d waived by %d waivers, %d not waived' % (
        len(every), len(every) - len(remaining), len(waivers), len(remaining)))
    lines.append('FAIL lint' if failed else 'PASS lint')
    report = '\n'.join(lines) + '\n'
    sys.stdout.write(report)
    if args.log:
        Path(args.log).write_text(report)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
