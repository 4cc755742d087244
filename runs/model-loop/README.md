# Closed-loop runs of the timing model

The loop simulation (`model/src/loop.cpp`, driven by `model/tools/loop.cpp`) closes the timing path around the bit-exact models. A grandmaster with perfect time sends Announce, Sync and Follow_Up over a network with delay variation. The PTP slave firmware, built from `firmware/src` for the host, disciplines the bit-exact 1588 clock, which counts the edges of a free-running oscillator. The bit-exact timebase counts slots of a free-running DAC clock, its captures are latched on the `tx_clk` grid and the bit-exact DPLL answers every capture with a message that is applied to the timebase a few slots later. The loop is event driven, so that an hour of simulated time takes seconds, except for the run-on stream of case R3, which is checked slot by slot.

## Commands

    cmake -S model -B build/timing-model -DCMAKE_BUILD_TYPE=Release
    make -C build/timing-model -j3
    build/timing-model/loop --lock            # one case, full length
    build/timing-model/loop --all             # every case, full length
    build/timing-model/loop --short --all     # every case, reduced length, same checks
    build/timing-model/loop --recover-sweep   # DPLL alone in recover, table only
    build/timing-model/loop --r1 --verbose --trace=0.5
    build/timing-model/loop --r7-between --seed=3 --exact-transmit   # one run of the offset study
    (cd build/timing-model && ctest)          # unit tests and loop_cases_test (short cases)
    runs/model-loop/mutate.sh                 # planted faults, see below

The figures under Results were obtained on commit 23ea378, whose model and firmware sources are those of 7123361, with uncommitted changes to the firmware servo (`firmware/src/servo.c`, `servo.h`), its README, the servo checks of `model/tests/loop_firmware_test.cpp`, the new `model/tests/servo_lock_test.cpp`, `mutate.sh` and this record, as they stand next to it. Every full case ran as its own `loop` command, R3 in 18 min of wall time and each of the others in under 20 s. The figures marked as before come from the same sources without those changes. The tables under Recover limit cycle, Long-term average and Capture interval record the earlier change that became 7123361 and keep its figures.

## Loop model

| Item | Model |
|---|---|
| Grandmaster | exact time, epoch 1,700,000,000 s, Announce 1/s, two-step Sync 8/s, sub-nanosecond parts in the correction field |
| Network | 2 us fixed plus an independent exponential delay of mean 50 ns in each direction, seed 1 |
| Timestamps | receive: 1588 clock at the first `sys_clk` edge after the SFD, less the mean 10 ns of that quantization; transmit: as the transmit MAC forms it (Standing offset of the 1588 clock, below) |
| Oscillator | 50 MHz `sys_clk`, +20 ppm, case drift as listed |
| DAC clock | 100 MHz, +50 ppm unless listed, case drift as listed; one slot is 4 cycles |
| Capture | first bit time of the marked sample 93 `dac_clk` cycles after its slot, toggle `k` cycles later, caught at the next `tx_clk` edge (five in two `sys_clk` cycles, one on every even `sys_clk` edge), 1588 time read at the second `sys_clk` edge after the event toggle, two `tx_clk` cycles later, less the distance back to the catching edge; `CAL_NS` = 4, the mean wait for that edge |
| Messages | applied at the first slot starting 64 `sys_clk` cycles plus 40 ns after the latch, at least 4 slots after the previous message |
| DAC clock loss | declared 1 us after the last edge, `res_clk` and `dac_clk` domains released 100 us after the clock returns, at a new phase |
| Firmware | register accesses take no time; the Delay_Req is handed to the transmitter at the Follow_Up's arrival |

The launch error is measured at every capture slot that is not held. It is the time at which that slot's sample leaves the pins, less the grandmaster time at which a sample of timebase value `T_cap` must leave them, `(T_cap - 11) * 160 ns + LATENCY_NS`. Because the resampler interpolates linearly in time between slots, this equals the error of the first sample of any burst launched near that slot. The residual capture bias is the launch error less the error of the 1588 clock at the latch, that is, the part of the launch error that the capture path adds. The bias of `ravg` is `ravg` less an unquantized average of `r` with the same weight of 2^-12, which is updated at the same track updates and restarted with `A`. It is read at every entry to holdover and at the end of the R7 runs.

## Results

| Case | Bar | Figure | Result |
|---|---|---|---|
| lock, 150 s | DPLL lock within 60 s of PTP sync | PTP lock 29.175 s, DPLL lock 30.265 s (1.090 s after PTP lock, 29.97 s after the first Sync) | pass |
| | launch error under 40 ns after lock | 39,736 captures, mean -0.37 ns, rms 7.44 ns, worst 22.43 ns | pass |
| | every ratio change within `STEP_LIMIT` outside acquire | largest 13,744 LSB of 13,744 | pass |
| | holdover 70 s to 100 s, then recovery | holdover launch error up to +340.2 ns, `TOD_STEP` by -0.302 us at 105.925 s, recover entered at +830.6 ns, 1 phase load, lock 20.95 s after the return | pass |
| | launch error under 40 ns after relock | 29,049 captures, mean +1.24 ns, rms 4.77 ns, worst 10.36 ns | pass |
| lock, short, 60 s | launch error under 40 ns after lock | first PTP lock at 48.05 s, after the outage from 22 s to 30 s, so no capture is locked before the outage | **miss**, fixed below |
| | launch error under 40 ns after relock | lock 19.14 s after the return, worst 17.28 ns | pass |
| R1, 3,690 s | boot step and relaunch | `TOD_SET` by +1.7e9 s at 6.175 s, phase load, ports released at 19.242 s | pass |
| | lock within 60 s, launch error under 40 ns | 1.091 s, worst 11.54 ns | pass |
| | step of about 3.6 ms after an hour of holdover | `TOD_STEP` by -3,605.1 us at 3,635.05 s, at the end of the frequency window | pass |
| | phase load and relaunch after the return | ports released at 3,649.052 s | pass |
| | lock again within 60 s, launch error under 40 ns | 20.08 s after the return, worst 19.61 ns | pass |
| | ratio change within `STEP_LIMIT` | 13,744 LSB | pass |
| R2, 60 s | acquire completes into holdover, relaunch without host action | DAC clock stopped 5 us at 40.0004 s, acquire to holdover at 40.0675 s, ports released 67.1 ms after the drop, no later exit from holdover | pass |
| | | launch error +4.9 to +42.3 ns over the 15 s of holdover before the drop, +4.8 to +52.3 ns over the 20 s after the relaunch | figure |
| R3, 3,621 s, DAC wander ±0.5 ppm over 20 min | port phase equals timebase minus launch time at every slot | 90,004,500,000 slots, 0 mismatches | pass |
| | every continued burst launches in the slot where the previous phase reaches its end | 61,141,305 bursts of 368 samples, 0 seam errors | pass |
| | launch error under 40 ns, no phase load | 3,600,180 captures, mean +5.37 ns, rms 7.50 ns, worst 27.27 ns | pass |
| R7 standing, DAC +60.0024 ppm (49,998 `sys_clk` cycles per capture) | lock within 60 s, launch error under 40 ns | 1.091 s, worst 24.72 ns | pass |
| | residual capture bias | +5.46 ns, rms 5.55 ns | figure |
| R7 between, DAC +50 ppm (30 ppm from the oscillator) | lock within 60 s, launch error under 40 ns | 1.091 s, worst 23.09 ns | pass |
| | residual capture bias | +0.60 ns, rms 3.18 ns | figure |
| holdover, 330 s | no phase load, ports never held, no exit from holdover, outputs running | 300 s of holdover with the DAC clock ramping 0.1 ppm, launch error from +44.8 ns to -13,324 ns | pass |

Every other short case passes with the same checks. `loop_cases_test`, and so `ctest`, fails on the short lock case alone (12 of 13 tests pass). Case R1 runs the whole hour. Its short form ramps the oscillator and the DAC clock at the same rates for 100 s and then adds the rest of the hour's phase and frequency as one jump, which gives the same 3.6 ms step. The firmware still builds for rv32im (`make -C firmware`, 10,410 bytes of text against 9,730 before).

In the lock case the oscillator drifts by +0.5 ppb/s and the DAC clock by -0.5 ppb/s. The servo's drift term now follows the oscillator's ramp, so the mean launch error after lock is -0.37 ns instead of -16.09 ns. Without drift (R7) the 1588 clock still stands 4.6 ns behind the grandmaster on average, which the servo cannot see. It is isolated in Standing offset of the 1588 clock, below.

## Findings

### PTP lock (fixed)

The full lock case missed the launch bar after relock with +48.51 ns. The servo reported PTP lock at 111.925 s, 11.9 s after the grandmaster returned, while the 1588 clock swung through zero from its 30 s outage (+104.5 ns at 104 s, -54.9 ns at 111 s). The eight samples before the report had a mean of -7.4 ns, which passed the old test (8 samples below 100 ns with a mean below 20 ns). The DPLL entered recover, was loaded at +500.9 ns and relocked 1.03 s later against a 1588 clock that was still 46 ns behind, which it cannot see. The launch error stayed at 40 ns or more for 1.59 s after the relock.

`PTP_LOCKED` now means that the 1588 clock has settled inside the launch budget. The firmware README gives the test and its bounds. In short, the last 12 samples must each be below 100 ns, every mean of 8 of them (the filtered offset) below 10 ns, and their slope below 2 ppb. Lock is lost when the filtered offset exceeds 30 ns on 4 samples in a row. The bound comes from the DPLL's share of the launch error, which stayed between -10.0 and +9.1 ns in every capture from 1 s after each lock in the lock, R1 short, R2, R7 and holdover runs, before and after the change. Two further changes were needed to reach that bound in this loop, both in the servo. A drift term removes the 16 ns that the PI loop stood off by for a ramp of 0.5 ppb/s, which alone exceeded 10 ns, and after a holdover the frequency is measured again and the phase stepped, as at reset, instead of driving the holdover's error through the loop. The drift term's own pole sets how long the first lock takes under a ramp. On the old gains it lies at 0.04 s^-1, and in a trial with a 16-sample window the lock case first locked at 62 s, so the gains were raised to 0.33 ppb/ns and 0.052 ppb/ns per sample, which place it at 0.08 s^-1.

These lines are from `loop --lock --trace=0.0005`, cut after the launch column. The re-fit steps the clock at 105.925 s, PTP locks at 119.925 s and the DPLL relocks at 120.952 s:

      trace    105.900 s  holdover lock 0  1588      +317.11 ns  e    +770.47 ns  r  -49.9663 ppm  launch    +459.72 ns
      trace    106.300 s  holdover lock 0  1588       +17.56 ns  e    +475.98 ns  r  -49.9663 ppm  launch    +468.45 ns
      trace    119.899 s  holdover lock 0  1588        +7.76 ns  e    +812.52 ns  r  -49.9663 ppm  launch    +812.98 ns
      trace    121.099 s  track    lock 1  1588        +6.48 ns  e      +4.90 ns  r  -49.8572 ppm  launch      -7.35 ns

| Lock case, 150 s | Before | After |
|---|---|---|
| PTP lock at boot, 1588 clock error then | 14.175 s, +13.48 ns | 29.175 s, +2.75 ns |
| DPLL lock at boot | 15.265 s (1.090 s after PTP lock) | 30.265 s (1.090 s) |
| first Sync (0.3 s) to DPLL lock | 14.97 s | 29.97 s |
| launch error after lock, mean and worst | -16.09 ns, 28.83 ns | -0.37 ns, 22.43 ns |
| PTP relock after the return at 100 s, 1588 clock error then | 111.925 s, -53.06 ns | 119.925 s, +7.97 ns |
| DPLL relock | 112.951 s (12.95 s after the return) | 120.952 s (20.95 s) |
| launch error after relock, worst | +48.51 ns, 40 ns or more for 1.59 s | 10.36 ns |

| 1588 clock error at PTP lock | Before | After |
|---|---|---|
| R7 standing, boot | -9.37 ns at 14.175 s | +7.00 ns at 19.175 s |
| R7 between, R2 and holdover, boot | -9.41 ns at 14.175 s | +6.96 ns at 19.175 s |
| R1, boot | -9.41 ns at 14.175 s | +6.96 ns at 19.175 s |
| R1, after the hour of holdover | +8.96 ns at 3,644.05 s | -10.95 ns at 3,649.05 s |

The filtered offset bounds what the servo sees, so the clock itself can lie a few ns outside 10 ns at lock, as in R1 after the hour. The faster gains follow the network delay more closely. In R7 between, from 20 s after the first lock, the 1588 clock error has a standard deviation of 4.96 ns against 3.78 ns before, and a range of -17.9 to +5.4 ns against -15.8 to +2.5 ns. The worst launch errors rose in R7 from 22.71 and 20.72 ns to 24.72 and 23.09 ns and in R3 from 21.70 to 27.27 ns over the hour, and the holdover of the R2 and lock cases starts from a different ratio history, so its figures moved too.

The short lock case now misses, because its outage starts 22 s into the run, 16 s after the clock is first set. With the oscillator ramping at 0.5 ppb/s the drift term has not converged by then (the full case locks at 29.2 s), so the first lock comes only after the outage and no capture is locked before it. The case must start its outage after the first lock, at 40 s for example, which is a change to the loop source and was not made here. Its relock part passes. R3 and R2 still pass with less margin, since their stream and outage begin at 20 s and 25 s and PTP now locks at 19.175 s with the ports released at 19.242 s.

`servo_lock_test` checks the new rule: the window length, the filtered bound and a single early outlier, the per-sample bound, the swing that the old test took for lock (the 1588 clock errors of the old run from 104 s to 119 s), a ramp that only the slope bound rejects, loss and relock, the step thresholds in tracking and after holding, and a closed loop against a 0.5 ppb/s ramp. Built against the servo of 7123361, 10 of its 21 checks fail:

    FAIL no lock after 11 samples at zero
    FAIL 12 samples at 10 ns do not lock
    FAIL one sample of 80 ns puts an early filtered offset at 10 ns and does not lock
    FAIL a swing from +99 ns through zero to -57 ns does not lock
    FAIL a ramp of 3 ns per sample with every filtered offset below 10 ns does not lock
    FAIL the fourth clears it
    FAIL no relock while the window holds the large offsets
    FAIL and on four clears it
    FAIL after holding, a fitted offset of 11 ns is stepped
    FAIL a ramp of 0.5 ppb/s leaves under 1 ns of offset, locked
    11 passed, 10 failed

### Recover limit cycle (fixed)

Recover started the PI filter at the error of the first capture with PTP locked, which after a holdover of some seconds lay between a few hundred nanoseconds and the 1 us phase-load limit. The step-limited filter then overshot, phase-loaded and repeated. A phase load is now triggered in recover above 2^40 (160 ns), so the first recover capture is loaded and the filter starts from a small error. Track keeps the 1 us limit.

| Run | Before | After |
|---|---|---|
| lock short, error at recover entry | +673.8 ns | +534.7 ns |
| lock short, phase loads after PTP returns | 69, no lock by the end | 1, lock 15.08 s after the return |
| lock full, error at recover entry | +809.5 ns | +500.9 ns |
| lock full, phase loads after PTP returns | 11, lock 16.96 s after the return | 1, lock 12.95 s after the return |
| recover sweep, 100 to 150 ns, both ratios | 0 phase loads, lock after 1.28 to 1.47 s | unchanged |
| recover sweep, 200 and 300 ns, both ratios | 0 phase loads, lock after 1.47 to 1.92 s | 1 phase load, lock after 1.03 s |
| recover sweep, 400 to 900 ns, ratio exact | 13 to 137 phase loads, one run never locks | 1 phase load, lock after 1.03 s |
| recover sweep, 400 to 900 ns, ratio 0.2 ppm off | 70 to 137 phase loads, two runs never lock | 1 phase load, lock after 1.03 s |

The error at recover entry differs between the two columns because the holdover before it now runs on an unbiased `ravg`.

### Long-term average (fixed)

`ravg` had no fraction bits, and `(r - ravg) >>> 12` rounds toward minus infinity, so it settled up to 4,095 LSB below `r`. The average is now kept in the 52-bit `A` with 12 more fraction bits, which settles on `r` exactly.

| Case | `ravg` less the exact average, before | After |
|---|---|---|
| lock, holdover entry at 70.9 s | -2,069.2 LSB (-7.53 ppb) | -0.2 LSB |
| R1, holdover entry at 30.9 s | -2,018.6 LSB (-7.34 ppb) | +0.4 LSB |
| R2, holdover entry at 25.9 s | -1,951.5 LSB (-7.10 ppb) | -0.5 LSB |
| holdover, entry at 30.9 s | -2,018.6 LSB (-7.34 ppb) | +0.4 LSB |
| R7 standing, end | -2,032.4 LSB (-7.39 ppb) | -0.4 LSB |
| R7 between, end | -2,040.6 LSB (-7.42 ppb) | +0.4 LSB |

The holdover launch error of the lock case now peaks at +296.9 ns instead of +515.6 ns, and that of R2 before the drop at +139.4 ns instead of +239.3 ns. The drift that remains in R2, about 9 ns/s, is an offset of 9 ppb between `ravg` and the true ratio. Its cause was not isolated. The likely one is the frequency of the 1588 clock over the last seconds of track, against which `r` was steered.

### Capture interval and DAC clock return (fixed)

Captures are counted by their own counter from the `res_clk` reset, so the interval no longer shortens to 17,296 slots where `slot_count` wraps. R1 now has 3,690,184 captures instead of 3,690,191, because each of its 21 wraps no longer cuts 7,704 slots from an interval (21 x 7,704 slots are 6.5 intervals).

Acquire that completes into holdover after a track update now keeps `A`. In R2 the holdover after the relaunch therefore runs on the same `ravg` as before the drop, with a drift of 9.4 ns/s against 9.0 ns/s before it. The old model used its own 64 ms measurement there, which can be off by 0.31 ppm and landed close in this run (+51.7 ns after 20 s).

### Other weaknesses

At a standing latch phase (R7) the dither's two phases leave a constant bias, +5.5 ns here, which stays in the launch budget. The capture is now latched in `tx_clk`, which cuts it to +1.46 ns (Capture latched in `tx_clk`, below).

The launch budget in the Budgets document (Launch error after lock) still describes the PI servo, with 16 ns for its tracking of the oscillator drift. The drift term removes that term, while the faster gains raise the standard deviation of the 1588 clock error in R7 from 3.8 to 5.0 ns.

### Planted faults

`mutate.sh` copies `model/` and `firmware/`, plants one fault at a time with `sed`, rebuilds and requires a named check to fail. After every fault it also runs the five unit tests and records which of their checks fail, and it fails unless every unit check has failed under some fault. The last run caught 128 of the 129 faults and saw each of the 153 unit checks fail, so it failed on the one miss:

    MISSED seam-check
    128 caught, 1 missed
    153 unit checks, 0 never seen failing:

The missed fault narrows the seam check by 100,000 LSB of the ratio, 3.6e-7 of its window. Before the servo change one of the 169,829 bursts of the short R3 stream happened to land there, which the old model still shows when that fault is planted in it. With the new ratio history none does, so the row was only ever caught by chance. It stays in the table as missed, and a new row that narrows the window by half is caught.

The first 34 faults are: a missing borrow in `TOD_STEP`, a 21 ns increment, a wrong LFSR tap, a capture interval that follows the 2^32 wrap of `slot_count`, a floored `KF`, `<=` for the lock bound and `>=` for the phase-load bound, an unclamped holdover jump to `ravg`, an unclamped filter step, phase loads in holdover, acquire ending in track while PTP is lost, a lock that never comes, `CAL_NS` off by 50 ns, a one-LSB slip of the port phase, a seam check that is too narrow by 100,000 LSB and by half the ratio, a servo that never steps, an inverted proportional term, a misread correction field, a grandmaster that never returns, no steps at all, phase loads that carry no error, a DAC clock that never restarts, holdover messages that hold the ports, holdover that leaves on any capture, a 4 ns phase-load limit and a recover without phase loads. The other 95 faults each aim at one unit check. The servo rows of the old lock test (a mean bound too loose or zero, a window one sample short or long, loss after three or five samples) plant the same faults in the new test, and the servo that never steps is now caught by `servo_lock_test`, because the 3.6 ms step of R1 now comes from the frequency window after holding and no longer from the step threshold in tracking. The 13 rows before the last 15 cover the capture counter, the long-term average and the recover limit: the 1 us limit in recover, the old integer average, `A` cut to 40 bits, `A` at power-on without its shift, a restart at the measurement, at every release (two rows for two checks), at no release, only into track or after recover updates, a filter update at a release, a limit on positive errors only and a reset that is no capture. The last 15 cover the new lock test, the drift term and the frequency window after holding: `>` for the filtered bound, only the newest filtered offset tested, the window tests inverted, a per-sample bound of 101 ns, a slope bound of 4 or 1 ppb, a loss bound of 31 or 29 ns, `>=` for the step threshold in tracking, no drift term, a drift gain one unit high, no new window after holding, and after holding a step only above 100 ns, already at 10 ns or never.

## Not covered

The loop gives the firmware zero processing time and an exact transmit instant. The DAC clock's `CLKDIVF` parity, the transmitter's real gearbox-to-pin delay and the `sys_clk` and `res_clk` resets alone are not modelled. The R3 stream has one port. The servo was tuned for the exponential delay model above and one oscillator ramp, and has not been run against other delay distributions or ramps. The case timings of the loop source still suit the old lock time, which leaves the short lock case failing. The firmware has not run on the core, which does not exist yet.

## Transmit start in slots of the 40 ns period

From b466508 the transmitter starts each frame in the slot of its turn in a free-running count of
five `tx_clk` cycles, and the loop forms `t3` the same way, counting slots from `tx_clk` edge 0
(`model/src/loop.cpp`, `send_frame`). `loop --all --full` on the model source of b466508 passed every case (0 of 8 cases failed) in
8 min 24 s. `loop_offset_test` gives a standing offset of -1.05 and -0.00 ns at +20 and +20.037 ppm
against -1.01 and +0.50 ns with the earlier start.

| Case | Check | Figure |
|---|---|---|
| lock | launch error after lock, after relock | 11.89 ns, 8.23 ns |
| r1 | launch error after lock, after relock | 6.98 ns, 9.29 ns |
| r3 | launch error over the hour of the stream | 21.39 ns |
| r7-standing, r7-between | launch error after lock | 13.28 ns, 11.77 ns |
| g4 | launch error from PTP lock, 1588 clock error from 10 s after lock | 7.65 ns, -4.27 ns against 7.75 ns |

The figures of `doc/budgets.rst` and of the sections below are those of f742b76's model, whose
`t3` followed the sys_clk edge of the copy; the loop was not run at 40 seeds again.

## Short lock case moved after the first lock

The short lock case now runs for 100 s with its outage from 45 s to 55 s, after the first lock
near 30 s, as the full case does with its outage from 70 s. With that, `loop --short --lock`
passes every check: PTP sync 29.175 s, DPLL lock 1.090 s later, worst launch error 21.85 ns
after lock and 17.49 ns after relock, 31.95 s after the grandmaster returns. `ctest` passes 13
of 13. This was run on the tree of the commit that records it.

## Capture latched in `tx_clk` (second-review case S4)

With the capture latched in `sys_clk`, the toggle waits 0 to 20 ns for its `sys_clk` edge, and the dither moves it in steps of 10 ns, which are half of that grid. At a DAC offset that keeps the latch phase still, the four dither values fall on only two latch phases, and the mean wait can sit up to 5 ns from the 10 ns assumed in `CAL_NS`. Case R7 standing, 40 ppm from the oscillator, showed +5.46 ns of residual capture bias.

The toggle is now caught in `tx_clk`, whose edges repeat with those of `sys_clk` every 40 ns, and its 1588 time is that of the catching edge, as the specification describes (Capture). The loop places the `tx_clk` edges on a grid of 8 ns with one on every even `sys_clk` edge, catches the toggle at the first edge after its flip, flips the event toggle two `tx_clk` cycles later, reads the 1588 clock at the second `sys_clk` edge after that, and subtracts the distance back to that edge with `capture_edge_time()` of the model, as the RTL does. `CAL_NS` of the loop is now 4 ns, the mean wait for a `tx_clk` edge. Dither steps of 10 ns are 2 ns modulo 8 ns, so the four values of `k` now give four latch phases, and the bias of a standing phase is at most 1 ns, plus 0.5 ns on average from the fraction of a nanosecond that the capture drops.

Both columns were built from the same copy of `firmware/` (that of a5f2aba) and run as one `loop --CASE` command each. The before column is the model of a5f2aba, the after column that model with the changes to `model/src/dpll.cpp`, `model/include/rpd/dpll.h` and `model/src/loop.cpp` that go with this record.

    before  residual capture bias (launch error less 1588 clock error) +5.46 ns, rms 5.55 ns
    after   residual capture bias (launch error less 1588 clock error) +1.46 ns, rms 1.53 ns

| Case | Figure | Before | After |
|---|---|---|---|
| R7 standing, 40 ppm from the oscillator | residual capture bias from 10 s after lock | +5.46 ns, rms 5.55 ns | +1.46 ns, rms 1.53 ns |
| | launch error after lock, mean and worst | +9.96 ns, 24.72 ns | +5.96 ns, 19.70 ns |
| R7 between, 30 ppm from the oscillator | residual capture bias from 10 s after lock | +0.60 ns, rms 3.18 ns | +0.52 ns, rms 0.92 ns |
| | launch error after lock, mean and worst | +5.03 ns, 23.09 ns | +5.03 ns, 19.06 ns |
| lock, 150 s | DPLL lock after PTP lock | 1.090 s | 1.090 s |
| | launch error after lock, worst; after relock, worst | 22.43 ns; 10.36 ns | 19.81 ns; 9.33 ns |
| R1, 3,690 s | launch error after lock, worst; after relock, worst | 11.54 ns; 19.61 ns | 9.90 ns; 18.53 ns |
| R2, 60 s | launch error in holdover before the drop; after the relaunch | +4.9 to +42.3 ns; +4.8 to +52.3 ns | +2.9 to +205.4 ns; +2.7 to +285.9 ns |
| holdover, 330 s | launch error in the first and the last second of holdover | +44.8 ns, -13,324 ns | +54.5 ns, -12,491 ns |
| R3, 3,621 s | launch error during the stream, mean, rms and worst | +5.37 ns, 7.50 ns, 27.27 ns | +5.37 ns, 7.40 ns, 24.03 ns |

Every case passes all of its checks in both columns. At 40 ppm the standing phase of the toggle lies 1.944 ns after a `tx_clk` edge for `k` = 0, so the waits for the four values of `k` are 6.056, 4.056, 2.056 and 0.056 ns, their mean is 3.056 ns and the bias 4 - 3.056 = +0.944 ns, which with the dropped fraction gives the +1.46 ns measured. That phase lies 0.06 ns from the worst case of this latch. The same phase on the `sys_clk` grid gave waits of 10.056 and 0.056 ns and +4.94 ns, and +5.46 ns measured. At 30 ppm the latch phase advances by 6 ns modulo 8 ns per capture, which visits the same four phases as the dither, so the bias is again that of one standing offset, here close to the centre.

R2 enters holdover 6.7 s after acquire ends in track, so `ravg` still carries about a fifth of the ratio that acquire measured over 64 captures. That measurement differs between the two columns because every capture is quantized differently, and the drift in holdover rose from about 9 to about 13 ns/s. R2 has no bar on the holdover launch error, and holdover after a long track, as in R1 and in the holdover case, is unchanged within the spread of these runs.

`mutate.sh` has 16 new rows for the checks of `dpll_test` on the capture edge time, the lost capture path and the trace record, and the three rows that move `CAL_NS` by 50 ns follow it from 30 to 4. The new rows were run on their own against the changed model and each was caught. Two rows of the first draft were equivalent and were replaced before this record: one added a carry that the shift by 31 discards, and one widened the record's number field, which the capture count had already cut to 16 bits. The three moved rows and the rest of the table were not run again.

Not run here: the loop with a different start phase of the DAC clock, so only two standing offsets were measured, and the worst case of 1 ns comes from the arithmetic above. The loop does not model the `tx_clk` reset, the phase search or a phase fault, which the DPLL bench covers.

## Standing offset of the 1588 clock (known issue 11)

Without drift the loop's 1588 clock stood about 5 ns behind the grandmaster. Each candidate
cause has a switch of `loop`, off by default:

| Switch | Candidate removed |
|---|---|
| `--first-exchange` | shortest-round-trip selection: every exchange but the first of a window is delayed by 10 us each way, so the servo always gets the first |
| `--exact-receive`, `--exact-transmit` | quantization of the slave's `t2` or `t3`: the timestamp is the 1588 clock at the event, rounded to 1 ns |
| `--rounded-fraction` | the fraction of a nanosecond that the latch drops from `t2` and `t3`: rounded instead |
| `--exact-master` | the grandmaster's own quantization and the firmware's shift of the correction field: `t1` and `t4` rounded to 1 ns, correction zero |
| `--no-integrator` | the servo's integral and drift terms, set to zero once the frequency window has set the rate |
| `--oscillator-ppm=20.037` | the standing latch phase: at +20 ppm the 125 ms Sync interval is exactly 6,250,125 `sys_clk` cycles |
| `--sys-clk-transmit` | none: puts back the transmit timestamp of the loop before this change |

A half-cycle slip of a latch, a truncation where a rounding belongs and an asymmetric path delay
were looked for by reading `model/src/loop.cpp` and `firmware/src`. Beyond the two whole-nanosecond
terms above, only the halving of the offset truncates, toward zero, which leaves no mean. The
network model is symmetric. Each run also splits the errors of the exchanges that the servo used
(`t2`, `t3`, the grandmaster's `t1` and `t4`, and half of the difference of the two network
delays), and the clock error predicted from them agrees with the measured one within 0.2 ns in
every run below except those without the selection (0.8 ns).

### Runs

Case R7 between, 120 s, one `loop --r7-between --seed=N` command per seed, seeds 1 to 10. The mean
is that of the ten run means of the 1588 clock error from 10 s after lock, the spread the standard
deviation of those run means, and the last column the mean standard deviation within a run.

| Switches | Mean (ns) | Spread (ns) | Within a run (ns) |
|---|---|---|---|
| `--sys-clk-transmit` (loop before the change) | -5.11 | 0.97 | 5.25 |
| `--sys-clk-transmit --first-exchange` | -3.71 | 4.87 | 23.12 |
| `--sys-clk-transmit --exact-receive` | -4.50 | 1.05 | 5.76 |
| `--sys-clk-transmit --exact-transmit` | -1.06 | 0.97 | 5.25 |
| `--sys-clk-transmit --rounded-fraction` | -5.63 | 0.93 | 5.27 |
| `--sys-clk-transmit --exact-master` | -5.34 | 1.01 | 5.20 |
| `--sys-clk-transmit --no-integrator` | -6.72 | 5.95 | 3.76 |
| `--sys-clk-transmit --oscillator-ppm=20.037` | +0.53 | 0.98 | 6.43 |
| `--sys-clk-transmit --exact-receive --exact-transmit --exact-master` | -0.75 | 1.01 | 5.72 |
| none (loop after the change) | -1.32 | 1.39 | 5.55 |
| `--first-exchange` | +0.58 | 4.88 | 23.07 |
| `--exact-receive` | -0.67 | 0.97 | 5.95 |
| `--exact-transmit` | -1.08 | 1.05 | 5.21 |
| `--rounded-fraction` | -1.79 | 1.39 | 5.54 |
| `--exact-master` | -1.57 | 1.36 | 5.53 |
| `--no-integrator` | -2.61 | 6.80 | 4.01 |
| `--oscillator-ppm=20.037` | +0.33 | 1.13 | 6.73 |
| `--exact-receive --exact-transmit --exact-master` | -0.73 | 0.93 | 5.74 |

Only exact transmit timestamps remove the offset of the old loop, and they remove 4.05 ns of it.
Without the selection the servo is given every exchange's full delay noise, the clock wanders by
23 ns rms, and 9 of the 10 runs of each of those rows miss the 40 ns launch bar (worst 76 to
90 ns), so they say little about a bias. Without the integrator the servo input averages -1.4 to
-1.7 ns, and the clock is left off by the error of the fitted frequency, which differs from seed to
seed. In every other row the servo input averages -0.16 to -0.25 ns, so the integrator leaves no
offset of its own.

Seeds 1 to 40, the same case:

| Switches | +20 ppm, mean and spread (ns) | +20.037 ppm, mean and spread (ns) |
|---|---|---|
| `--sys-clk-transmit` | -4.81, 1.05 | |
| none | -1.20, 1.03 | +0.80, 1.12 |
| `--rounded-fraction --exact-master` | -1.88, 1.06 | +0.05, 1.10 |
| `--exact-receive --exact-transmit --exact-master` | -0.34, 1.06 | -0.36, 1.07 |

On a link without delay variation (`--delay-ns=0`, every seed alike):

| Switches | +20 ppm (ns) | +20.037 ppm (ns) |
|---|---|---|
| none | -8.65 (`t2` +9.52, `t3` +7.55) | +1.02 (`t2` -6.76, `t3` +5.09) |
| `--exact-transmit` | -4.84 | +4.47 |
| `--exact-receive --exact-transmit` | +0.04 | -0.16 |

With 5 ns of mean delay variation (`--delay-ns=5`) the two means are -6.90 and +0.96 ns.

### Cause

The loop handed the Delay_Req over at the instant the Follow_Up arrived, 20 us plus 1 ns after
the Sync, and latched its timestamp like a receive one, at the next `sys_clk` edge less the mean
10 ns. At +20 ppm every Sync leaves on a `sys_clk` edge, and 20 us are 1,000.02 cycles, so that
instant always lay 1.4 ns after an edge. Every `t3` was read 18.6 - 10 = 8.6 ns late, less 0.5 ns
of dropped fraction, 8.1 ns, and the runs measured +8.08 ns. The offset takes half, so the servo
held the clock 4.05 ns behind.

The design does not form `t3` that way. Its transmitter starts the frame on a `tx_clk` edge,
delayed by the rotation of 0 to 4 cycles, and the latch leaves -8, -4, 0, +4 or +8 ns whatever the
instant at which the firmware hands the frame over (specification, Transmit MAC and timestamps).
The cause was therefore in the loop, and the loop now forms `t3` as the design does: the frame
starts at the first `tx_clk` edge after the `sys_clk` edge that follows the hand-over, plus the
rotation count, `t3` is the 1588 clock at the second `sys_clk` edge after that `tx_clk` edge less
`TX_STAMP_LATENCY_NS` (20 ns), and the first byte after the SFD leaves one `tx_clk` cycle and the
4 ns output delay after that edge. A coinciding phase is taken at the later edge. Neither the
firmware nor the RTL changes.

### What is left

Three terms remain, and the launch budget carries them (Budgets, Launch error after lock).

The latch keeps whole nanoseconds, so `t2` and `t3` are 0.5 ns early on average and the clock
runs 0.5 ns ahead. The firmware converts the correction field with a shift by 16 bits, which
rounds down, and the loop's grandmaster sends the fraction of `t4` as a negative correction, so
`t4` is read 0.5 ns late on average and the clock runs another 0.25 ns ahead. The 0.75 ns
predicted compares with +0.68 ns at +20 ppm and +0.75 ns at +20.037 ppm, the second row of 40
seeds less the third.

The selection keeps the exchange with the shortest measured round trip, which contains the
quantization of `t2` minus that of `t3`, so it prefers early receive and late transmit
timestamps. With 50 ns of exponential delay each way it moves the clock by -1.54 ns at the
standing latch phase and by +0.41 ns at a moving one (the third row of 40 seeds less the fourth).
Without delay variation it keeps a frame of the +8 ns transmit phase in every window of 8, which
always holds all five phases, so `t3` stands at +7.5 ns and the clock 3.8 ns behind from that
alone. A standing receive phase adds up to 5 ns of either sign, here 4.8 ns. Timestamping the
transmit SFD with the capture latch's method (the 1588 time of the `tx_clk` edge itself) would
remove the transmit part. It is an RTL change and was not made.

About -0.35 ns remains with exact timestamps. The servo input averages -0.16 ns there, with a
standard error of 0.05 ns over the 40 runs, and the clock follows it. Why the servo does not
bring its input to zero over the 90 s was not examined. The path asymmetry of the exchanges used,
+0.16 ns, lies within its standard error of 0.17 ns.

### Test

`loop_offset_test` (ctest) runs case R7 between for seeds 1 to 10 at +20 and at +20.037 ppm and
fails unless the mean of the ten run means lies within 2.5 ns at each, and unless all ten runs
give at least 50 s of captures. It takes about 6 s. It passes with -1.33 and +0.33 ns. With the
old transmit timestamp put back (`loop_offset_test --sys-clk-transmit`) it fails at +20 ppm with
-5.11 ns. It also failed with `TX_STAMP_LATENCY_NS` of the loop moved from 20 to 26 ns (+3.33 ns
at +20.037 ppm) and with the capture records of the clock error removed (no run measured), both
temporary changes to a copy of `model/`.

### Other cases

`loop --all --full` passes every check before and after the change (0 of 7 cases failed, about
17 minutes each). The before column is the model of fe66756 built from `git archive`, the after
column the working tree on fe66756 with the changes to `model/` that go with this record. `make
loop` on the final sources gave the same checks and launch figures as the after column.

| Case | Figure | Before | After |
|---|---|---|---|
| lock, 150 s | PTP lock, DPLL lock | 29.175 s, 30.265 s | 36.175 s, 37.265 s |
| | launch error after lock, mean and worst | -0.38 ns, 19.81 ns | -2.65 ns, 19.31 ns |
| | launch error after relock, worst | 9.33 ns | 12.28 ns |
| R1, 3,690 s | launch error after lock, worst; after relock, worst | 9.90 ns; 18.53 ns | 14.57 ns; 22.53 ns |
| R2, 60 s | launch error in holdover before the drop, worst | 205.40 ns | 139.28 ns |
| R3, 3,621 s | launch error during the stream, mean and worst | +5.37 ns, 24.03 ns | +1.93 ns, 25.49 ns |
| | 1588 clock error over the stream, mean | | -1.44 ns |
| R7 standing | launch error after lock, mean and worst | +5.96 ns, 19.70 ns | +2.13 ns, 17.96 ns |
| | residual capture bias | +1.46 ns | +1.48 ns |
| R7 between | launch error after lock, mean and worst | +5.03 ns, 19.06 ns | +1.17 ns, 16.98 ns |
| holdover, 330 s | launch error in the last second of holdover | -12,491 ns | -12,996 ns |

The first PTP lock of the lock case comes 7 s later. DPLL lock still follows 1.09 s after it,
36.97 s after the first Sync. While the drift term learns the ramp, the offsets given to the
servo lie near the 10 ns filtered bound (-12 to +33 ns from 14 s to 30 s in the trace of the after
run, -10 to +26 ns before), so a change in their noise, here the quantization of `t3` that the
old loop held constant, can move the sample at which every filtered offset first passes. This
was not examined further. `ctest` passes 15 of 15, `loop_cases_test` among them.

Not run: `runs/model-loop/mutate.sh`, which has no rows for the new switches or the transmit
model, and the loop with the coinciding transmit phase taken at the earlier edge.

## Release commit f631050

`make loop` and `make accuracy` on a `git archive` of f631050 in an empty build folder, from
14:21 UTC, in 15 minutes side by side. `make loop` passes every case (0 of 7 cases failed).

| Case | Figure | f631050 |
|---|---|---|
| lock, 150 s | PTP lock, DPLL lock | 36.175 s, 37.265 s (1.090 s after PTP lock) |
| | launch error after lock, worst; after relock, worst | 19.43 ns; 12.21 ns |
| R1, 3,690 s | launch error after lock, worst; after relock, worst | 13.91 ns; 22.53 ns |
| R7 standing, R7 between | launch error after lock, worst | 17.91 ns, 16.93 ns |
| | residual capture bias | +1.46 ns, +0.51 ns |
| R3, 3,621 s | launch error during the stream, mean and worst | +2.12 ns, 25.30 ns |
| holdover, 330 s | launch error in the last second of holdover | -12,986 ns |

`make accuracy` passes 61 of 61 cases with a worst error of -70.5 dB, and the nearest branch
without interpolation gives -50.9 dB at 2 MHz.

`runs/model-loop/mutate.sh` on the model and firmware of f631050, the same day, in 13 minutes:

    MISSED seam-check
    MISSED stream-held
    145 caught, 2 missed
    169 unit checks, 0 never seen failing

`seam-check` is the miss described under Checks seen to fail. `stream-held` sets the phase-load
limit 256 times smaller. In the short R3 case the timebase is then loaded 1,323 times, and the
row's named check, that the stream ran its whole length, still passes with 7.119 s of slots,
because it counts slots from the stream's start, which the first hold does not stop. The same
fault is caught by the row `stream-loads` (no phase load during the stream) and fails the lock
check of that case too. The row stays in the table as a miss.

## Exchange selection and the lock threshold (review case G4)

Of every window of 8 exchanges the firmware gave the servo the offset of the one with the
shortest round trip. That round trip contains the quantization of `t2` less that of `t3`, so on
a link whose delay does not vary the shortest exchange was always one of the latest of the five
transmit phases, 4 ns of offset, and with the receive latch phase standing at +20 ppm the 1588
clock stood 8.65 ns behind. Review case G4 added that bias to the 1588 clock's wander and the
DPLL's share of the launch error as measured with 50 ns of delay variation, and found the lock
threshold of 10 ns 2 ns too large. Those terms belong to different links. A sweep of the mean
delay from 0 to 50 ns shows the bias falling as the wander grows, and the worst launch error
after lock stayed between 11.19 and 19.05 ns with the old selection (budgets, Lock threshold).

The firmware now averages the offsets of every exchange whose round trip lies within 20 ns (one
`sys_clk` period) of the shortest, at their mean receive time (f742b76). The five transmit
phases spread over 16 ns, so without delay variation the whole window is averaged and `t3`
keeps the mean of the phases. The `t3` row of the launch budget falls from 4 to 2 ns, the sum of
peaks from 28.2 to 26.2 ns, and the threshold of 10 ns stays. The loop records each servo sample
with the mean errors of the exchanges that the firmware used.

The new case G4 runs the link without delay variation at the standing receive phase (+20 ppm)
and the standing capture phase (DAC clock 40 ppm from the oscillator) for 120 s. It requires DPLL
lock within 60 s of PTP lock, the launch error under 40 ns at every capture from the moment PTP
lock is reported, and the mean 1588 clock error from 10 s after DPLL lock within the 7.75 ns of
the budget's three bias rows. It takes 0.3 s and is part of `loop_cases_test` and `make loop`.
The case on the model of f742b76 with the firmware of 7120a21 (and the loop's old record of the
one exchange used):

    1588 clock error from 10 s after lock: mean -8.65 ns, sd 0.23 ns over 89740 captures
    servo input: mean offset -0.13 ns over 89 samples; used exchanges: t2 +9.52, t3 +7.95, master +0.40, path asymmetry +0.00 ns; predicted clock error -8.47 ns
    FAIL 1588 clock within the timestamp bias of the budget -8.65 ns against 7.75 ns

and on f742b76:

    1588 clock error from 10 s after lock: mean -4.40 ns, sd 0.26 ns over 91740 captures
    servo input: mean offset -0.07 ns over 91 samples; used exchanges: t2 +9.41, t3 -0.03, master +0.40, path asymmetry +0.00 ns; predicted clock error -4.36 ns
    launch error from PTP lock                n 102764    mean   +5.77 ns  rms   5.81 ns  min   +2.53  max   +8.19
    pass 1588 clock within the timestamp bias of the budget -4.40 ns against 7.75 ns

With the old firmware `loop_cases_test` fails on G4 alone (7 passed, 1 failed). The launch check
of G4 was seen failing with `CAL_NS` of the loop moved from 4 to 54 ns (worst 58.19 ns) in a copy
of the model. Both are now rows of `mutate.sh` (`band-zero`, the band set to 0 ns, and
`g4-launch`), and four more rows aim at the selection checks of `loop_firmware_test`. With the
old firmware the G4 launch error stays at 12.18 ns, so the launch check alone does not tell the
two selections apart.

The stream of R3 began at 20 s, before the first PTP lock, which now comes at 20.175 s instead of
17.175 s with seed 1. The lock's phase load then held the ports during the stream and the short
R3 case failed its check of no phase load. The stream now starts at 30 s and still runs one hour.

Every case ran as its own `loop --full --CASE` command side by side, on a `git archive` of each
commit in an empty build folder, R3 in 11 min 20 s. The before column is 7120a21, whose model
and firmware are those of the release f631050 apart from the generated `regs.h`, and it repeats
the release figures above. G4 before is the model of f742b76 with the firmware of 7120a21.

| Case | Figure | 7120a21, shortest exchange | f742b76, band of 20 ns |
|---|---|---|---|
| G4, 120 s, no delay variation | 1588 clock error from 10 s after lock, mean | -8.65 ns, check fails | -4.40 ns |
| | launch error from PTP lock, worst | 12.18 ns | 8.19 ns |
| | 1588 clock error at the first capture after PTP lock | -3.79 ns | -1.94 ns |
| lock, 150 s | PTP lock, DPLL lock | 36.175 s, 37.265 s | 31.175 s, 32.265 s |
| | launch error after lock, worst; after relock, worst | 19.43 ns; 12.21 ns | 10.28 ns; 11.86 ns |
| R1, 3,690 s | launch error after lock, worst; after relock, worst | 13.91 ns; 22.53 ns | 13.91 ns; 8.31 ns |
| R2, 60 s | launch error in holdover before the drop; after the relaunch, worst | 142.80 ns; 201.92 ns | 39.30 ns; 44.18 ns |
| R3, 3,621 s (3,631 s after) | launch error during the stream, mean and worst | +2.12 ns, 25.30 ns | +1.57 ns, 21.66 ns |
| | 1588 clock error from 10 s after lock, mean and standard deviation | -1.62 ns, 5.51 ns | -1.06 ns, 4.53 ns |
| R7 standing, R7 between | launch error after lock, worst | 17.91 ns, 16.93 ns | 17.29 ns, 16.29 ns |
| | residual capture bias | +1.46 ns, +0.51 ns | +1.48 ns, +0.52 ns |
| holdover, 330 s | launch error in the last second of holdover | -12,986 ns | -13,656 ns |
| R7 between, seeds 1 to 40 | standing offset at +20 and +20.037 ppm, mean | -1.42 ns, +0.56 ns | -1.13 ns, +0.47 ns |
| | spread of the run means | 1.03 ns, 1.12 ns | 0.77 ns, 0.73 ns |
| R7 between, no delay variation | standing offset at +20 and +20.037 ppm | -8.65 ns, +0.73 ns | -4.40 ns, +0.39 ns |
| `loop_offset_test` | mean of ten runs at +20 and +20.037 ppm | -1.51 ns, +0.25 ns | -1.01 ns, +0.50 ns |

Every case passes all of its checks in both columns (0 of 7 and 0 of 8 cases failed). R2 has no
bar on its holdover, which starts 4.8 s after the first lock instead of 7.8 s and so from a
different ratio history. `ctest` passes 15 of 15 (`make refmodel-test`, 4.2 s), and `make
loop` passes every case (0 of 8 failed, 7 min 47 s for the cases in a row). `mutate.sh` catches
151 of 153 faults in 13 min and sees each of its 173 unit checks fail. The two misses are
`seam-check` and `stream-held`, as on f631050. The firmware builds for rv32im with 11,056 bytes
of text, and `rtl/cpu/firmware.hex` was rebuilt.

`make tb-ptp-lock` (the scaled firmware on the core at the top level, seed 26) passed on a `git
archive` of f742b76, the test in 1,330 s and 26 min 16 s with the build, beside the loop runs. Against the release run on 8023f54 every step came within 1 ms of its old time except the
last, which came earlier: PTP lock 22.970 ms (21.950), DPLL lock 66.580 ms (65.580), holdover
69.940 ms (68.940), recover 88.940 ms (88.900) and track with lock 132.420 ms (140.060). The
largest ratio change after the first lock was 343,600 LSB, the scaled `STEP_LIMIT`, the 1588
clock ended 1 ns behind the grandmaster, and 3,336 DPLL captures, messages and trace records
were equal to the model. In the scaled build a window holds 2 exchanges, so this run exercises
the band with two. On a `git archive` of 26e222c with the new firmware image, `make tb-ci` passed
34 of 35 tests with `t_ptp_lock` its listed miss (10 min 28 s with 12 jobs), and `make
tb-lock-ci` passed.

Two switches of `loop` move G4 to the other corners of the bias. `--path-ns=N` sets the fixed
network delay, 2,000 ns by default, which moves the standing receive latch phase, and
`--earlier-coincident` takes a transmit toggle that coincides with a `sys_clk` edge at that
edge, which gives the -12 ns phase instead of +8 ns. Over a fixed delay of 2,000 to 2,020 ns in
steps of 1 ns, and at 2,019.25 to 2,019.98 ns, G4 passes at every point with the firmware of
f742b76 and the model that adds the two switches:

| Coinciding transmit phase | Standing offset, least and greatest | `t2` and `t3` at the greatest | Worst launch error from PTP lock |
|---|---|---|---|
| later edge (+8 ns) | -4.40 ns (2,000 ns), +5.60 ns (2,019.9 ns) | -10.49 ns, -0.03 ns | 8.19 ns |
| earlier edge (-12 ns) | -2.38 ns (2,000 ns), +7.62 ns (2,019.9 ns) | -10.47 ns, -4.03 ns | 9.47 ns |

The greatest offset lies 0.13 ns inside the 7.75 ns of the three bias rows, which that corner
fills almost exactly: the receive latch 5 ns, the earlier coinciding phase 2 ns and the whole
nanoseconds the rest. A G4 case at that corner would sit on its bound and was not added.

Not run: the loop on links with other delay distributions than the exponential. Whether the band
of 20 ns gives the best wander on a link with large delay variation was not examined beyond the
five seeds of the sweep.
