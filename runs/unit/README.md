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

The cause was later found in the bench's drive timing, as described under Drive race in the 1588
clock bench.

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

## Drive race in the 1588 clock bench

The `ptp_clock` bench drove the direct register port and both masters of its `regbus` with
nonblocking assignments at the rising edge, from tasks called by its initial block. Verilator runs
a nonblocking assignment in initial code as a blocking one (its `INITIALDLY` warning, which
`bench.mk` turns off), so each drive raced the flops that sample it at that edge, and Verilator's
order of evaluation decided the outcome. In the committed form every flop took the drive at the
edge where it was made, a cycle before a simulator that keeps nonblocking semantics would, and
the bench passed with that timing. A non-constant delay anywhere in the bench (a task argument of
type `realtime`, `time` or `int`) makes Verilator evaluate the `regbus` decode (`granted_addr`,
`start`, `hit`) in its active region, ahead of the resumed bench task, while the `regbus` flops
still run after it. At an edge where the bridge raised its request, `grant_cpu` and
`slave_master` then took the new `usb_req` and `slave_addr` took the decode of the old one, which
selects the CPU's address. The window carried out the CPU's pending `TOD_SEC_HI` read on behalf of
the bridge, which answered the bridge's `TOD_SEC_LO` read with the high word and took a new
bridge snapshot, so the words of later snapshots came from other reads. A debug copy of the
bench, printing at each falling edge, shows it at the edge of 34,510 ns (seed 1, `st` is the
`regbus` state, `wa` and `wm` the window's address and master bit):

    34500000 neg usb_req=0 0100 cpu_req=1 0100 st=0 gcpu=0 wreq=0 wa=00 wm=0 wack=0
    34520000 neg usb_req=1 0104 cpu_req=1 0100 st=1 gcpu=0 wreq=1 wa=00 wm=0 wack=0
    34570000 task USB got 00000000 ack=1

The design was read for order dependence and none was found. `ptp_clock`, `regbus` and
`reg_slave` write every state register with nonblocking assignments in `always_ff`, the read
multiplexer and the bus decode are combinational from registers and master inputs, and
`verilator --lint-only -Wall` on the three reports nothing but unused signals and package
parameters. Icarus 13 runs both time-out forms of the old bench without a wrong word. It needs a
copy in which the semaphore, the scaffold's string-indexed count and one array-slice assignment
are replaced, because it accepts none of them.

### Reduced case

`tests/cases/ptp_clock_edge_drive.sv` holds `regbus` and `ptp_clock` with two masters that read
their own `STEP_SEC` and `STEP_NS` words 40 times each, with either drive (`EDGE_DRIVE`) and
either time-out form (`TIME_OUT_ARGUMENT`). `make -C tests/unit/ptp_clock edge-drive` builds all
four under Verilator and Icarus and fails if any form other than the edge drive under Verilator
reads a wrong word. On commit 838af7f, seed 1:

| Form | Verilator 5.046 | Icarus 13 |
|---|---|---|
| edge drive, delay in the initial block | 0 of 80 wrong | 0 of 80 wrong |
| edge drive, delay as a task argument | 9 of 80 wrong | 0 of 80 wrong |
| skewed drive, delay in the initial block | 0 of 80 wrong | 0 of 80 wrong |
| skewed drive, delay as a task argument | 0 of 80 wrong | 0 of 80 wrong |

In the reduced case a delay argument of type `time`, an `int` argument scaled in the task and a
static task fail the same way, a constant `#5ms` in the same task passes, and `-O0` reads no
wrong word. The generated code of the failing form has `act_comb` and `act_sequent` functions
that hold the `regbus` decode, which the passing form evaluates in its NBA region. The full bench
in the argument form also passes with `-O0`, and fails the same 3 checks with `--x-assign` and
`--x-initial` set to 0 or to unique, with `-O3` and with `--fno-inline`.

### Fix

The bench now drives both buses with blocking assignments 3 ns (`DRIVE_SKEW`) after the rising
edge and tests the acknowledge at the falling edge, so every simulator sees a drive at the next
rising edge, as nonblocking semantics give. With that timing `case_bus_snapshots` met its bar of
20 arbiter collisions on only 2 of 10 seeds in 30 rounds (12 to 17 on the others), so it runs 80
rounds, which gave 31 to 51 collisions on seeds 1 to 40. The bar was not changed.
`make test` builds the bench twice, the second time with `TIME_OUT_ARGUMENT`, runs both on
`SEED` (1 unless set), and first fails if Verilator reports `INITIALDLY` for the bench. The
design is unchanged, so the top-level tests were not rerun. Every unit bench was rerun, on the
committed tree with these changes, because the shared scaffold's time-out comment changed.

| Run | Before, commit 755b379 | After, commit 838af7f |
|---|---|---|
| Verilator, delay in the initial block, seeds 1 to 10 | 27 passed, 0 failed | 27 passed, 0 failed |
| Verilator, delay as a task argument, seeds 1 to 10 | 2 or 3 failed on every seed, 46 to 53 of 120 bus snapshots wrong | 27 passed, 0 failed, output equal to the plain form |
| Verilator `-O0`, seed 1, both forms | 27 passed, 0 failed | 27 passed, 0 failed, the plain form's output equal to the default build |
| Icarus 13 copy, both forms | 26 passed, 1 failed (14 arbiter collisions against 20) | 27 passed, 0 failed |
| `tests/unit/ptp_clock/mutate.sh` | 33 caught, 0 missed (earlier run) | 33 caught, 0 missed |
| `make unit-tests JOBS=6` | every bench passes (earlier run) | every bench passes, same counts as the table above, `dac_tx` 47 |

The earlier record gave 3 failures on seeds 1 to 5 for its copy of the argument form. The copy
run here fails 2 checks on seeds 4, 5, 7 and 9 and 3 on the others. That copy was not kept, so
the difference was not traced.

The mutants ran on the committed RTL and on a working tree in which `ptp_clock` and `regbus`
take their offsets from `rpd_regs_pkg`, with 33 caught, 0 missed on each. Five mutant expressions
now match either the literal or the named offset. A copy of the new bench with the old edge drive
put back fails the lint step on its `INITIALDLY` warnings, and without that step its argument form
fails 3 checks (131 of 320 bus snapshots wrong) while its plain form passes. A copy of `regbus`
that forces `slave_master` to 0 makes every form of `make edge-drive` read 40 of 80 words wrong,
and the target fails.

Eleven other unit benches still contain nonblocking assignments in initial code, which
`bench.mk` hides (`INITIALDLY` counts: `queue` 55, `sys` 42, `sched` 26, `mac_tx` 24, `trace` 23,
`ingress` 22, `cpu` 12, `usb` 11, `dpll` 7, `dac_monitor` 5, `dac_tx` 5). Any of them that drives
a signal at the edge where the design samples it depends on Verilator's order of evaluation in
the same way. They were not examined.
