#!/usr/bin/env python3

import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
BUILD = os.path.abspath(os.environ.get('BUILD', os.path.join(ROOT, 'build', 'usb', 'unit', 'mutants')))
RTL = os.path.join(ROOT, 'rtl')
ORDER = ['rpd_regs_pkg.sv', 'usb/usb_pkg.sv', 'sys/gray_pkg.sv', 'sys/reset_sync.sv', 'sys/clear_sync.sv', 'wrap/rpd_ram_1r1w.sv', 'sys/async_fifo.sv',
         'usb/usb_port.sv', 'usb/usb_master.sv', 'usb/usb_bridge.sv']

# name: file, original text, planted bug, the check that must report it
MUTANTS = {
    'gray_code': ('sys/gray_pkg.sv', 'return binary ^ (binary >> 1);', 'return binary ^ (binary << 1);', 'gray'),
    'full_ignored': ('sys/async_fifo.sv', 'assign write_ready = write_running && !full;',
                     'assign write_ready = write_running;', 'back_pressure'),
    'usb_reset_alone': ('usb/usb_bridge.sv', '.async_reset (rst_usb | rst_sys),', '.async_reset (rst_usb),',
                        'reset_transfer'),
    'sys_reset_alone': ('usb/usb_bridge.sv', '.async_reset (rst_sys | rst_usb),', '.async_reset (rst_sys),', 'access'),
    'stale_answer': ('usb/usb_master.sv', "      if (crossing_rst)\n        discard <= 1'b1;",
                     "      if (1'b0)\n        discard <= 1'b1;", 'answer'),
    'request_dropped': ('usb/usb_master.sv', '          if (bus_ack) begin\n            bus_req <= 1\'b0;',
                        '          if (bus_ack || bus_req) begin\n            bus_req <= 1\'b0;', 'bus_protocol'),
    'no_flush': ('usb/usb_port.sv', '      parse_state   <= FLUSH;', '      parse_state   <= OPCODE;', 'access'),
    'no_partial_drop': ('usb/usb_port.sv', '          end else if (quiet)\n            parse_state <= OPCODE;',
                        '          end', 'access'),
    'address_order': ('usb/usb_port.sv', "'{KIND_WRITE, shifted[47:32], shifted[31:0]}",
                      "'{KIND_WRITE, {shifted[39:32], shifted[47:40]}, shifted[31:0]}", 'access'),
    'skid_threshold': ('usb/usb_port.sv', "(SKID_DEPTH - 3)", "(SKID_DEPTH - 1)", 'receive_buffer'),
    'read_without_oe': ('usb/usb_port.sv', '        end else if (!rxf_n_in && room)\n          pin_next = READ_START;',
                        '        end else if (!rxf_n_in && room)\n          pin_next = READ;', 'pin_sequence'),
    'oe_held_low': ('usb/usb_port.sv', 'oe_n         <= !(pin_next == READ_START || pin_next == READ);',
                    'oe_n         <= !(pin_next == READ_START || pin_next == READ || pin_next == WRITE_CHECK);',
                    'contention'),
    'err_ignored': ('usb/usb_master.sv', "            if (bus_err)\n              answer.kind <= KIND_REFUSED;\n", '',
                    'refused'),
    'refused_as_done': ('usb/usb_port.sv', 'answer.kind == KIND_REFUSED     ? STATUS_REFUSED',
                        'answer.kind == KIND_REFUSED     ? STATUS_DONE', 'refused'),
    'enable_late': ('usb/usb_port.sv', '          pin_next   = WRITE_SETUP;', '          pin_next   = WRITE_STROBE;',
                    'enable_lead'),
    'full_rate_write': ('usb/usb_port.sv', 'wr_n         <= pin_next != WRITE_STROBE;',
                        'wr_n         <= !(pin_next inside {WRITE_STROBE, WRITE_CHECK});', 'answer'),
    'advance_untaken': ('usb/usb_port.sv', '    else if (byte_sent)\n      answer_index',
                        '    else if (writing)\n      answer_index', 'answer'),
    'unknown_status': ('usb/usb_port.sv', 'answer.kind == KIND_UNKNOWN     ? STATUS_UNKNOWN',
                       'answer.kind == KIND_UNKNOWN     ? STATUS_DONE', 'answer'),
    'answer_repeated': ('usb/usb_port.sv', 'assign answer_pop = byte_sent && answer_last;', "assign answer_pop = 1'b0;",
                        'watchdog'),
    'trace_units_bytes': ('usb/usb_port.sv', 'assign readout_count = answer.data[31:2];',
                          'assign readout_count = answer.data[29:0];', 'readout'),
    'trace_lost_ignored': ('usb/usb_port.sv', "      end else if (trace_started && answer_index != 3'd2 && !readout_ready)\n"
                           "        trace_lost <= 1'b1;", "      end", 'trace_read'),
}


def checks_reported(log):
    names = set(re.findall(r'^FAIL \d+: (\w+):', log, re.M))
    if re.search(r'%Error: .*usb_port: ', log):
        names.add('assertion')
    return names


CHECKS = ('answer', 'access', 'bus_protocol', 'register_file', 'gray', 'contention', 'pin_sequence',
          'reset_transfer', 'back_pressure', 'receive_buffer', 'watchdog', 'assertion', 'trace_read', 'readout',
          'enable_lead', 'refused')


def main():
    caught = 0
    fired = {check: [] for check in CHECKS}
    for name, (target, old, new, expected) in MUTANTS.items():
        folder = os.path.join(BUILD, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for source in ORDER:
            shutil.copy(os.path.join(RTL, source), folder)
        target = os.path.basename(target)
        text = open(os.path.join(folder, target)).read()
        if text.count(old) != 1:
            print('FAIL %s: the planted line is not in %s once' % (name, target))
            continue
        open(os.path.join(folder, target), 'w').write(text.replace(old, new))

        sources = [os.path.join(folder, os.path.basename(source)) for source in ORDER]
        sources.append(os.path.join(HERE, 'tb_usb.sv'))
        build = subprocess.run(['verilator', '--binary', '--timing', '--assert', '-j', '2', '-Wno-fatal', '-Wno-lint',
                                '-Wno-style', '-Wno-TIMESCALEMOD', '-Wno-INITIALDLY', '-Wno-ZERODLY',
                                '-I' + os.path.join(HERE, '..', 'common'), '--top-module', 'tb_usb', '-Mdir',
                                os.path.join(folder, 'obj'), '-o', os.path.join(folder, 'Vtb_usb')] + sources,
                               capture_output=True, text=True)
        if build.returncode != 0:
            print('FAIL %s: does not build' % name)
            continue
        try:
            run = subprocess.run([os.path.join(folder, 'Vtb_usb'), '+ppm=0', '+verilator+error+limit+1000000'], capture_output=True, text=True,
                                 timeout=300)
            log = run.stdout + run.stderr
            status = run.returncode
        except subprocess.TimeoutExpired as error:
            log = (error.stdout or b'').decode(errors='replace')
            status = -1
        open(os.path.join(folder, 'run.log'), 'w').write(log)
        reported = checks_reported(log)
        for check in reported & set(CHECKS):
            fired[check].append(name)
        noticed = status != 0 and expected in reported
        caught += noticed
        summary = re.findall(r'^\d+ passed, \d+ failed$', log, re.M)
        print('%s %s: expected %s, reported %s, %s' % ('PASS' if noticed else 'FAIL', name, expected,
                                                        ' '.join(sorted(reported)) or 'nothing',
                                                        summary[-1] if summary else 'no summary, exit %d' % status))
    # every check of the bench must have reported at least one planted bug
    for check in CHECKS:
        print('%s check %s: %s' % ('PASS' if fired[check] else 'FAIL', check, ' '.join(fired[check]) or 'never failed'))
    silent = [check for check in CHECKS if not fired[check]]
    print('%d passed, %d failed' % (caught + len(CHECKS) - len(silent), len(MUTANTS) - caught + len(silent)))
    return 0 if caught == len(MUTANTS) and not silent else 1


if __name__ == '__main__':
    sys.exit(main())
