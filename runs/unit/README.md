# Unit benches

The unit benches under `tests/unit/` share one check scaffold, `tests/unit/common/unit_check.svh`
(counters, `check`, the summary line that the Makefiles look for, the time-out message), and one
Makefile fragment, `tests/unit/common/bench.mk` (the Verilator build and the run recipe). Before
the merge each bench carried its own copy of both.

## Merge of the scaffold

`make unit-tests JOBS=6` ran before and after the merge, on commit 979e4f9 and on its working
tree with the merge, each in an empty build folder. Every bench passed both times with the same
number of checks, and each bench's log was the same apart from Verilator's closing lines.

| Bench | Checks passed, before and after |
|---|---|
| cpu, wait 3 and wait 0 | 14,646,910 and 14,625,318 |
| dac_monitor | 28 |
| dpll, normal and skew | 55 and 55 |
| ingress | 80,344 |
| ingress_xcheck | 1,000 |
| mac_tx | 25,263 |
| ptp_clock | 27 |
| queue | 45,342 |
| reset_ctrl | 23 |
| sched | 1,075,790 |
| sys | 51 |
| trace | 163,014 |
| usb, 0, +400 and -400 ppm | 2,923,802, 2,923,444 and 2,933,412 |

`ingress_xcheck` (Icarus), `crossings` (Python) and `resampler` keep their own Makefiles, because
`runs/model-accuracy/mutate.sh` calls the resampler's and the other two do not build with
Verilator. The register access tasks were not merged, because no two benches drive the bus the
same way (the idle cycle after an access, whether `we` is cleared, two slaves in `dpll` and
`ingress`, the master bit and semaphore in `ptp_clock`), and changing the stimulus timing changes
what some cases see.

A first form of the merge moved each bench's 5 ms time-out delay into the shared task. The
`ptp_clock` bench then failed 3 checks in `case_bus_t6` and `case_bus_snapshots` on each seed
tried, while the unchanged bench passes on seeds 1 to 10. The delay stays in each bench's own
initial block and the shared `time_out` is a function.

Reading the bench found one race. Its copy of the window's `TOD_SEC_HI` read was made with blocking
assignments at the clock edge, where the other master's request can reach the window while a
snapshot task reads the copy. The copy is now made with nonblocking assignments, and the bench
passes on seeds 1 to 10. A copy of the bench with the time-out delay in a task still fails the
same 3 checks on seeds 1 to 5. There the words of a snapshot do not come from their own reads
(a `TOD_SEC_LO` read returned the nanoseconds, 0x3b9ac94c for 999,999,820), and the first check
of `case_bus_t6` counts another number of step reports while the loaded time is right.

Further copies, each run on seed 1, narrow it to one form of the time-out:

| Time-out form | Result |
|---|---|
| `initial begin #5ms; ... end`, as committed | 27 passed, 0 failed |
| a task with the delay as a `realtime` argument, `#(delay)` | 24 passed, 3 failed |
| the same, with the bus answers sampled at the falling edge | 24 passed, 3 failed, the same counts |
| a task without an argument holding `#5ms` | 27 passed, 0 failed |
| an initial block delaying by a `realtime` variable | 27 passed, 0 failed |
| as committed, with an extra task holding `#1` called from its own initial block | 27 passed, 0 failed |

The cause, in the bench or in Verilator, was not isolated and is listed in the README.

## Failing on a bad input

The planted faults of `tests/faults.tsv` ran on the working tree with the merge
(`scripts/plant_faults.py run --untracked`): 13 caught and F07, F08 and F13 equivalent, the same
lines as before. The failing benches printed the same failure lines before and after. A temporary
wrong expectation in a copy of the tree made the `sys` bench print
`FAIL 27230000: CPU writes CONTROL and RATE_ADJ while HOLD is clear` and `50 passed, 1 failed`,
and an inverted check made the `usb` bench print `2923801 passed, 1 failed`, both failing make.

The benches' own mutation targets ran after the merge:

| Target | Result |
|---|---|
| `tests/unit/dpll/mutate.sh` | 11 caught, 0 missed |
| `tests/unit/ptp_clock/mutate.sh` | 33 caught, 0 missed, before and after the nonblocking copy below |
| `make -C tests/unit/mac_tx mutants` | 9 of 9 caught |
| `make -C tests/unit/usb mutants` | 21 mutants caught, each check seen failing, `37 passed, 0 failed` |
| `make -C tests/unit/cpu faults` | 8 faults of the instruction-set model caught |
| `make unit-trace-full` (the trace bench's `full` target) | passes, 315.1 ms to fill the sample area, 7,864,320 samples, efficiency 97.55 %, `18988269 passed, 0 failed` |

`make -C tests/unit/mac_tx mutants` had failed before the merge, at commit 979e4f9 and since the
transmit stamp constant became 21: its `stamp_latency` mutant looked for the constant's old value
of 20 and was not planted. The mutant now changes 21 to 25 and is caught by the timestamp check.
