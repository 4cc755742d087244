#!/usr/bin/env python3
"""Builds copies of the transmit MAC with planted bugs and requires the bench to fail on each."""

import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
BUILD = os.path.abspath(os.environ.get('BUILD', os.path.join(ROOT, 'build', 'mac_tx', 'unit', 'mutants')))
RTL = ['rtl/rpd_regs_pkg.sv', 'rtl/sys/gray_pkg.sv', 'rtl/sys/reset_sync.sv', 'rtl/sys/clear_sync.sv', 'rtl/wrap/rpd_ram_1r1w.sv',
       'rtl/wrap/rpd_oddr.sv', 'rtl/mac/tx_bridge.sv', 'rtl/mac/rgmii_tx.sv', 'rtl/mac/mdio_master.sv',
       'rtl/sys/reg_slave.sv', 'rtl/mac/mac_tx.sv']

# name: file, original text, planted bug, the check that must report it
MUTANTS = {
    'stamp_latency': ('rtl/mac/mac_tx.sv', 'parameter int TX_STAMP_LATENCY_NS = 21',
                      'parameter int TX_STAMP_LATENCY_NS = 25', 'timestamp'),
    'short_pad': ('rtl/mac/rgmii_tx.sv', 'localparam int MIN_BYTES = 60;', 'localparam int MIN_BYTES = 59;', 'frame'),
    # A shorter gap cannot reach the pins, because the next preamble follows a copy of at least
    # 0.1 us, so the gap check of the monitor is planted through the SFD instead.
    'wrong_sfd': ('rtl/mac/rgmii_tx.sv', "a_byte <= index == 8'd7 ? 8'hD5 : 8'h55;",
                  "a_byte <= index == 8'd7 ? 8'hD4 : 8'h55;", 'monitor'),
    'no_rotation': ('rtl/mac/rgmii_tx.sv', "rotation <= rotation == 3'd4 ? 3'd0 : rotation + 3'd1;",
                    "rotation <= '0;", 'timestamp'),
    'buffer_written_while_busy': ('rtl/mac/mac_tx.sv',
                                  "assign buffer_write = write && reg_addr >= TX_DATA_OFFSET && !busy;",
                                  "assign buffer_write = write && reg_addr >= TX_DATA_OFFSET;", 'frame'),
    'rejects_not_counted': ('rtl/mac/mac_tx.sv', 'assign start_reject = start_write && !start_accept;',
                            "assign start_reject = 1'b0;", 'registers'),
    'cut_frame_counted': ('rtl/mac/mac_tx.sv', 'assign frame_sent   = done_event && !tx_clear;',
                          'assign frame_sent   = done_event;', 'tx_reset'),
    'start_in_reset': ('rtl/mac/mac_tx.sv', '&& !busy && !tx_clear', '&& !busy', 'tx_reset'),
    'turnaround_driven': ('rtl/mac/mdio_master.sv', 'localparam int TURNAROUND = 46;',
                          'localparam int TURNAROUND = 47;', 'mdio_frame'),
}


def main():
    caught = 0
    chosen = {name: MUTANTS[name] for name in sys.argv[1:]} if len(sys.argv) > 1 else MUTANTS
    for name, (path, original, bug, expected) in chosen.items():
        work = os.path.join(BUILD, name)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        sources = []
        for rtl in RTL:
            with open(os.path.join(ROOT, rtl)) as handle:
                text = handle.read()
            if rtl == path:
                if text.count(original) != 1:
                    print('%-26s not planted: the original text is not found once in %s' % (name, path))
                    return 1
                text = text.replace(original, bug)
            copy = os.path.join(work, os.path.basename(rtl))
            with open(copy, 'w') as handle:
                handle.write(text)
            sources.append(copy)
        sources += [os.path.join(ROOT, 'tb', 'rgmii_tx_monitor.sv'), os.path.join(HERE, 'tb_mac_tx.sv')]
        build = subprocess.run(['verilator', '--binary', '--timing', '--assert', '-j', '1', '-Wno-fatal', '-Wno-lint',
                                '-Wno-style', '-Wno-TIMESCALEMOD', '-Wno-INITIALDLY', '-Wno-ZERODLY',
                                '-Wno-MULTIDRIVEN', '-I' + os.path.join(HERE, '..', 'common'), '--top-module', 'tb_mac_tx',
                                '-Mdir', os.path.join(work, 'obj'),
                                '-o', os.path.join(work, 'Vtb_mac_tx')] + sources,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        if build.returncode != 0:
            print('%-26s does not build' % name)
            return 1
        run = subprocess.run([os.path.join(work, 'Vtb_mac_tx')], stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        log = run.stdout.decode(errors='replace')
        with open(os.path.join(work, 'test.log'), 'w') as handle:
            handle.write(log)
        reported = set(re.findall(r'^failed check (\w+):', log, re.M))
        if expected in reported:
            caught += 1
            print('%-26s caught by %s' % (name, ', '.join(sorted(reported))))
        else:
            print('%-26s NOT caught by %s (reported: %s)' % (name, expected, ', '.join(sorted(reported)) or 'none'))
    print('%d of %d mutants caught, %d failed' % (caught, len(chosen), len(chosen) - caught))
    return 0 if caught == len(chosen) else 1


if __name__ == '__main__':
    sys.exit(main())
