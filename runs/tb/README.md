# Top-level testbench runs

The top-level testbench (`tb/`) compares every port's samples at the LVDS pins and every DPLL
message with the bit-exact model. The CI set runs at a capture interval of 1,000 slots, the
full-length set at the design's 25,000.

## Release 1.0 runs on commit f631050

Each run below was made on a `git archive` of commit f631050 in an empty build folder, or, for
`make test`, in a fresh clone of it with an empty HOME, between 06:33 and 09:00 UTC with the
other runs of this section and the release route on the same 15-core machine.

| Run | Result |
|---|---|
| `make test` (fresh clone, `env -i`, empty HOME, `JOBS=15`) | passes in 2,263 s (37 min 43 s) under that load: CI set 34 passed and `t_ptp_lock` its listed miss (335 s of wall time for the set), `make tb-lock-ci` passes (65 s), 13 planted faults caught and F07, F08, F13 equivalent as listed |
| `make tb-full` | every test of `full.list` that runs passes, `t_ptp_lock` reported not run (table below) |
| `make coverage` | 92.9 % of RTL lines (3,182 of 3,427, partly covered lines counted as misses), 34 of 35 tests passing with `t_ptp_lock` as listed; every uncovered line of `queue_crossing.sv` (9), `rpd_iddr.sv` (7) and `rpd_rom.sv` (2) named in `tests/cases/coverage_exclusions.tsv`; below 90 % and not named: `regbus.sv` 89.6 %, `rgmii_tx.sv` 89.8 %, `usb_port.sv` 89.3 %, `symbol_queue.sv` 88.0 %, `rpd_eclk_div.sv` 85.7 %, `rx_bridge.sv` 82.3 %, `rpd_mult18.sv` 80.0 %, `tx_bridge.sv` 78.8 %, `rpd_pll.sv` 78.7 %, `rpd_ram_1rw.sv` 77.8 % |
| `make netlist-smoke` | `t_smoke` passes on the synthesized netlist beside the RTL, 0 of 4,279,375 netlist pin and bus samples differ (2,824 s) |
| `make icarus` | `PASS icarus_xcheck` (59 s) |
| `make unit-trace-full` | passes (378 s) |
| `make faults` in the archive | did not run: `scripts/plant_faults.py` listed the tracked files with `git ls-files`, which fails outside a checkout. The planted faults of the release commit come from `make test` in the fresh clone above. Since commit 7bcd642 the script copies every file but `build/` outside a checkout of its own, and `make faults` in a `git archive` with that script passed (13 caught, F07, F08 and F13 equivalent, 7 min 38 s) |
| `make tb-lock`, run again the next day | passes, see below |

`make tb-full` reported `t_ptp_lock` as not run at its start, with the reason written in
`tests/cases/full.list`, and so exits with status 1 however the other tests end. The machine of
that run was replaced before the result of `t_trace_full` had been read, so `t_trace_full` was
run again alone, with the runner of `make tb-full` (`--only t_trace_full`, one job), on a fresh
`git archive` of f631050 from 11:31 to 13:12 UTC the next day. The other rows come from the
first run. This is the first run of `t_trace_full` at the design's capture interval. The earlier one ran at
the CI interval on the RTL of f6a535d, before the registered trace request.

| Full-length test, 25,000 slots | Wall time | Result |
|---|---|---|
| t_smoke | 1,361 s | pass, 16,360 pin samples bit for bit, 44 launches at 4,002.11 to 4,002.15 ns |
| t_holdover | 1,955 s | pass |
| t_r1_holdover_step | 2,111 s | pass |
| t_dac_loss | 4,390 s | pass |
| t_trace_full | 6,051 s | pass, 315,122.3 us of capture at 97.05 % SDRAM efficiency, 7,864,320 samples of port 2 in the sample area with 0 differing, 8,253,115 pin samples bit for bit, 22,420 launches at 3,997.905 to 4,003.114 ns |
| t_ptp_lock | none | not run: about 50 to 60 s of simulated time, about 250 hours at 62 us per second |

## CI rehearsals with the checks side by side

`make test` ran every check one after the other, and a fresh clone of commit b5340a9 under
`.ci/run` (`env -i`, empty HOME, 15 jobs, packages already installed) passed in 1,199 s. Of
these, synthesis and packing took 191 s and the planted faults 285 s after the testbench stages,
although they share no file with them (each fault runs in a copy of its own). `make test` now
runs them beside the other checks, keeps their output in `build/test-beside.log`, prints it at
the end and fails if either side fails. It was seen failing with a missing target on either side
and on both. A first form passed with a failing main side, because the shell's `-e` does not stop
at a failed `&&` list, and was fixed before the runs below.

| Run | Commit | Installation | Result |
|---|---|---|---|
| checks in a row | b5340a9 | packages already installed | passes in 1,199 s |
| checks side by side | 2731caa | packages already installed | passes in 726 s |
| checks side by side | f6d2f1a | RISC-V toolchain, picolibc and SciPy removed first, reinstalled by `.ci/run` in 15 s from the machine's package cache | passes in 817 s (13 min 37 s) |
| checks side by side | 9de9802 | packages already installed | passes in 790 s |
| checks side by side | c55880f | packages already installed | passes in 852 s, beside `make unit-trace-full` |

In the run on f6d2f1a the CI set passed 34 tests with `t_ptp_lock` as its listed miss in 189 s
of wall time, `make tb-lock-ci` passed, the planted faults gave 13 caught with F07, F08 and F13
equivalent, and `t_ptp_timestamps` gave -6.00 ns for receive and +4.75 ns for transmit. The run
on 9de9802 holds the race fix of the 1588 clock bench (`runs/unit`) and gave the same results,
the CI set in 173 s. The timing path bench (`make tb-lock`, one core) ran beside the first two
runs, and the second also shared the machine with the unit bench runs of `runs/unit`. A machine
whose package cache is empty downloads the packages as well, which these runs do not include.

## CI rehearsal on a new machine, commit b4050b1

`.ci/run` in a fresh clone of b4050b1 under `env -i` with an empty HOME, on a new 15-core
machine that had none of the packages installed, from 12:00 to 12:32 UTC. The RTL, model,
firmware and tests of b4050b1 are those of f631050. A first attempt of the same command, on
70038de, stopped after 31 s at the check for pytrellis: the library sits beside `ecppack`'s
install on this machine and on no Python's path, and the check's glob also picked up
`python3.11-config`. The check now looks in that folder, as `flow/multipliers.py` does, and was
seen to fail with `TRELLIS_LIB` set to a missing folder.

| Quantity | Result |
|---|---|
| `.ci/run` | passes in 1,891 s (31 min 31 s), the package installation included |
| CI set, 15 jobs | 34 passed, `t_ptp_lock` its listed miss, 315 s of wall time |
| `make tb-lock-ci` | passes (64 s) |
| planted faults | 13 caught, F07, F08 and F13 equivalent and not caught, as listed |
| `t_ptp_timestamps` | receive timestamps -6.00 ns and transmit timestamps +4.75 ns from the pins on average |

The machine ran `t_trace_full` (one core) and a model run beside it.

## Timing path at the design's constants

`make tb-lock BUILD=build JOBS=3 LOCK_STEP=servo_sample LOCK_LIMIT_US=1500000 LOCK_TO_LIMIT=1`
on a `git archive` of commit f631050, from 14:11 to 16:42 UTC, the longest part of the sequence
that fits in 4 hours at the bench's speed (`tb/README.md`, Timing path bench). The machine also
ran the release route and the model runs for part of that time.

| Quantity | Result |
|---|---|
| simulated time | 1.5 s in 8,798 s of wall time (170.6 us per second) |
| first Delay_Resp | 0.280 ms after the grandmaster started |
| first entry of `servo_sample` | 876.030 ms, one entry for 12 exchanges |
| exchange | 12 Sync, 12 Delay_Req, 12 Delay_Resp, each Delay_Req at most 152.9 us after its Follow_Up |
| DPLL | 1,500 captures, 1,500 messages and 1,500 trace records equal to the model, 37,485,614 slots of the timebase compared |
| capture latch | 359 to 385 captures for each of the four dither values, mean waits 3.937 to 4.177 ns, quantization bias -0.031 ns |
| 1588 clock | not yet set at the end: the firmware measures the frequency for 4 s before its first `TOD_SET` |

The same run on commit 89f7b40, before the merged modules and the new stamp constants, gave the
same steps at the same times in 10,103 s (148 us per second).

`make tb-lock BUILD=build JOBS=4 LOCK_STEP=servo_sample LOCK_LIMIT_US=2300000 LOCK_TO_LIMIT=1`
then ran on a checkout of commit 8023f54 (RTL, firmware and testbench of f631050) on a new
machine, from 18:15 to 20:17 UTC, beside the fourth release route, three CI rehearsals and the
unit bench runs of `runs/unit`. It reached 2.3 s, the longest part that fits in 4 hours at the
speed of the first run, and passed.

| Quantity | Result |
|---|---|
| simulated time | 2.3 s in 7,196 s of wall time (321.5 us per second, Verilator's report) |
| first Delay_Resp | 0.280 ms after the grandmaster started |
| entries of `servo_sample` | 2, the first at 876.030 ms, for 19 exchanges |
| exchange | 19 Sync, 19 Delay_Req, 19 Delay_Resp, each Delay_Req at most 153.6 us after its Follow_Up |
| DPLL | 2,300 captures, 2,300 messages and 2,300 trace records equal to the model, 57,484,750 slots of the timebase compared |
| capture latch | 544 to 604 captures for each of the four dither values, mean waits 3.987 to 4.218 ns, quantization bias -0.053 ns |
| 1588 clock | not yet set at the end, as in the first run |

The bench ran 1.9 times as fast on this machine as on the machine of the first run, so its
speed depends on the machine more than on the load beside it. At 321.5 us per second the first
`TOD_SET` at 4 s would need about 3.5 hours, DPLL lock (about 37 s of simulated time) about
32 hours and the whole sequence about 48.

PTP lock (36.175 s in the model loop of the release commit), DPLL lock, holdover and recover at
the design's constants were not reached in RTL. At the speed of the first run DPLL lock needs
about 60 hours of wall time and the whole sequence about 90.

## Full-length top level for release 1.2, commit 1400f6c

`make tb-full JOBS=6` in a clone of 1400f6c, whose RTL is that of 097fe39 without the capture
latch's buffer (a wire in simulation), ran from 08:34 to 09:55 UTC beside the other runs of the
release. Every test of `full.list` passed at the design capture interval, `t_ptp_lock` reported
not run as before:

    PASS t_trace_full           4622.6 s  passed
    [383249978.303 ns] capture of 315032.7 us, SDRAM efficiency 97.05 %
    [398291579.055 ns] sample area: 7864320 samples of port 2 stored from its output 14, 0 differ
    checked: 22420 launch-to-pin latencies, 3996.756 to 3999.408 ns
    5 passed, 1 failed, 1 of them not run

`t_smoke` took 699.4 s, `t_holdover` 1,275.7 s, `t_r1_holdover_step` 1,345.8 s and `t_dac_loss`
2,727.6 s. Each board reset now waits for the receive eye calibration (about 0.22 ms).

## Lock bench without `--timing` after the calibration wait changed

On 696b6af the log of `make tb-lock-ci` on the bench without `--timing` differed from the
`--timing` lock bench's (`LOCK_BENCH=timing`) in one line:

    < [  228562.457 ns] receive eye calibrated at tap 40, 218.4 us after the sys_clk reset
    > [  229567.878 ns] receive eye calibrated at tap 40, 219.4 us after the sys_clk reset

Commit 30aa212 had made the CI bench wait for the frames queued when the calibration ends instead
of an empty PHY queue, and the sequence of `tb/notiming/lock_sequence.svh` still drained the
queue. It now waits as the CI bench does (58bf552), and the two logs are equal line for line but
for the command line and speed report. `make tb-dpll-lock-ci` passes, and `make host-test
HOST_BENCH=notiming` passes 14 of 14 on the changed PHY model. The whole-sequence run below was
started before this change and keeps its own simulator.

## Whole lock sequence through the core

`make tb-lock LOCK_STEP=track LOCK_LIMIT_US=60000000 LOCK_TO_LIMIT=0` runs `t_ptp_lock` on the
bench without `--timing` (profile-guided build) from the first Sync through PTP lock, DPLL lock,
holdover and recover to track at the design's constants with the firmware of f742b76, and saves
every second of simulated time. Each step is printed when it is reached. The checks, the
comparison of every capture, DPLL message and trace record with the model among them, count as the
run goes and are printed when it ends, together with the figures of the largest ratio change per
message and the launch error.

### Run on 014c4cb

A clone of 014c4cb, whose RTL is that of 097fe39 and whose bench and firmware are those of the
release, started at 10:58 UTC on a new 15-core machine. The test runner then kept a test's output
in memory until the test ended, so the run was stopped at 12:16 after its save at 7 s, which left
the log of its first 6 s, and continued from that save with `LOCK_RESUME=last` on the same
simulator under the runner of 3d83104, which writes the log as it comes. The harness flushes the
output at every save.

    [  229567.878 ns] receive eye calibrated at tap 40, 219.4 us after the sys_clk reset
    [ 1389286.738 ns] step first_sync reached 0.280 ms after the grandmaster started
    [877179286.738 ns] step servo_sample reached 876.070 ms after the grandmaster started
    restore: .../saves/lock-path/00007000.000ms at 7000.000 ms
    [22895259304.276 ns] step ptp_lock reached 22894.150 ms after the grandmaster started
    [22962103220.050 ns] DPLL acquire to track
    [22962103360.048 ns] ports released
    [23986149304.276 ns] step dpll_lock reached 23985.040 ms after the grandmaster started
    [24897185867.244 ns] DPLL track to holdover
    [24897189304.276 ns] step holdover reached 24896.080 ms after the grandmaster started
    save: 27000.000 ms to .../saves/lock-path/00027000.000ms

| Figure | Result |
|---|---|
| first Sync to PTP lock through the core | 22.894 s (22,894.150 ms after the grandmaster started, first Sync answered at 0.280 ms), with the offset inside 40 ns at lock |
| PTP lock to DPLL lock | 1.091 s (bar 60 s), DPLL in track 67.9 ms after PTP lock |
| DPLL lock to holdover | 0.911 s, the grandmaster silenced at DPLL lock and the firmware's Sync time-out 1 s |
| holdover to recover | not reached by 27 s, 1.9 s after the grandmaster returned at 25.096 s |
| checks, ratio change per message, launch error from PTP lock | not printed, the run has not ended |

The model loop's lock case gave PTP lock 31.175 s after the first Sync on f742b76, and the cause
of the difference was not examined. The run simulated one second in 8 to 12 minutes, 1.4 to
2.1 ms per second, slower while the other runs of the day loaded the host. It had saved 27 s by
16:10 UTC and was left running. Its saves lie in the build folder of the clone, with the commit,
firmware image and simulated time of each, and a later run continues from the last one with
`make tb-lock LOCK_STEP=track LOCK_LIMIT_US=60000000 LOCK_TO_LIMIT=0 LOCK_RESUME=last` in that
clone. In `t_dpll_lock` the DPLL entered recover within a millisecond of the grandmaster's
return, because there the testbench reports PTP to the DPLL. Through the core
recover waits for the firmware, which had not written it 1.9 s after the return.

### Earlier runs

In the previous session a run on the RTL of ed3089c had saved 12 s of simulated time by
10:23 UTC, and one on c7d85dd, before the receive calibration, 18 s. Both were stopped by the end
of that session, and their saves were lost with that machine, because they lay in its build
folder. The first run, on 7820d00, stopped at its first save because the saves folder did not
exist (`save: cannot create`), which c7d85dd fixed in the Makefile and c53b952 in the harness.

## CI rehearsal on commit 7b4a42c

`.ci/run` in a fresh clone of 7b4a42c under `env -i` with an empty HOME and the system PATH, from
10:54 to 11:11 UTC, beside the coverage and netlist smoke runs. It holds the shared netlist reading
of the crossing check (cc961e8) and the README and records of release 1.3.

    46 passed, 2 failed
    5 of 5 logs equal
    make test: every check passed
    Elapsed (wall clock) time (h:mm:ss or m:ss): 16:51.73

The CI set gave the two listed misses again, the host-level tests 14 of 14, the host unit tests
120 of 120 and the planted faults 13 caught and 3 equivalent.

## CI rehearsal for release 1.3, commit 10d74b7

`.ci/run` in a fresh clone of 10d74b7 under `env -i` with an empty HOME and the system PATH, from
10:00 to 10:17 UTC, beside the second crossing run of the route and the full-length set on the
bench without `--timing`.

    KNOWN MISS t_ptp_lock
    KNOWN MISS t_trace_stale
    46 passed, 2 failed
    5 of 5 logs equal
    make test: every check passed
    Elapsed (wall clock) time (h:mm:ss or m:ss): 16:29.03

The CI set passed 46 of 48 in 178 s with 15 jobs, with the two listed misses. The host-level tests
passed 14 of 14, the host unit tests 120 of 120, the short form of `t_dpll_lock` in 119.3 s, the
five full-length tests at the CI interval with logs equal to the CI set's, the planted faults with
13 caught and 3 equivalent, the new seed summary self-test 11 of 11, and the silicon synthesis
(363,685 cells, 38,860 flops, 3 latches in the clock gate). `t_ptp_timestamps` measured receive
timestamps -1.17 ns and transmit timestamps +3.75 ns from the pins on average over its 12 frames
(-5.58 and +3.92 ns on 097fe39).

## Full-length set on the RTL of release 1.3

`make tb-full JOBS=3` (the full top level without `--timing`, design capture interval) on the
working tree of 8fcc7a7's RTL, in a build folder of its own, from 10:03 to 10:19 UTC beside the CI
rehearsal. Its logs were not compared with the `--timing` bench's at this length.

    NOT RUN t_ptp_lock
    PASS t_r1_holdover_step      229.7 s  passed
    PASS t_holdover              206.2 s  passed
    PASS t_dac_loss              457.4 s  passed
    PASS t_smoke                 135.9 s  passed
    PASS t_trace_full            900.1 s  passed
    5 passed, 1 failed, 1 of them not run

`t_trace_full` captured 315,028.2 us at an SDRAM efficiency of 97.05 %, with 7,864,320 samples of
port 2 stored and none differing, 8,253,303 pin samples compared bit for bit and none differing,
and 22,420 launch-to-pin latencies of 3,998.005 to 4,003.114 ns.

## Coverage, netlist smoke test and four-state runs on the RTL of release 1.3

Run with `JOBS=3` on the working tree of 8fcc7a7's RTL from 10:31 UTC, each in a build folder of its
own, beside the full-length set and the CI rehearsal.

| Target | Result | Wall time |
|---|---|---|
| `make coverage` | 94.6 % of RTL lines (3,568 of 3,772), 46 of 48 tests passing with `t_ptp_lock` and `t_trace_stale` listed; the summary failed once on `usb_port.sv` line 306, the branch where `command_ready` is low, which the CI set no longer reaches because the port now leaves reset after the FIFO's write end; with that line named, the summary of the same run passes | 1,815 s |
| `make netlist-smoke` | `t_smoke` passes, 0 of 4,282,122 netlist pin and bus samples differ from the RTL | 1,753 s |
| `make icarus` | no unknown output or bidirectional pin in 2,499 cycles after reset | 24 s |
| `make icarus-silicon` | firmware loaded through the bridge, 2 Delay_Req answered, every port launched 4,023.5 ns after its tag, no unknown pin or control output in 170,258 cycles | 1,067 s |

## `t_trace_stale` with the trace unit's clears brought in through flops

The trace unit's crossing clears (04c281e) reach `sdram_clk` two or three cycles after a PLL C
unlock. The test catches a read burst in the first cycle in which it is held for the controller
and then cuts the read. The idle controller takes such a burst in the next cycle, before the
clear arrives, so the burst is taken, its words are discarded by the readout side's clear, and
none runs stale:

    check failed [ 5512761.352 ns] cut trace read: 1 bursts kept after the usb_clk reset
    check failed [ 5534043.818 ns] trace read after the cut one: 256 of 256 bytes differ from the SDRAM after byte 2048
    [ 5512761.352 ns] cut trace read: 5 bursts kept (2048 bytes), 0 dropped stale, 509 data bytes received
    check failed [ 7887244.401 ns] no burst dropped stale in 3 cut trace reads
    [ 7972192.617 ns] first trace read after the stale burst: 1024 bytes read through the bridge, 0 differ

The host received only bytes of bursts taken before the cut, in order. The read that follows
without a new `READ_ADDRESS` starts after the discarded burst, where the test expects it after
the last burst delivered, so all 256 of its bytes differ; the specification (Trace and SDRAM,
Resets) has the host write `READ_ADDRESS` again before it repeats a read, and the reads from a new
`READ_ADDRESS` were exact.
Two changes of the stimulus were tried on the CI bench. Waiting for a burst held behind a due
refresh found none in 200 us of reading in three attempts, because a burst is held for one cycle
and a refresh is due for a few cycles every 7.5 us. Forcing the controller's refresh due in the
held cycle made it refresh with a bank open, which the SDRAM model rejects. The test therefore
stays unchanged and is listed in `tests/cases/known_misses.list`. The stale drop itself is
reached by the trace unit bench, which holds a burst behind a read burst (5 stale reads dropped).

## CI rehearsal on commit 587efe2

`.ci/run` in a fresh clone of 587efe2 under `env -i` with an empty HOME and the system PATH, from
15:03 to 15:16 UTC beside the whole lock sequence. It is the first rehearsal with the comparison of
the full-length tests at the CI interval inside `make test`.

    5 of 5 logs equal
    make test: every check passed
    Elapsed (wall clock) time (h:mm:ss or m:ss): 13:10.45

The five tests took 22 s of wall time with 15 jobs (10.3 to 22.3 s each) after the CI set, which
passed 47 of 48 with `t_ptp_lock` the listed miss in 151 s. The host-level tests passed 14 of 14
and the planted faults gave 13 caught and 3 equivalent. The whole of `.ci/run` took 13 min 10 s
against 11 min 16 s on 7d472fe two and a half hours earlier, which also covers the build of the
new bench's simulator.

## CI rehearsal on commit 7d472fe

`.ci/run` in a fresh clone of 7d472fe under `env -i` with an empty HOME and the system PATH, from
12:34 to 12:46 UTC, on a new machine where the same apt and pip commands had run at 10:40, beside the
whole lock sequence and another simulator build at a load of 6 to 9. It holds the one SDRAM model of
2761423 and the test runner that writes its logs as it goes (3d83104).

    Elapsed (wall clock) time (h:mm:ss or m:ss): 11:15.80
    make test: every check passed

The CI set passed 47 of 48 with `t_ptp_lock` the listed miss in 151 s with 15 jobs, the host-level
tests 14 of 14, the planted faults 13 caught and 3 equivalent, and the silicon synthesis.

## CI rehearsal on commit 17c0170

`.ci/run` in a fresh clone of 17c0170 under `env -i` with an empty HOME, from 10:01 to 10:14 UTC,
beside the two whole lock sequences and the full readout on the bench without `--timing`, at a
load of 3 to 6. It holds the lock bench's changed calibration wait of 58bf552.

    Elapsed (wall clock) time (h:mm:ss or m:ss): 12:54.54
    make test: every check passed

The CI set passed 47 of 48 with `t_ptp_lock` the listed miss in 149 s with 15 jobs, the host-level
tests 14 of 14, the host unit tests 120 of 120, the planted faults 13 caught and 3 equivalent, and
the short form of `t_dpll_lock` in 90.2 s.

## CI rehearsal for release 1.2, commit 097fe39

`.ci/run` in a fresh clone of commit 097fe39, under `env -i` with an empty HOME and the system
PATH, from 08:52 to 09:13 UTC, with the packages already on the machine. Beside it ran the full
host readout, two whole lock sequences, `make tb-full` with six jobs and the netlist smoke test,
and the load of the 15-core host was 12 to 20.

    Elapsed (wall clock) time (h:mm:ss or m:ss): 20:18.62
    make test: every check passed

The CI set passed 47 of 48 with `t_ptp_lock` the listed miss in 288 s of wall time with 15 jobs,
the eight receive eye tests, `t_regmap_unused`, `t_bus_arbitration` and the three coverage tests
among them. The shortened timing path bench passed on the bench without `--timing`, the
host-level tests 14 of 14, the host unit tests 120 of 120, the planted faults 13 caught and 3
equivalent, the short form of `t_dpll_lock` in 93.1 s and the silicon synthesis with

    silicon_check: PASS, no latch outside the clock gate, no initial value, no FPGA primitive

The rehearsal of 9e69dec an hour earlier, on a host at a load of 13 to 20, took 25 min 48 s and
failed only `tb-lock-ci`, whose bench without `--timing` did not yet send the calibration frames
(fixed in 3535290).

## CI rehearsal for release 1.1, commit 828150d

`.ci/run` in a fresh clone of commit 828150d, under `env -i` with an empty HOME and the system
PATH, from 02:48 to 03:02 UTC, with the packages already on the machine. Beside it ran the
timing path run to 5.5 s, the full host readout, the out-of-context units and the accuracy run,
so four to five cores were taken.

    real    14m27.756s
    make test: every check passed

The CI set passed 34 of 35 with `t_ptp_lock` the listed miss, the shortened timing path bench
passed, the host-level tests 14 of 14, the planted faults 13 caught and 3 equivalent, and the
short form of `t_dpll_lock` in 214.6 s beside synthesis and the planted faults.

## Timing path from the first Sync to 5.5 s on the clock loop

`make tb-lock JOBS=4 LOCK_LIMIT_US=5500000` (`LOCK_STEP=servo_sample`, `LOCK_TO_LIMIT=1`) on a
`git archive` of commit d216f6b, which holds the clock-loop bench and the firmware of f742b76,
from 00:49 to 03:50 UTC beside the other runs of the release. 5.5 s was chosen as the part of the
sequence that fits in the hours left to the session at the clock loop's measured 438 to 526 us
per second; at 540 us per second four hours would have reached about 7.8 s.

| Quantity | Result |
|---|---|
| simulated time | 5.5 s in 10,656 s of wall time (540.8 us per second, Verilator's report) |
| first Delay_Resp | 0.280 ms after the grandmaster started |
| entries of `servo_sample` | 5, the first at 876.060 ms, for 44 exchanges |
| exchange | 44 Sync, 44 Delay_Req, 44 Delay_Resp, each Delay_Req at most 154.1 us after its Follow_Up |
| DPLL | 5,500 captures, 5,500 messages and 5,500 trace records equal to the model, 137,481,312 slots of the timebase compared, ports still held |
| 1588 clock | -66,419 ns from the grandmaster at the end, set by the firmware after its 4 s frequency window and still being pulled in |
| clock loop | 13,253,870,720 clock edges, 11,014,255,189 evaluations |

The run passes beyond the firmware's first `TOD_SET`, which the 2.3 s run did not reach. PTP lock
comes at about 31 s in the model loop of f742b76 and the sequence reaches track after recover at
about 55 s, so at 540 us per second the rest needs about 26 hours.

## Whole sample area through the host library

`make host-trace-full JOBS=8` in a clone of 1cce13e (the RTL and testbench of release 1.1 with
the clock-loop CI simulator) ran from 04:33 to 09:57 UTC, 5 h 23 min, beside the work of the day.
The capture of port 1 filled the 30 MB sample area with `FULL` set and `INTERRUPTED` clear at
about 05:13, and the readout through the bridge chip model at the pins wrote its trace file at
about 6 to 7.5 MB an hour until 09:48. The records, the testbench's own dumps and the decoding
followed, and the test passed:

    full trace: 68866 records, 7864320 samples read and decoded, 71008862 pin samples compared, 2844.2 ms simulated
    checked: host link, 1 sessions, 3605 bytes to the design, 32561922 from it, 7 testbench commands (0 refused), 0 DELAY_TRIM writes followed, 71008862 pin samples compared
    checked: 71104 DPLL captures, 71104 DPLL messages and 71104 trace records equal to the model
    checked: 21432 launch-to-pin latencies, 3998.294 to 4000.567 ns
    PASS full_trace.FullTraceTest.test_whole_sample_area (19147 s)

The samples are exactly one run of the port's output as the testbench saw it, each decodes in
the CSV to the value that memory holds, and the records are one run of those given, with no gap
and none lost. The simulator ran at 151.5 us of simulated time per second. The RTL of this run
precedes the receive eye calibration and the decoder fix of release 1.2, which change the
register bus's answer to unaligned addresses but neither the trace unit nor the USB bridge.

The same test on the release 1.2 RTL ran on the full top level without `--timing`
(`make host-trace-full HOST_BENCH=notiming JOBS=6`) in a clone of 014c4cb, whose RTL is that of
097fe39, from 10:57 to 12:24 UTC beside the whole lock sequence at a load of 2 to 4. It passed in
1 h 26 min:

    full trace: 68879 records, 7864320 samples read and decoded, 71021025 pin samples compared, 2844.7 ms simulated
    checked: host link, 1 sessions, 3605 bytes to the design, 32562130 from it, 7 testbench commands (0 refused), 0 DELAY_TRIM writes followed, 71021025 pin samples compared
    checked: 71117 DPLL captures, 71117 DPLL messages and 71117 trace records equal to the model
    checked: 21432 launch-to-pin latencies, 3998.236 to 4001.419 ns
    - Verilator: $finish at 3s; walltime 5159.738 s; speed 551.496 us/s
    PASS full_trace.FullTraceTest.test_whole_sample_area (5176 s)

At 551.5 against 151.5 us per second it ran 3.64 times as fast as the clock-loop CI simulator of
1cce13e. It simulated 0.5 ms more than that run (2,844.7 against 2,844.2 ms) and holds 13 more
DPLL captures, messages and trace records, one per 40 us of capture interval. Which part of the
sequence took the longer time was not examined. The first run on this bench, on
d1ed8b4, had written 9,961,536 bytes of the samples at 09:44 UTC when its process was ended with
the shell that had started it, and left no result. The second, on 17c0170 from 10:05 UTC, was
lost with the machine at the end of that session.

An earlier run on 13e3ece started at 00:29 UTC, filled the area at about 01:33 and had written
12,124,224 of the 31.5 MB by 03:50, when that session ended. Its file was never decoded.

## DPLL lock from PTP sync at the design's constants

`t_dpll_lock` (`make tb-dpll-lock`, list `tests/cases/dpll_lock.list`, seed 26) runs the timing
path bench at the design capture interval with the testbench as PTP slave. The CPU is held, the
1588 clock is set to the grandmaster with `TOD_SET` and `TOD_STEP` at the oscillator's rate, and
`PTP_VALID` and `PTP_LOCKED` are written to `CONTROL`, as the CI tests do. The DAC clock is
50 ppm off. After DPLL lock and 20 captures of track, `PTP_LOCKED` is cleared as the firmware
clears it when the master falls silent, the DAC clock moves by 0.2 ppm over 200 ms of holdover,
and `PTP_LOCKED` is set again. Every DPLL message, mode, lock and trace record is compared with
the model DPLL fed with the RTL's captures.

The host was chosen as PTP slave because from the first Sync the firmware needs about 31 s of
simulated time to PTP lock (model loop), which the bench cannot reach in four hours. This start
leaves unshown, in RTL, the firmware's servo steering the clock while the DPLL acquires, its own
`CONTROL` writes at loss and return, and the step that it makes after a holdover (the model loop's
lock case shows all three).

The run was made with the simulator of commit caeff12 (RTL, firmware and testbench of f631050
with the new test) on the `--timing` bench, from 23:09 to 01:41 UTC, beside the other runs of
this record.

| Quantity | Result |
|---|---|
| simulated time | 2.42 s in 9,084 s of wall time (296 us per second) |
| DPLL lock after PTP sync | 1.090 s (bar 60 s), 1.024 s after the ports were released |
| holdover | entered at 1.112 s, held 200 ms, no exit while PTP was lost |
| recover | entered 0.99 ms after PTP returned, lock in track 1.088 s after the return |
| largest ratio change per message | 13,744 LSB from PTP loss through holdover, 13,744 LSB from the return through recover, against `STEP_LIMIT` 13,744 (the slew to `ravg` and the recover filter both reach the step limit) |
| phase loads | 2, both in acquire |
| DPLL | 2,421 captures, 2,421 messages and 2,421 trace records equal to the model, 60,501,507 slots of the timebase compared |
| capture latch | quantization bias -0.124 ns |

The CI form (`+dpll_short`, list `tests/cases/dpll_lock_ci.list`) stops before lock, with 8
captures of track, 10 of holdover and 20 of recover, about 107 ms of simulated time. It passed in
313 s on the `--timing` bench with 108 messages and trace records equal to the model, and runs in
`make test` on the clock-loop bench.

## Timing path bench on the clock loop

The timing path bench spent most of its time in Verilator's `--timing` scheduler, not in the
design. Every edge of the board clocks (`tb_clock`), of the PHY and of the three PLL models was a
coroutine resumed by the delay scheduler, and each PLL output edge went through a delay and a
nonblocking assignment. Uprobe counts on `t_ptp_lock` (2.6 ms, firmware running) gave 1,836
evaluations of the model per simulated microsecond, with 4.66 evaluations of the whole trigger
vector (about 140 triggers) in each.

Since commit 91838b1 the bench is built without `--binary`, and `tb/harness/clock_loop.cpp` is the
simulator's main. It keeps one lane per board clock, for the PHY and per PLL output, places every
edge with the same accumulated ideal time and the same rounding to the femtosecond as the delay
statements did, and evaluates the model only at the next instant where a lane or a process of the
test is due. `--timing` stays for the test sequence, the grandmaster and the USB host. At each
instant the testbench clocks go first and the PLL outputs after the model has settled, where the
nonblocking assignments of the PLL model put them. The board clocks have loads on their rising
edges only, so their falling edges go with the PLL outputs. The clocks start after the initial
blocks of time 0, so that `set_board_clocks` at time 0 sets the first period, as it did before.
`RPD_CLOCK_LOOP` selects this in `tb_clock.sv`, `rgmii_phy.sv` and the simulation model of
`rtl/wrap/rpd_pll.sv`, and no other build defines it.

### Profile

`perf record` at 2 kHz of `t_ptp_lock` to 9 ms with a Sync every 1 ms, on a `git archive` of
f6cd2e8 (before) and one of 0808880 with the files of 91838b1 (after), in the same hour. The two
trees hold the same RTL and firmware. The later testbench also compiles `t_dpll_lock` and sets
the loop gains in a task, which writes the same values at the design's capture interval. Symbols
were grouped by their source files in the generated code.

| Share of samples | Before | After |
|---|---|---|
| trigger vector evaluation | 26.5 % | 28.7 % |
| process resumption and delay scheduling | 29.1 % | 18.4 % |
| region dispatch with inlined logic (`eval_act`, `eval_nba`, `eval`) | 23.1 % | 21.5 % |
| clock processes (coroutine bodies before, the C++ loop and its DPI calls after) | 3.5 % | 13.5 % |
| scoreboard and model through DPI (`tb_slot`, `tb_message`, `tb_dpll_capture`) | 0.7 % | 1.2 % |
| design and other testbench processes | 16.3 % | 16.3 % |
| evaluations per simulated microsecond | 1,836 | 2,021 |
| trigger vector evaluations per evaluation | 4.66 | 2.70 |

The clock loop evaluates the model more often, twice at an instant where a PLL output toggles on
a rising reference edge, but each evaluation costs less. The scoreboard takes about 1 %, so the
slot-by-slot comparison was left as it is.

### Equivalence and checks

A probe module bound into both builds, and not committed, wrote the value of all twelve clocks,
RXD and the USB data at every instant of the first 300 us. The last value at each of the
415,961 instants is the same in both. The logs of `t_ptp_lock` are the same line for line,
timestamps to the picosecond included, over 20 ms with the design's Sync interval, over 9 ms with
a Sync every 1 ms and over the two 100 ms runs below (100 captures, DPLL messages and trace
records equal to the model in each). The three planted faults of the timing path fail the
shortened run on the clock loop:

    +tb_fault=timebase      ERROR slot 3000: timebase T 0000000002ee0000000001 r 4000000000 hold 1, model T 0000000002ee0000000000 ...
    +tb_fault=dpll_message  ERROR DPLL sent r 4000000001 step 0000000000000000000000 hold 1, the model sent nothing
    +tb_fault=capture       ERROR capture: cap_time 00000000493e0000000000 k 3, model 00000000493e0000000000 k 2

`make tb-lock-ci` passes in 19.1 s (`t_ptp_lock` to `servo_sample`, 13.6 ms), and
`make -C tb dpll-lock-ci` passes the short form of `t_dpll_lock` (107 ms) in 398 s, with 108 DPLL
messages, captures and trace records equal to the model. `make -C tb dpll-lock` on a `git archive`
of 7acbf62 passed the whole `t_dpll_lock` (2.42 s simulated) in 4,507 s, 537 us per second:

    figure: DPLL lock 1.090004 s after PTP sync (bar 60 s), 1.024000 s after the ports were released
    figure: DPLL in recover 0.990 ms after PTP returned, lock in track 1.087990 s after it
    figure: largest ratio change per message from PTP return through recover 13744 LSB (limit 13744)
    checked: 2421 DPLL captures, 2421 DPLL messages and 2421 trace records equal to the model

### Speed

Both builds ran `t_ptp_lock` with the design's Sync interval to 100 ms, two runs of each side by
side, from 00:35 UTC on a 15-core AMD EPYC host whose other jobs kept the load at 20 to 37. Each
process got about half a core, so the CPU time is the fairer figure.

| Build | CPU time | Per CPU second | Wall time | Per wall second |
|---|---|---|---|---|
| before, f6cd2e8 | 355.8 s, 354.4 s | 281 us | 667 s, 669 s | 150 us |
| clock loop, 0808880 with the files of 91838b1 | 224.1 s, 224.4 s | 446 us | 530 s, 530 s | 189 us |

Two shorter pairs ran side by side on the same host with wall and CPU time equal.

| Run | Load | Before | Clock loop | Ratio |
|---|---|---|---|---|
| 20 ms, 00:16 UTC | about 12 | 337 us/s | 526 us/s | 1.56 |
| 30 ms, 01:34 UTC | 7 to 9 | 259 us/s | 438 us/s | 1.69 |

The clock loop is 1.56 to 1.69 times as fast, and the speed of both builds moves by a fifth with
the state of the host. At 438 to 526 us per second the lock sequence from the first Sync to
track (50 to 60 s) needs 26 to 38 hours, DPLL lock alone (about 37 s) 20 to 24 hours, and the
2.3 s of `make tb-lock` about 80 minutes.

### Tried and not kept

| Change | Result, us per CPU second side by side |
|---|---|
| PLL outputs through a nonblocking assignment inside one evaluation per instant | 362 against 475, slower |
| no evaluation at a PHY data point unless a byte is marked or the queue empties | 468 against 473, with 12 % fewer evaluations |
| profile-guided optimization of the C++ (`-fprofile-use` after a 3 ms run) | 537 against 540 |
| `-O3` for the C++ in place of `-O2` | 397 and 419 against 416 and 418 |

The first and third rows ran without the firmware image in the working folder, so the core did
not run its program; the core costs about 1 % of the time.

`--threads 2` needs the thread count in the loop's context, which `LOCK_THREADS` now passes, and
then gave the same log at 222 against 599 us per wall second for one thread (10 ms side by side,
02:29 UTC, load about 4), so the bench stays on one thread. `-O3` and `--x-assign fast` for
Verilator stay as before.
Most of what is left is the trigger vector and the process scheduling of `--timing`, which the
test sequence, the grandmaster and the USB host still need. A bench without `--timing`, with those
clocked or in C++, was not built.

## Timing path bench without `--timing`

The clock loop left most of the time of the timing path bench in Verilator's trigger and process
scheduling for the test sequence, the grandmaster and the USB host. The bench of `tb/notiming`
has no delay of its own: those models and the test sequence are called back by the loop at the
instants they ask for, the PLL model's input-loss check included, and the simulator is built with
`--no-timing` and `--savable` (`tb/README.md`, Timing path bench). The lock targets run it since
commit b5eacb4.

### Equivalence and checks

On the tree of commit 58ac81e, the logs of `t_ptp_lock` to `servo_sample` with a Sync every 1 ms
(9.18 ms, `make lock-path-ci`), of the short `t_dpll_lock` (107 ms, `make dpll-lock-ci`) and of
`t_ptp_lock` from the first Sync to 1.4 s at the design's Sync interval are the same on both
benches line for line, timestamps to the femtosecond included, apart from the source line of
`$finish` and the speed report. The clock loops placed the same 22,115,191, 258,147,860 and
3,372,997,406 clock edges. The `--timing` bench evaluates the model once more at time 0, before
the first clock edge, so its counts of evaluations are one higher. Over the 1.4 s both benches
report 1,400 DPLL captures, 1,400 messages and 1,400 trace records equal to the model and
34,985,722 slots of the timebase compared. The three planted faults of the timing path fail
`lock-path-ci` on the new bench with the messages of the clock-loop bench:

    +tb_fault=timebase      ERROR slot 3000: timebase T 0000000002ee0000000001 r 4000000000 hold 1, model T 0000000002ee0000000000 ...
    +tb_fault=dpll_message  ERROR DPLL sent r 4000000001 step 0000000000000000000000 hold 1, the model sent nothing
    +tb_fault=capture       ERROR capture: cap_time 00000000493e0000000000 k 3, model 00000000493e0000000000 k 2

### Profile

`perf record` at 2 kHz of `lock-path-ci` on the `--timing` bench of 58ac81e and on the new bench
without its per-edge queues (the tree that d9e2c28 committed, before its `-O2` for the harness),
from 05:21 UTC, symbols grouped by their source in the generated code.

| Share of samples | Clock loop with `--timing` | Without `--timing` |
|---|---|---|
| trigger vector evaluation | 29.0 % | 40.6 % |
| process resumption and delay scheduling | 18.5 % | none |
| region dispatch (`eval`, `eval_act`, `eval_nba`, `eval_ico`) | 20.4 % | 19.1 % |
| clock loop, its exported functions and calls | 13.3 % | 24.3 % |
| design and testbench processes | 14.3 % | 9.9 % |
| scoreboard and model | 1.0 % | 2.1 % |
| runtime locks and message queue, allocation, other | 3.8 % | 3.9 % |

The first form of the new bench (58ac81e) spent about 13 % in `malloc`, `free` and the
construction of byte queues. Verilator inlined the test sequence, with a local byte queue for each
register command, into the `sys_clk` process, and the transmit monitor's frame close, with its
local queue, into the TXC process, so queues were built and freed at every edge. Without them the
CPU time of `lock-path-ci` fell from 10.0 to 9.0 s (single runs at 05:05 and 05:23 UTC). What is left is the trigger vector, about 70 edge and change expressions of the design
and the testbench evaluated at every instant, and the region dispatch.

### Speed

`lock-path-ci` (9.18 ms of simulated time) three times on each build in turn, from 06:20 UTC at a
load of 15 to 17 on the 15-core host, CPU time.

| Build | CPU time | Mean | Per CPU second |
|---|---|---|---|
| clock loop with `--timing` | 17.60, 19.98, 26.91 s | 21.50 s | 427 us |
| without `--timing` (`make test`) | 7.02, 8.73, 8.90 s | 8.22 s | 1,116 us |
| without `--timing`, profile-guided (`make tb-lock`) | 7.17, 8.35, 8.38 s | 7.97 s | 1,151 us |

`t_ptp_lock` from the first Sync to 1.4 s at the design's Sync interval (`+lock_step=servo_sample
+lock_run_to_limit`, 1.3996 s simulated), the `--timing` bench and the first form of the new
bench side by side from 05:15 UTC, the profile-guided build of d9e2c28 beside the second half.

| Build | CPU time | Wall time | Per CPU second |
|---|---|---|---|
| clock loop with `--timing`, 58ac81e | 3,213.8 s | 3,847.7 s | 435.5 us |
| without `--timing`, first form, 58ac81e | 1,761.9 s | 2,213.0 s | 794.4 us |
| without `--timing`, profile-guided, d9e2c28 | 1,158.4 s | 1,328.3 s | 1,208.3 us |

`make tb-dpll-lock` on a `git archive` of c53b952 (profile-guided build) ran the whole
`t_dpll_lock` (2.42 s simulated) from 06:55 to 07:24 UTC in 1,696.7 s of CPU time and 1,713.2 s of
wall time, 1,426 us per second, against 4,507 s on the clock loop of 7acbf62 in an earlier session.
It passed with the figures of that run:

    figure: DPLL lock 1.090004 s after PTP sync (bar 60 s), 1.024000 s after the ports were released
    figure: DPLL in recover 0.990 ms after PTP returned, lock in track 1.087990 s after it
    figure: largest ratio change per message from PTP return through recover 13744 LSB (limit 13744)
    checked: 2421 DPLL captures, 2421 DPLL messages and 2421 trace records equal to the model

On the long stretch the new bench is 2.77 times as fast as the clock loop. The short runs, where
the test sequence and the start-up take a larger share, gave 2.4 to 3.0. At 1.2 ms per second the
whole lock sequence (about 55 s simulated) needs about 13 hours and DPLL lock (about 37 s) about
8.5, against 26 to 38 and 20 to 24 on the clock loop.

### Tried and not kept

| Change | Result, CPU time of `lock-path-ci` |
|---|---|
| `-O3` for the C++ in place of `-O2` | 10.77 against 10.79 s, 05:35 UTC |
| `--threads 2` | 141.7 s of CPU and 110.3 s of wall time against 13.0 and 13.6 s, 05:33 UTC, same log |
| one pass over the clock lanes per instant instead of three | 11.08 against 8.22 s, 06:20 UTC, same evaluation count |
| profile-guided build of the model code only, harness at `-Os` | 6.82 against 6.32 s for the whole build guided |
| `--x-assign unique` in place of `fast` | 8.36 against 8.61 s, seven runs of each in turn from 06:54 UTC, within their spread of 6.8 to 10.7 s, same log |

The profile-guided build (`-fprofile-generate`, a run of `lock-path-ci`, `-fprofile-use`) gave
6.32 against 8.14 s at 05:40 UTC and 7.97 against 8.22 s at 06:20, a gain of 3 to 22 % that the
load of the host blurs. It is kept for `make tb-lock` and `make tb-dpll-lock`, where it costs one
more build and a 10 s run, and not for `make test`. `-O3` and `--x-assign fast` for Verilator stay,
and the harness and scoreboard are compiled at `-O2` instead of Verilator's `-Os` for user files,
which gave 7.77 against 8.14 s.

### Save and restore

A save holds Verilator's own serialization of the model, the loop's lanes and pending calls, the
state of `$urandom`, and the image of the scoreboard's allocations (`tb/README.md`). Each restored
run below continued from a save of the unbroken run, and `tb/notiming/compare_restore.py` compared
every line after the save's instant, the final counts and the loop's edge and evaluation counts.

| Run | Save | Restored run against the unbroken one |
|---|---|---|
| `t_ptp_lock` to `servo_sample`, 9.18 ms, 58ac81e | 4 ms | equal, 19 lines, 10 captures, messages and trace records equal to the model |
| `t_dpll_lock +dpll_short`, 107 ms, d9e2c28 | 50 ms | equal, 23 lines, through holdover, recover and the figures of the largest ratio change, 108 captures, messages and trace records |
| `t_ptp_lock` first Sync to 1.4 s, 58ac81e | 500 ms | equal, 20 lines, the `servo_sample` entry at 876.060 ms, 1,400 captures, messages and trace records, 34,985,722 slots |
| `make tb-dpll-lock`, 2.42 s, c53b952, resumed by `LOCK_RESUME=` from the run above | 1,000 ms | equal, 23 lines, every figure of DPLL lock, holdover and recover, 2,421 captures, messages and trace records, in 1,035.7 s of CPU time |

The run with saves gave the log of the run without them. A first form of the comparison began at
the first timed line after the save and failed the last row on the untimed line of the DPLL lock
figure, which was printed after the save. It now takes the end of the unbroken log, which must hold
every line timed after the save. A save of the 1.4 s run is 52 KB of model
state and 159 KB of harness state, the scoreboard image included. The comparison was seen to fail
once on a planted fault: with one digit of the saved random state changed, the restored
`t_dpll_lock` gave its first different line 8 lines after the restore, a register access
183 ns later. A restore with another seed was refused with both argument lists printed, and one
with a binary built with other flags was refused by Verilator (`different model`).

### Failed and fixed

`make tb-lock LOCK_STEP=track LOCK_LIMIT_US=60000000 LOCK_TO_LIMIT=0` on a `git archive` of
11c77af stopped after 887.7 s, at its first save (1 s simulated), because the folder above the
save folder did not exist and the save made only the last folder:

    save: cannot create /work/main/build/notiming-long/out/tb/notiming/saves/lock-path: No such file or directory
    FAIL t_ptp_lock              887.7 s  no result line, exit code 1

The lock targets make their save folders since c7d85dd, and since c53b952 a save also makes every
missing folder itself, seen with a save folder three levels below an existing one.

The build's rule against delays let a planted `assign #2` in a copy of `notiming/usb_host.sv`
build, because Verilator leaves `ASSIGNDLY` off by default and `-Werror-ASSIGNDLY` alone does not
turn it on. Since 00eb95e the rule enables it first, and each of three planted constructs fails
the build: `initial #5` (`%Error-STMTDLY`), `@(negedge usb_clkout)` inside a process
(`%Error-NOTIMING`) and `assign #2` (`%Error-ASSIGNDLY`). The design builds with the one waiver for
the DAC output delay, and `lock-path-ci` keeps its log. The same runs showed that the make of `tb-dpll-lock` builds the model library again
and with it the profile-guided simulator, which a restore from an earlier save would refuse, so a
run with `LOCK_RESUME` takes the simulator that is there (28f7821).

### After the receive eye calibration

The receive eye calibration of c8acfba sweeps the receive delay after every `sys_clk` reset and
needs frames to do it. The new bench had neither, and `lock-path-ci` failed on it ("no Sync
answered with a Delay_Req before the deadline"). Since 3535290 its PHY model is that of
`tb/rgmii_phy.sv` with every change at the pins delayed by the taps of `dut.u_rxd_delay`, and the
sequence sends the calibration frames after the board reset as `rpd_tb_tasks.svh` does. On the tree
of 3535290 both benches gave the same logs of `lock-path-ci` (calibrated at tap 40, 218.4 us after
the reset) and of `dpll-lock-ci`, apart from the `$finish` line and the speed report, in 7.6 against
20.8 s and 98.4 against 230.0 s of wall time. The loop of the new bench counts the PHY's delayed
changes among its clock edges (36,068 more in `lock-path-ci`), and it evaluates the model as often
as the `--timing` bench less one. Restores of `lock-path-ci` from saves at 0.1 and 0.2 ms, during the
sweep with delayed changes in flight, and at 5 ms gave the log of the unbroken run.

### Not run or not done

The whole lock sequence was not run on the new bench in this session. The full top level
(`make tb-full`, coverage, the netlist smoke test and the host link) keeps its `--timing` and
clock-loop simulators. The PHY model of the new bench takes the clock insertion and the data-valid
window of `tb/rgmii_phy.sv` (`+rx_insertion_ps`, `+rx_setup_ps`, `+rx_hold_ps`) with its code, but
only the default timing was compared with the `--timing` bench. The CI set was
not run again after `tb/harness/clock_loop.cpp` was split into `clock_loop.h` and the main, which
moved code only; `lock-path-ci` on the `--timing` bench gave the same log before and after.

## Top-level CI set on the clock loop

The full top level spends its time the same way. A profile of the first 70 s of `t_smoke` on the
CI simulator of 6216840 put 22.5 % into the trigger vector, 22.9 % into process resumption and
delay scheduling, 31.3 % into region dispatch with inlined logic, 1.8 % into the clock coroutines,
0.5 % into the scoreboard and 20.9 % into the design and other testbench processes. The CI
simulator is now built on the clock loop as well, and the DAC card and the SDRAM model need no
change, because they take their clocks from the design.

Both simulators were built from a `git archive` of 6216840, the second with the flags of the new
CI rule, and ran the CI set side by side with 6 jobs each from 00:57 UTC, at a load of 9 to 26 on
the 15-core host. Every test but `t_ptp_lock` passed on both, and `t_ptp_lock` was the listed known
miss. The log of every one of the 35 tests is the same line for line on both simulators, apart
from the command line and Verilator's speed report, the tests that stop and restart the DAC
clock, drift it and reset each domain included.

| CI simulator | Wall time of the set, 6 jobs | Sum of test times |
|---|---|---|
| `--timing` clocks | 647 s | 3,748 s |
| clock loop | 520 s | 3,046 s |

The gain on the full design is smaller than on the timing path, 1.23 times in the sum of test
times. Its profile has more of the time in region dispatch and in the design, which the loop
does not change, and the load moved during the runs, so single tests gained 1.24 to 1.99 times. The full-length, coverage, scaled PTP lock and netlist simulators keep their
`--timing` clocks and were not measured on the clock loop.

`make -C tb ci JOBS=6` with the new rule, on a `git archive` of be96a1b from 01:10 UTC at a load of
about 20, built the simulator and passed 34 tests with `t_ptp_lock` as its listed known miss, the
set in 268 s of wall time.

## Host link on the full top level without `--timing`

`t_host_link` runs on a full top level without `--timing` (`tb/notiming/rpd_host_tb.sv`, built with
`make -C tb build-host-notiming`), with the DAC card and the SDRAM model, on the clock loop and DPI
of the timing path bench. `make host-test HOST_BENCH=notiming` and `make host-trace-full
HOST_BENCH=notiming` use it. The default stays the CI simulator.

### Equivalence

Both simulators were built from a `git archive` of d1ed8b4, the new bench with the calibration wait
of `rpd_tb_tasks.svh` as committed with this record, and each ran the 14 host-level tests
(`host/tests/sim/run.py --jobs 3`) from 09:01 UTC. Every test passed on both, and
`tb/notiming/compare_host_logs.py` found every testbench log equal line for line, apart from the
command line, the socket path, the source line of `$finish`, Verilator's speed report and the
loop's counts. The same held for the tree of ed3089c from 08:52 UTC, before the calibration wait
changed. The script was seen failing on a copy of the logs with `(0 differ)` changed to `(1 differ)`
in one log and on a copy with one log removed.

    equal test_trace.TraceTest.test_capture_read_out_and_decoded.log (27 lines compared)
    14 of 14 logs equal

A short `full_trace.py` with `RPD_TRACE_PAGES=64` (64 KB of samples, 10.3 ms simulated) passed on
both with equal logs, 68,194 bytes read out through the bridge and 158,827 pin samples compared.

The checks of the new bench fail as those of the CI simulator do. With `RPD_SIM_PLUSARGS` set to
`+tb_fault=timebase`, `test_access_by_name` and `test_refused_write` failed on both simulators with
equal logs (`ERROR slot 3000: timebase T 0000000002ee0000000001 ...`, `FAIL t_host_link (4
errors)`). On the new bench `+usb_fault=oe_late` failed both tests on the USB host's check ("RD# low
without OE# low at this edge and the one before"), and `+tb_fault=owned_no_refusal` failed
`test_refused_write`.

### Speed

CPU time is Verilator's own figure for the simulator. Wall time of the set includes the host
library's processes.

| Run | Tree, start | CI simulator | Without `--timing` | Ratio |
|---|---|---|---|---|
| 14 host-level tests, wall time of the set, 3 jobs | d1ed8b4, 09:01 UTC | 108.9 s | 29.7 s | 3.66 |
| 14 host-level tests, sum of simulator CPU time | d1ed8b4, 09:01 UTC | 255.2 s | 69.3 s | 3.68 |
| 14 host-level tests, wall time of the set, 3 jobs | ed3089c, 08:52 UTC | 103.1 s | 29.0 s | 3.56 |
| `full_trace.py` of 64 pages, both side by side | d1ed8b4, 09:03 UTC | 153.5 us/s, 67.1 s CPU | 436.8 us/s, 23.6 s CPU | 2.84 |
| `full_trace.py` of 64 pages, both side by side | ed3089c, 08:57 UTC | 163.8 us/s, 62.9 s CPU | 558.7 us/s, 18.4 s CPU | 3.41 |

The load average of the 15-core host was 12 to 21 during these runs. The largest single gain,
4.3 times, was that of `test_capture_read_out_and_decoded` (135.3 against 584.4 us/s). At 437 to
559 us/s the whole sample area of `make host-trace-full` (about 1.9 s of capture and readout in
simulated time, 4 to 5 hours on the CI simulator) needs about 1 to 1.2 hours.

### Failed and fixed

The first build matched the CI simulator's logs in 12 of the 14 tests. The two tests that read the
trace memory through the bridge ended about 10 us early, and the samples read back were shifted by
one 16-bit word against those the testbench saw ("3844 stored samples are not exactly one run of
the 4612 seen"). Two causes were found with the SDRAM model's command log and a print of the USB
chip's state at each CLKOUT edge in both simulators.

- The chip's random pauses diverged at the first SDRAM read. `tb/sdram_model.sv` shows a random
  word for a delta cycle before the read data, and in the new model that draw went into a dead
  store, which Verilator removed with the `$urandom` call. It is now drawn into a public variable.
- Every read word reached the controller one clock late. The loop call wrote DQ through a function
  of the SDRAM module, and a write made by a function of another module that a DPI export calls
  does not wake the logic that reads it. The export now writes the SDRAM's outputs itself.

A third rule was added before these were found and is not what fixed them. Where a host read
begins to wait after the chip has settled its outputs, the `--timing` scheduler resumes the chip
first at the next edge, and the host counts the byte stored at it. The USB host model records when
it settles (`chip_settled_ns`), and the bench takes the order from it. A build with the host always
first gave the same 15 logs (the 14 tests and the 64-page trace), so no test exercises the rule.

The forwarded DAC clock reaches the card 1.25 ns after its edge through `rpd_io_delay`, which
`RPD_NO_TIMING` turns into a wire, so the bench delays it again by a loop call. The lock bench
needs no DAC card and had not met this. A build with the card on the undelayed clock passed the 14
tests, but the log of `test_h01_usb_reset_in_a_trace_read` counted one pin sample more (154,615
against 154,614 received).

### Not run or not done

The whole sample area through the host library was started on the new bench on d1ed8b4 at
09:05 UTC and ended with no result (section Whole sample area through the host library). Its run
on 014c4cb passed in 1 h 26 min, against the estimate of 1 to 1.2 hours. No MDIO PHY is attached to the new bench, and no
host-level test touches MDIO. A run driven through the socket cannot be continued from a save. The
new bench waits for the calibration frames as `rpd_tb_tasks.svh` does since 30aa212. The lock
bench's sequence drained the PHY queue instead until 58bf552 (section Lock bench without `--timing`
after the calibration wait changed).

## CI set with refused host writes and a stale trace read

Run twice by `tb/run_tests.py --jobs 4` on the simulator of the working tree of 04:47 UTC on
commit 3c7e17d, which holds the RTL of the refused host writes, the testbench changes of this
section and other uncommitted work of the checkout. Other jobs kept the machine at a load of 11
to 17 on 15 cores, so every wall time below is longer than on an idle machine. In both runs
every test passed except `t_ptp_lock`, its listed known miss.

    34 passed, 1 failed

| Test | Result | Note |
|---|---|---|
| t_owned_registers | pass | new: 9 host writes refused with status 0x03 and a bus error while a program spins, none reached its unit, the 1588 clock within 10 ns of the grandmaster, no step reported; with `HOLD` the rate of +0.25 ns a cycle gave 250 ns in 1,002 cycles |
| t_tod_masters | pass | the host's `RATE_ADJ` refused after the program's `EBREAK`, `RATE_ADJ` and `TOD_CTRL` refused while the snapshot program runs |
| t_trace_stale | pass | new: the cut read kept 4 bursts (2,048 bytes), 1 burst was dropped stale, the host had 509 data bytes, all equal to the SDRAM; the next three reads were exact |
| the other 31 | pass | `t_reset_usb`: reset after 37 of 208 command bytes (6 carried out, 4 answered) and after 66 of 200 (10 and 10); `t_reset_sdram`: 2 reads acknowledged in the reset |
| t_ptp_lock | known miss | as before |

No other test wrote a register that the firmware owns while the CPU ran: every test that plays
the PTP slave sets `HOLD` first, and only `t_tod_masters` had to change.

## Wall time of the CI set and the order of its tests

The runner hands tests to its pool in the order of its list, and a test runs as soon as a job is
free. In list order the longest tests come late: `t_mdio` is 27th and the three trim reset tests
31st to 33rd. The runner now sorts the list by a fourth field, the test's wall time in seconds,
longest first, and `tests/cases/ci.list` carries the times of the list-order run below.

| Run, 4 jobs, simulator of this section | Order | Test time | Wall time |
|---|---|---|---|
| runner of commit 3c7e17d, 04:53 UTC | list order | 4,032 s | 1,038 s |
| runner with the expected times, 05:14 UTC | longest first | 3,810 s | 973 s |

The second run met a lighter load (about 12 against 16), so its tests took 6 % less time, and
most of the 65 s between the two wall times comes from that. Placed on 4 jobs in list order, the
times of the second run give 1,000 s, so the order itself saved about 27 s there.

The 35 tests took 4,032 s of test time in the list-order run, the longest `t_dac_loss` (242 s),
`t_reset_sys` (212 s), `t_mdio` (205 s), `t_reset_res_soft` and `t_reset_res_pllb` (172 s each),
`t_delay_trim_reset_sys` (164 s), `t_ppm` (159 s) and `t_delay_trim_reset_pllb` (158 s). With
4 jobs the set is bound by its total time (1,008 s at best), so the order can gain little.
Placing the measured times on more jobs, in each order, gives the following. This is arithmetic
on the times of the list-order run and was not run.

| Jobs | List order | Longest first | Lower bound |
|---|---|---|---|
| 8 | 567 s | 517 s | 504 s |
| 12 | 417 s | 349 s | 336 s |
| 15 | 356 s | 310 s | 269 s |

At 15 jobs, as in the CI rehearsal of 1797461, the order saves 46 s by the times of the first run
and 25 s by those of the second, out of the 24 minutes 40 seconds of `make test`, which stays
above its 20-minute aim. No test was shortened.

## Checks shown failing on a bad input

Each check that the README's known issues then named as not seen failing, and each check of the new tests, was run once
with a bad input planted by `+tb_fault=`, with the test's seed and limit from
`tests/cases/ci.list`. The same tests passed without it in the CI set above. The faults force a
signal of the design or change what the test sends, and act only with the plusarg. The runs of
`t_reset_usb`, `t_mdio`, `t_reset_sdram` and `t_delay_trim` used a build of 04:11 UTC,
`trim_no_flush` the build of the CI set, `stale_no_reset` and `stale_words` builds of 04:30 and
04:41 UTC, and the others the final build of 05:35 UTC. Each build held the same RTL and the
fault's code as it stands.

| Test | Check | Bad input (`+tb_fault=`) | Failing line |
|---|---|---|---|
| t_reset_usb | no more commands answered than carried out | `usb_log_drop`: only the first two bus accesses of each batch are logged, as from a bridge that answers commands it never carries out | `usb_clk reset by SOFT_RESET: 4 commands answered, 2 carried out` |
| t_reset_usb | byte position of the reset | `usb_reset_early`: the PLL C unlock after byte 3, inside the first command | `usb_clk reset by a PLL C unlock: reset after byte 3, outside the batch` |
| t_mdio | MDC starts after the acknowledge | `mdio_early_start`: the station's start forced for one cycle before the first command | `MDIO read of PHY 1 register 2: MDC started before the command was acknowledged` |
| t_mdio | a board reset releases MDIO | `mdio_drive_in_reset`: the station's MDIO enable forced on through the reset | `MDC 0, MDIO 1, driven 1 20 ns after the board reset` |
| t_mdio | a board reset cuts a transaction | `mdio_reset_late`: the reset 40 us after the command, when the transaction has ended | `the transaction in progress was not cut by the reset` |
| t_reset_sdram | answer status bytes | `sdram_status`: `usb_err` forced to follow `usb_ack` during the batch, so every access is answered as refused | `SOFT_RESET not answered as done` and `trace STATUS read not answered as done` |
| t_delay_trim | launch to pin within 40 ns of `LATENCY_NS` plus the trim | `trim_latency`: `LATENCY_NS` written 4,060 before acquire ends | `four trims: port 0 launch to pin 4057.407 ns, required 4000.000 +- 40 ns` |
| t_delay_trim | the slot of the last sample seen | `trim_grid_unseen`: the slot looked for belongs to a burst tagged 1 s later | `port 0: the slot taking the last sample of the first burst was not seen` |
| t_delay_trim | second mid-burst launch at least 1 us after the write | `trim_write_late`: `DELAY_TRIM` written after the second burst launched | `second burst of port 1 launched -630 ns after the write` |
| t_delay_trim_reset_sys | no bridge access during the flush | `trim_no_flush`: the bridge's `quiet` forced for two `usb_clk` cycles after its reset, which ends the flush at once | `1 bridge accesses from a command sent right after the reset` |
| t_owned_registers | every check of a refused write | `owned_no_refusal`: the bus's `refuse` forced low | status 00 for 03 on all 9 writes, `CONTROL after a refused write: 0004 reads 00000002`, `1588 clock moved 251 ns against the grandmaster in 20 us after a refused RATE_ADJ`, `6 steps reported to the DPLL by refused writes`, `9 refused writes reached their unit`, `0 bus errors for 9 refused writes`, `HOLD cleared, then CONTROL: answered 00 00, 00 03 expected` |
| t_owned_registers | every check of a write with `HOLD` | `owned_always_refuse`: the bus's `cpu_hold` forced low | `HOLD, then CONTROL: answered 00 03, 00 00 expected`, `1588 clock moved 0 ns in 1002 cycles with 0.25 ns a cycle added`, `TOD_STEP of 1000000 ns with HOLD moved the 1588 clock by 0 ns`, `0 steps reported to the DPLL for TOD_STEP and TOD_SET`, `0 of 4 writes with HOLD reached their unit` |
| t_owned_registers | the core runs | `owned_halted`: an `EBREAK` instead of the spin loop | `CPU_STATUS with the spin loop running: 0c04 reads 00000032`; every refusal check passed with the halted core |
| t_tod_masters | the refused host writes | `owned_no_refusal` | `RATE_ADJ after the firmware's step: write of fff04584 to 0110 answered with status 00, 03 expected` and four more |
| t_trace_stale | a burst dropped stale | `stale_no_reset`: the read is not cut | `no burst dropped stale in 3 cut trace reads` |
| t_trace_stale | no burst kept after the reset, the pointer after the last burst kept | `stale_kept`: the scheduler's `read_dropped` forced low in the reset | `cut trace read: 1 bursts kept after the usb_clk reset`, `trace read after the cut one: 254 of 256 bytes differ from the SDRAM after byte 2048` |
| t_trace_stale | the reads after the stale burst | `stale_words`: the scheduler's `discard` forced to zero for 6 us from the reset, so that words read for the cut read reach the readout FIFO | `first trace read after the stale burst: 1018 of 1024 bytes read through the bridge differ from the SDRAM`, `trace read on from the last: 509 of 512 bytes differ` |
| every test | a bus error only with an acknowledge | `sdram_status` | `bus error to the USB bridge without an acknowledge` |

`sdram_status` forces `usb_err` to follow `usb_ack`, but the forced error was also seen outside
the acknowledge cycles, so the monitor of the last row fired 34 times beside the status checks.
A first form of `trim_no_flush` held `quiet` high until the host's flush ended. The parser then
dropped each command at its first gap between bytes, so no access followed and the check did not
fire, and the fault was shortened to two cycles. The checks that place the case of
`t_trace_stale` and its trace status and port hold checks were seen failing later, in the next
section.

## The last checks of t_trace_stale shown failing

Five more faults of `+tb_fault=` reach the checks of `t_trace_stale` that were not yet seen
failing. Each ran once on a CI build (capture interval 1,000 slots) of commit 8023f54 with these
faults added, RTL as on f631050, with the seed and limit of `tests/cases/ci.list`; the same build
passed the test without a fault in 44 s.

| Check | Bad input (`+tb_fault=`) | Failing line |
|---|---|---|
| `SAMPLE_POINTER` after the capture | `stale_short_capture`: the capture stopped after 20 us instead of 200 us | `SAMPLE_POINTER 2064 after a capture of 200 us` |
| a burst of the read held for the controller | `stale_short_read`: a read of 256 bytes, which leaves no burst to be held | `no burst of the trace read held for the controller within 200 us` |
| the reset falls after the first data | `stale_reset_early`: the PLL C unlock as soon as the command is sent | `cut trace read: 0 answer bytes, the reset fell before the data` |
| trace status after the stale burst | `stale_not_ready`: the trace unit's `ready` copy forced low for the status read | `trace status 00000000 after the stale burst` |
| no port hold during the stale read | `stale_port_hold`: the timebase's `tb_hold` forced high for 2 us | `ports were held during the stale trace read` |

Each fault also failed later checks of the test, as expected of a case that is not placed (for
example `no burst dropped stale in 3 cut trace reads`), and `stale_port_hold` first failed the
scoreboard's comparison of the hold with the model at slot 139,140. Every check of the top-level
tests has now been seen failing once on a bad input.

## Stale trace read at the top level

`t_trace_stale` captures 200 us of port 1, then sends a trace read of 8 KB from byte 0. Once 256
answer bytes have arrived, it waits for a read burst that the scheduler holds for the SDRAM
controller after at least one burst of the read was taken, and unlocks PLL C for 1 us. The
stale burst was reached: the trace scheduler's `read_dropped` pulsed once in the first attempt
(the test counts it by hierarchical name, because the unit has no counter of its own, and fails
if it stays at zero after three attempts). The read had kept 4 bursts (2,048 bytes), the host had
received 509 data bytes, each equal to the SDRAM model, and no burst was kept after the reset. A
read of 256 bytes without a new `READ_ADDRESS` then went on from byte 2,048, and reads of 1,024
bytes from byte 12,288 and of 512 bytes on from there returned the SDRAM's bytes. Only the route
through a `usb_clk` reset is reached. The interface forbids a write of `READ_ADDRESS` while a trace
read is in progress, and the bridge asks for a new read only after the last word of the previous
one, so the other two routes cannot be reached by a host that keeps the rules.

## CI set with every unit and the delay trim

Run by `make test JOBS=15` in a fresh clone of commit 1797461 with an empty HOME, as CI runs it,
on a machine shared with other jobs for about its first half. Every check passed in 24 minutes
40 seconds (1,480 s), against 21 minutes 41 seconds for the set before the seven new top-level
tests. An earlier fresh clone of commit aafd9f3 passed too, in 26 minutes 14 seconds with a
release route running beside it.

| Test | Result | Note |
|---|---|---|
| t_smoke, t_frames, t_reset_rx, t_reset_sys, t_reset_res_soft, t_reset_res_pllb | pass | |
| t_reset_tx, t_reset_sdram, t_reset_usb | pass | `t_reset_sdram` now sends its 16 reads in one transfer with the reset, and at least one is acknowledged in it |
| t_dac_loss, t_r1_boot_step, t_r1_holdover_step, t_r2_loss_in_holdover, t_r5_full_lead, t_r6_pointer_race | pass | |
| t_holdover, t_ppm, t_pllb_glitch, t_early_burst, t_holdover_drift, t_grid_gap, t_registers | pass | |
| t_trace_capture | pass | 605.4 us capture, 96.82 % SDRAM efficiency |
| t_ptp_timestamps | pass | receive timestamps -5.00 ns and transmit +5.75 ns from the pins on average, inside -15 to +5 and -4 to +12 ns |
| t_ptp_exchange | pass | 11 of 11 Sync answered with Delay_Req, each at most 152.9 us after its Follow_Up |
| t_mdio, t_cpu_window, t_tod_masters | pass | new: clause 22 frames at the pins, the CPU's host window, the failing case of review case T6 |
| t_delay_trim, t_delay_trim_reset_soft, t_delay_trim_reset_pllb, t_delay_trim_reset_sys | pass | new: the delay trim against the model and against moved tags at the pins, with three domain resets |
| t_ptp_lock | known miss | about 18 s of simulated time at the design's constants; passes scaled, below |

    32 passed, 1 failed

Without a trim the launch-to-pin latency lay between 3,995.6 and 4,008.1 ns, with t_r1_boot_step's
launches across its 3 us step of the 1588 clock aside, and with trims of -0.5 to +0.49998 input
samples between 3,916.0 and 4,077.8 ns, which is `LATENCY_NS` plus the trim with the same few ns
of spread (known issue 16 of the README says what this figure shows for a trimmed port).

## CI set with every unit

Run by `make test JOBS=12` in a fresh clone of commit 422616c with an empty HOME, as CI runs it
(12 tests in parallel, 12 minutes of the 25-minute `make test` for the build and the tests). The
register bus is reached through the USB host model at the bridge pins, the CPU runs its firmware
unless a test holds it, and the SDRAM model answers the trace unit. An earlier run on commit
ec132a1 gave the same results except that `t_reset_sys` failed, which the last paragraph of this
section explains.

| Test | Result | Note |
|---|---|---|
| t_smoke, t_frames, t_reset_rx | pass | |
| t_reset_sys | pass | board reset placed in the last bit time of a sample |
| t_reset_res_soft, t_reset_res_pllb | pass | |
| t_reset_tx | pass | `tx_clk` reset inside a frame: frame cut, counters, rejected starts, next frame and its timestamp |
| t_reset_sdram | pass | `sdram_clk` reset during a capture: re-initialization, capture ends as interrupted, ring restarts |
| t_reset_usb | pass | `usb_clk` reset by `SOFT_RESET` inside a command batch and by a PLL C unlock inside a command |
| t_dac_loss | pass | both CLKDIVF parities |
| t_r1_boot_step, t_r1_holdover_step, t_r2_loss_in_holdover, t_r5_full_lead, t_r6_pointer_race | pass | |
| t_holdover, t_ppm, t_pllb_glitch, t_early_burst, t_holdover_drift, t_grid_gap, t_registers | pass | |
| t_trace_capture | pass | 600 us capture of port 2, record ring read through the bridge while it runs, 96.8 % SDRAM efficiency |
| t_ptp_timestamps | pass | 12 receive timestamps within -15 to +5 ns (mean -9.0 ns), 12 transmit within -4 to +12 ns (mean +3.75 ns) of the grandmaster's pin times |
| t_ptp_exchange | pass | 11 of 11 Sync and Follow_Up answered by the firmware with Delay_Req, each at most 153.8 us after the Follow_Up |
| t_ptp_lock | known miss | PTP lock needs about 18 s of simulated time (4 s frequency window, 12 samples of 8 exchanges), far beyond a CI run |

    25 passed, 1 failed

`t_ptp_lock` is the one failure, listed in `tests/cases/known_misses.list`, and the runner
accepts it as such. A second fresh clone of commit bd40875, with `make test JOBS=15` and nothing
else running, passed every check in 21 minutes 41 seconds, of which about 6 minutes went to the
planted faults. The launch-to-pin latency lay between 3,995.6 and 4,008.1 ns against 4,000 ns and the 40 ns
limit. t_r1_boot_step also records one launch at 996.8 ns during its 3 us step of the 1588 clock,
while its latency check is off. The capture latch's quantization bias, measured by the testbench
at every capture as the mean wait per dither value less 4 ns, was -0.165 ns in t_smoke at the
CI's 25 ppm and +0.30 ns with the DAC clock at the oscillator's frequency, where the latch phase
stands still at the CI interval. At the design interval 40 ppm is such a standing phase, which was
not run at the top level.

On ec132a1 `t_reset_sys` failed with "0 slots of the model match the first 8 non-zero pin
samples" 1 us after the relaunch. The forwarded DAC clock trails its data by 1.25 ns, so a
sample sent just before the board reset completed at the card after the scoreboard had cleared
its state, and the alignment then looked for a slot of the model for it. The design sent zeros
from the reset on, which a trace of every resampler output and pin sample showed. The scoreboard
now ignores samples that started before the latest `res_clk` reset, and the test places its reset
in the last bit time of a sample, where it failed on the unchanged scoreboard with the trees of
a5f2aba and e012fd5 as well.

The four-state run (`make icarus`) passes on commit d8f532e: no unknown value on any output or
bidirectional pin in 2,499 `osc_clk` cycles after reset.

## Trace capture at full length, top level

`make -C tb trace-full` on the RTL of commit f6a535d (the testbench held only added register
names), seed 24, 334 ms of simulated time in 4,927 s of wall time. It passed.

| Quantity | Result |
|---|---|
| capture of port 2 at 25 MS/s | 314.9 ms until the 30 MB sample area was full |
| samples stored | 7,864,320 from the port's output 14 on, 0 differ from the pins |
| DPLL records stored | 8,252 in the ring, 0 differ |
| ring reads through the USB bridge during the capture | 9,649, 128 bytes each, 0 differ |
| SDRAM efficiency during the capture | 96.85 % (model count over the run 96.74 %), against 70 % |
| refresh | 44,512 refreshes, longest gap 11.67 us |
| DAC samples compared bit for bit | 8,253,318, 0 differ |
| launches and latency | 22,420 launches, 3,993.6 to 4,003.0 ns |

This is the top-level counterpart of `make unit-trace-full` (315.2 ms, 97.6 %). The earlier
top-level attempt was stopped at 81 ms.

## Scaled PTP lock run

`make -C tb ptp-lock` (the scaled configuration is described in `tb/README.md`), seed 26, at the
CI capture interval of 1,000 slots. The first run was made on the tree of commit bd40875 and
never reached DPLL lock. The run on commit 3df91f4 passed: 139 ms of simulated time in 2,119 s
of wall time (66 us/s, with other jobs on the machine).

| Step | bd40875 | 3df91f4 |
|---|---|---|
| PTP lock through the CPU and its firmware | 21.9 ms after the grandmaster started | 21.95 ms |
| DPLL acquire to track | 2.7 ms after PTP lock | the same |
| DPLL lock | not reached in 144 ms of track | 65.58 ms, 40.9 ms after track |
| holdover after the grandmaster falls silent | not reached | 68.94 ms |
| PTP lock again, DPLL recover | not reached | 88.90 ms |
| recover to track with lock | not reached | 137.50 ms, 48.6 ms after recover |
| largest ratio change per message from the first lock | | 343,600 LSB, equal to the scaled `STEP_LIMIT` |
| 1588 clock against the grandmaster at the end | | -2 ns |
| model comparison | 4,237 DPLL messages, captures and trace records equal | 3,463 equal |

The same run on the release RTL of commit 316e1aa passed as well, in 1,583 s: PTP lock at
21.95 ms, DPLL lock at 65.58 ms, holdover at 68.94 ms, recover at 88.90 ms and track with lock at
140.06 ms, the largest ratio change after the first lock 343,600 LSB, the 1588 clock 0 ns from
the grandmaster at the end, and 3,527 DPLL messages, captures and trace records equal to the
model.

`make tb-ptp-lock` on a checkout of commit 8023f54, whose RTL, firmware and testbench are those of
the release commit f631050, passed in 1,193 s on a new machine beside the release route and the
timing path bench: the same steps at the same times as on 316e1aa (first Sync 0.280 ms, PTP lock
21.950 ms, DPLL lock 65.580 ms, holdover 68.940 ms, recover 88.900 ms, track 140.060 ms), 270 Sync
and 269 Delay_Req, the largest ratio change after the first lock 343,600 LSB, the 1588 clock 1 ns
from the grandmaster at the end, and 3,527 DPLL captures, messages and trace records equal to the
model.

The cause was the DPLL's gains at the CI interval. `KP`, `KI` and `STEP_LIMIT` act per capture,
while the testbench scaled only `KF` with the capture interval. The proportional gain is a ratio
per ns of error and gives the same 64 ms time constant at any interval, but `KI` is added once
per capture, so at 25 times as many captures per second the integral gain is 25 times larger.
For the loop `s^2 + kp s + ki` that moves the natural frequency from 15.6 to 78 rad/s and the
damping ratio from 0.5 to 0.1. The earlier statement that the loop time constant is 64
captures (2.56 ms) at the CI interval was wrong. A copy of the model loop with the scaled
firmware and the CI interval showed the ringing directly:

    trace 0.045 s  track  e +28.84 ns  r -49.2500 ppm
    trace 0.082 s  track  e -23.16 ns  r -50.3783 ppm
    trace 0.120 s  track  e +18.76 ns  r -49.8297 ppm
    trace 0.171 s  track  e -13.34 ns  r -50.3339 ppm

A period of about 80 ms and a decay to 0.75 of the amplitude per half period, against 16
blocks of 2.56 ms that must each average below 10 ns. `t_ptp_lock` now writes `KP`, `KI` and
`STEP_LIMIT` scaled by 25,000 / `SLOTS_PER_CAPTURE` before the grandmaster starts, which keeps
the design's loop in captures, as `KF` already was. The model's `loop_scaled --ptp-lock-scaled`
runs the same configuration in 0.04 s in `make test`. With the design's gains it misses its lock
limit (lock 90 ms after PTP sync), and with the scaled gains it locks 41 ms after track, the
shortest time 16 good blocks allow.

A run with the scaled gains but the old check (working tree before 3df91f4) failed only on its ratio-step check, which counted from the
grandmaster's start and so included the acquire's measured ratio (10,952,166 LSB). The check now
counts from the first lock, as the other holdover tests count from the release. The other CI
tests still run the DPLL with the design's gains at the CI interval, where the loop rings as
described; they reach their checks because their 1588 clock is set directly and barely moves.

## Earlier CI set, before the CPU, MAC and trace units

Run by `make test` on commit e25a2e0 (with only documentation uncommitted), 6 tests in
parallel, about 3 minutes of wall time.

| Test | Result | Note |
|---|---|---|
| t_smoke | pass | |
| t_frames | pass | |
| t_reset_rx | pass | |
| t_reset_sys | pass | |
| t_reset_res_soft | pass | |
| t_reset_res_pllb | pass | |
| t_reset_tx | known miss | no unit on `tx_clk` is built, so no transfer can follow the reset |
| t_reset_sdram | known miss | no unit on `sdram_clk` is built |
| t_reset_usb | known miss | the testbench has no USB host at the bridge pins |
| t_dac_loss | pass | loss declared 0.42 us and 1.0 us after the clock stops, both CLKDIVF parities |
| t_r1_boot_step | pass | |
| t_r1_holdover_step | pass | |
| t_r2_loss_in_holdover | pass | |
| t_r5_full_lead | pass | |
| t_r6_pointer_race | pass | |
| t_holdover | pass | |
| t_ppm | pass | DAC clock at +100 and -100 ppm |
| t_pllb_glitch | pass | |
| t_early_burst | pass | |
| t_holdover_drift | pass | |
| t_grid_gap | pass | |
| t_registers | pass | |

    19 passed, 3 failed

The three failures are listed in `tests/cases/known_misses.list`, and the runner fails if any
other test fails or a listed test passes. The launch-to-pin latency measured in these runs lay
between 3,988 and 4,023 ns against 4,000 ns and the 40 ns limit. In t_dac_loss it was 3,994.7 ns
before the loss, 4,009.3 ns after a realign on CLKDIVF parity 1 and 4,001.7 ns after one on
parity 0.

Three faults of the design were found by this set during development and fixed: the timebase
applied a phase step one slot after the ratio and hold of the same message, a frame that began
in the first `rx_clk` cycle after a receive reset was lost, and negative 1588 steps were
written with unsigned arithmetic by the testbench itself. The last two failing cases of this
set before the runs above were faults of the testbench and the model: the full-queue check was
judged at the frame end instead of at the header, and the model released a burst's words at its
end instead of as they were read.

## Receive eye sweep on the calibration

`t_rx_eye_1500` to `t_rx_eye_4500` and `t_rx_cal_restart` of the CI list were run on a `git
archive` of ed3089c, which holds the calibration of c8acfba, with the tests of 7e0f32b, on the
clock-loop simulator of the CI set with three jobs (103 s of wall time, 29 to 35 s a point and
70 s for the restart test). The PHY model holds its data 1.0 ns before and after RXC. Every test
passes. Each point read `RX_CALIBRATION` 18 times during the sweep with no PTP frame delivered,
and compared 13,547 pin samples with the model after it.

| Tree insertion (ns) | Model's windows, swapped below, normal, swapped above (taps) | Tap | Window (taps) | Pairing | `REFERENCE` | Latency, less the model's (ns) | Stamp mean (ns) |
|---|---|---|---|---|---|---|---|
| 1.5 | 0, 78, 0 | 61 | 80 | normal | 0 | 50, 49.50 | +0.50 |
| 2.0 | 0, 78, 0 | 81 | 80 | normal | 0 | 51, 50.00 | +1.17 |
| 2.5 | 0, 66, 0 | 94 | 66 | normal | 3 | 52, 50.50 | +0.17 |
| 3.0 | 0, 46, 0 | 111 | 46 | normal | 3 | 52, 51.00 | +0.17 |
| 3.5 | 20, 26, 0 | 126 | 26 | normal | 2 | 52, 51.50 | +1.83 |
| 4.0 | 40, 6, 0 | 9 | 40 | swapped | 1 | 53, 52.00 | +0.83 |
| 4.5 | 60, 0, 0 | 29 | 60 | swapped | 3 | 53, 52.50 | +0.83 |

The latency less the model's edge-to-transition relation and the 0.95 ns of fixed terms that the
simulation lacks lies from -0.45 to +0.55 ns, inside 0.55 ns, or 1.05 ns with one end seen
(`REFERENCE` 3). The sweep reaches all four ways of finding the reference. The model's windows
count only the points strictly inside the eye, so the design's windows of 80 taps include one of
the two boundary points, at which data and clock change at the same instant. In `t_rx_cal_restart`
(insertion 2.0 ns) `RX_CALIBRATION` read 0x15505101 before, in the first access after the
`rx_clk` reset and after RXC stopped for 3 us, and again after the sweep that followed the board
reset. The whole CI list with these eight tests, on the same build, gave 47 passed and
`t_ptp_lock` as its listed miss in 604 s with three jobs.

Each check was seen failing once. The calibration time-out, the PTP frames delivered before
calibration, the counters and the stamp count failed on release 1.1 (section below). Scratch
copies of the tests planted the rest. On RTL without the calibration, with the value read from
`RX_CALIBRATION` replaced by a given word, 0x16281807 at 1.5 ns failed the pairing, width,
`NARROW`, margin and latency checks, the words 0x144E3C01, 0x162E6F19 and 0x133C1D19 that the
plan gives at 1.5, 3.0 and 0.5 ns passed them, 20 ns added to each stamp failed the stamp bound,
and other words failed the checks of the result after each reset. On the calibration RTL before
its commit, a first read 2 ms late failed the check that the sweep was watched and `SOFT_RESET`
0x3 failed the check of held ports. The stamp means
are not a check, because every point draws the same gaps from `$urandom`.

## Receive eye sweep on the fixed taps of release 1.1

The tests `t_rx_eye_1500` to `t_rx_eye_4500` were run with the testbench of adc2f8d on the RTL of
1cce13e, whose receive data delay is fixed at 127 taps, from 06:13 to 06:18 UTC with three jobs.
The PHY model holds its data 1.0 ns before and after RXC, the receive limits of RGMII version 2.0
with internal delay. The input form of `rpd_io_delay` passes its input straight through in
simulation, so for this run only its 127 taps were modelled as a delay of 3.175 ns, with a process
per change of the input (review case K7). The clock-loop simulator of the CI set left the outputs
of the four RXD delays constant with that model, so the run used a `--timing` simulator built with
the flags of the CI set and the capture interval of 1,000 slots, at about 83 us per second.

| Tree insertion (ns) | After bring-up | Frame and stamp checks |
|---|---|---|
| 1.5 | nothing received, 20 frames counted in `CRC_ERRORS`, 28 payload and 12 PTP frames lost | fail |
| 2.0 | nothing received, 21 in `CRC_ERRORS` | fail |
| 2.5 | every frame received, 12 stamps within 13 ns, mean -3.25 ns | pass |
| 3.0 | every frame received, 12 stamps within 13 ns, mean -3.25 ns | pass |
| 3.5 | every frame received, 12 stamps within 13 ns, mean -3.25 ns | pass |
| 4.0 | every frame received, 12 stamps within 13 ns, mean -1.58 ns | pass |
| 4.5 | nothing received, 3 in `CRC_ERRORS` | fail |

A fixed delay samples inside the eye while the insertion lies within 1.0 ns of its 3.175 ns, from
2.175 to 4.175 ns, which is where the checks pass. Both ends of the sweep fail, and so does 2.0 ns.
The log of the 1.5 ns point ends with

    check failed [ 7961709.504 ns] GOOD_FRAMES rose by 0, expected 28
    check failed [ 7961709.504 ns] CRC_ERRORS rose by 20, expected 0

Every point also fails the calibration checks, because release 1.1 has no `RX_CALIBRATION` and
the register read 0 for the 3 ms that the test waits, and from 2.5 to 4.0 ns the release delivered
246 PTP frames of the sweep traffic, which the plan drops before calibration
(`check failed [ 6764734.640 ns] 246 PTP frames delivered before calibration`). `t_rx_cal_restart`
stops at the same first check there and says nothing about the release. The stamp means do not
show the bias of the fixed constant, because every point draws the same gaps from `$urandom` and a
later `rx_clk` edge only shortens the wait for the same `sys_clk` edge. The clock-loop failure of
the delay model was not explained.

## Line coverage of the files below 90 %

`make coverage` was run twice, each time in a fresh clone in its own build folder, with
`JOBS=4 TEST_JOBS=3` beside other work at a load of 11 to 18 on 15 cores. The first run was made on
1cce13e, before the tests below. The second was made on fffb175, which holds them. Both left
`t_ptp_lock` as the listed miss of the CI set (34 of 35 and 39 of 40 passing). Partly covered lines
count as misses. A third run, on 75f4f82 from 08:36 to 09:01 UTC with the receive eye calibration
and 48 tests, gave the figures of fffb175 for all ten files, 94.2 % in all (3,523 of 3,738 lines),
47 of 48 tests passing with `t_ptp_lock` as listed, and every line of the 13 listed files covered or
named. On that run `rpd_io_delay.sv` (89.5 %) is below 90 % and not listed.

| File | Lines | 1cce13e | fffb175 | Not covered on fffb175, each named |
|---|---|---|---|---|
| `regbus.sv` | 67 | 89.6 % | 89.6 % | 7 |
| `rgmii_tx.sv` | 128 | 89.8 % | 89.8 % | 13 |
| `usb_port.sv` | 187 | 89.3 % | 97.9 % | 4 |
| `symbol_queue.sv` | 200 | 88.0 % | 88.5 % | 23 |
| `rpd_eclk_div.sv` | 14 | 85.7 % | 85.7 % | 2 |
| `rx_bridge.sv` | 96 | 82.3 % | 83.3 % | 16 |
| `rpd_mult18.sv` | 5 | 80.0 % | 80.0 % | 1 |
| `tx_bridge.sv` | 33 | 78.8 % | 78.8 % | 7 |
| `rpd_pll.sv` | 63 | 79.4 % | 88.9 % | 7 |
| `rpd_ram_1rw.sv` | 9 | 77.8 % | 77.8 % | 2 |
| RTL total | 3,430 | 92.9 % (3,185) | 94.1 % (3,228) | |

The three new tests of the CI set reach every line of these files that the top level can reach.
`t_usb_commands` takes the unknown command, both trace commands while the SDRAM restarts, a trace
read cut by an SDRAM reset and a command cut by a host pause. `t_clock_input_loss` takes the
input-loss and period-change branches of the PLL model in PLL A and PLL C, which only PLL B had
reached. `t_queue_counters` takes the receive FIFO's end word with one trailing byte and the
saturation of a port counter, which is preloaded because 2^32 events would take too long.

| Test | Simulated | CI simulator, 3 jobs | Coverage simulator, 3 jobs |
|---|---|---|---|
| `t_clock_input_loss` | 7.2 ms | 52 s | 74 s |
| `t_usb_commands` | 4.0 ms | 30 s | 46 s |
| `t_queue_counters` | 7.2 ms | 68 s | 83 s |

Every other miss of the ten files is named in `tests/cases/coverage_exclusions.tsv` and falls in
one of these groups:

- a clear from the reset of the far domain that the near domain's own reset always covers
  (`rgmii_tx`, `tx_bridge`, `rx_bridge` and the `res_clk` side of `symbol_queue`), because the
  reset controller derives both from the same `sys_clk` reset
- an input tied at every instance or a parameter that every instance sets alike (`rpd_mult18`,
  `rpd_ram_1rw`, the reset and `CLKI_DIV` of `rpd_pll`)
- a plusarg that no test passes (`+clkdivf_parity=`, `+pll_lock_ns=`)
- the receive FIFO's room flags, which the parser's rate keeps from falling
- the start of the PLL model's output loop before a period is known, which cannot occur
- points that Verilator 5.046 never counts, the branches of a function that end in `return`
  (`slave_of`, `data_byte`, `event_delta`) and the initial block's own point on an
  `initial forever`, both shown by `tests/cases/coverage_tool_cases.sv`

The summary fails when a listed file is missing, when a named line is covered, past the end of
its file or no longer a coverage point, and when a missed line is not named. Each was seen failing
on the data of 1cce13e with a changed copy of the lists (a missing file, line 17 of `rpd_rom.sv`,
which is covered, and line 999). The run on fffb175 failed the same way on its own, because the
silicon views had moved the named lines of `rpd_iddr.sv` and `rpd_rom.sv`, and the rows were
moved with them. The summary now also takes a point's own line as missed, as the annotation does,
so that an `if` whose `else` never ran is named. That rule failed once on line 121 of
`rx_bridge.sv`.

Each check of the three tests was seen failing on a planted fault in a scratch copy: in the RTL,
the counter saturation removed, an unknown command answered 0x00, the pause in a command ignored,
a trace status taken while the SDRAM restarts, the final status of a cut trace read set to 0x00,
the clear of `FULL_DROPS` disabled, PLL C's lock taken out of the `usb_clk` reset, PLL A's lock
taken out of the `sys_clk` reset or PLL C's added to it, the PLL model's lock time doubled and its
loss time quadrupled, the byte of an end word with one trailing byte set to zero, and the full
queue's limit raised by 400 words (caught by the scoreboard and an RTL assertion). In the
testbench, the preload written to the wrong counter, the reference of the trace reads shifted by
one word, bursts of 367 samples, a fifth other frame, a byte left with the host before the cut
trace read, the cut write sent whole, the PTP frames sent with another EtherType, port 0's first
launch 150 us ahead and a 22nd burst on port 0. Not seen failing: the read of `ID` after PLL A
locks again and the wait for the `res_clk` domains after it.

Weaknesses: with the trace unit unavailable its readout FIFO is held in reset and reads zero, so
forcing the data byte to zero during a lost trace read changes nothing at the pins, and the zeros
after the cut are not tied to that branch. A first form of `t_clock_input_loss` aborted on the
clock-loop simulator with Verilator's missed time slot error. It had computed a negative delay to
the end of a pause that the unlock had outlasted, and the test now waits only for the part of the
pause still to come. Verilator merges the instances of a generate loop into one hierarchy
(`g_port[*]`, `g_tap[*]`), so a line of a port or tap counts as covered when any one of them
reaches it.

## Other runs

Each row names its tree. The rows of the tree before the CPU, MAC and trace units were run on
the working tree of an earlier session and not repeated.

| Run | Result |
|---|---|
| line coverage, CI set (`make coverage`), RTL of commit da41be4 (the working tree also held edits of the PTP lock test and the firmware headers) | 90.9 % of RTL lines (3,139 of 3,455), 25 of 26 tests passing with `t_ptp_lock` failing as listed; lowest `mdio_master.sv` 36.6 %, `rpd_iddr.sv` 53.3 %, `rpd_cpu.sv` 54.8 %; the same figures on the working tree of d8f532e, where `t_trace_capture` also failed |
| line coverage, CI set, tree before the CPU, MAC and trace units | 91.5 % of RTL lines (1,734 of 1,896), partly covered lines counted as misses; lowest `rpd_iddr.sv` 53 %, `regbus.sv` 83 %, `rx_bridge.sv` 85 %, `dac_monitor.sv` 86 % |
| full length, 25,000 slots | t_smoke (707 s), t_holdover (1,108 s) and t_dac_loss (2,587 s) pass; the other tests were not run at full length |
| `t_trace_full`, CI interval, RTL of f6a535d | passes, 314.9 ms of capture, 96.85 % SDRAM efficiency (section above) |
| Icarus four-state run (`make icarus`), tree before the CPU, MAC and trace units | no X or Z on any top-level output 2,499 `osc_clk` cycles after reset; `+plant_x` makes it fail |
| Icarus four-state run, commit d8f532e | passes, every output and bidirectional pin |
| Icarus four-state run, commit 316e1aa | passes (`PASS icarus_xcheck`) |
| line coverage, CI set (`make coverage`), commit 316e1aa | 92.8 % of RTL lines (3,290 of 3,546, partly covered lines counted as misses), 32 of 33 tests passing with `t_ptp_lock` failing as listed; lowest `rpd_iddr.sv` 53.3 %, `rpd_rom.sv` 66.7 %, `queue_crossing.sv` 77.5 %; `mdio_master.sv` and `rpd_cpu.sv` 100 % |
| line coverage, CI set (`make -C tb coverage JOBS=2`), working tree on commit 3c7e17d with `t_owned_registers` and `t_trace_stale` added | 92.8 % of RTL lines (3,298 of 3,554), 34 of 35 tests passing with `t_ptp_lock` failing as listed; the 18 uncovered lines of `queue_crossing.sv` (9), `rpd_iddr.sv` (7) and `rpd_rom.sv` (2) are all named as unreachable, and the summary's check of them passes |
| netlist smoke test (`make netlist-smoke`), tree before the CPU, MAC and trace units | failed: the synthesized netlist never acknowledged a register access |
| netlist smoke test, commit ec132a1 | passes, 0 of 4,280,892 netlist pin samples differ (`runs/netlist`) |

The lines of `queue_crossing.sv`, `rpd_iddr.sv` and `rpd_rom.sv` that the CI set leaves uncovered
cannot be reached at the top level. The reset of every `rpd_iddr` instance is tied low, every
`rpd_rom` instance has its read enable tied high and names a memory image, and the clear inputs
of the limit and trim crossings are tied low. The other clear branches of `queue_crossing` need
`rd_clear` with `res_clk` out of reset, but `rd_clear` rises only with a `sys_clk` reset, and the
reset controller holds `res_clk` in reset until 100 us after that reset ends.
`tests/cases/coverage_exclusions.tsv` names each of these lines with its code, the instances that
miss it and the reason, for the files of `tests/cases/coverage_files.list`. The summary fails when
a line of those files is missed and not named, and when a named line is covered in a named
instance, is missed in an instance that it does not name, reads differently or is no longer a
coverage point. Each of these failures was seen once on the data of the run above, with a changed
copy of the list, and the covered line with one hit of the `rpd_iddr` reset branch added to the
data:

    coverage record: rtl/wrap/rpd_rom.sv line 20 is not covered (rpd_tb.dut.g_port[*].u_resampler.g_rom[0].u_coeff.u_rom, ...) and not named in unnamed.tsv
    coverage record: coverage_exclusions.tsv line 12 of the list: rtl/wrap/rpd_iddr.sv line 26 is now covered

Every check of the testbench was seen to fail once through `+tb_fault=` (pin bit, timebase,
DPLL message, lost frame, latency, counter, capture and register), and the USB host's checks
through `+usb_fault=`. The DPLL lock and the change from recover to track are never reached at
top level in the CI set. The PTP receive buffer's contents are checked by `t_ptp_timestamps`.
