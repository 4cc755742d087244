# Unit benches

The unit benches under `tests/unit/` share one check scaffold, `tests/unit/common/unit_check.svh`
(counters, `check`, the summary line that the Makefiles look for, the time-out message), and one
Makefile fragment, `tests/unit/common/bench.mk` (the Verilator build and the run recipe). Before
the merge each bench carried its own copy of both.

## Release 1.3: transmit phases and reset clears

These benches gained tests with release 1.3. Each ran in the CI rehearsal of 10d74b7 with the
counts below. A zero-delay simulation makes every flop that reads a clear take the same value,
so the reset tests check the protocol around each reset at every clock phase and cannot show the
flop disagreement that the reset mends remove; that is shown by the crossing check's reset rule
(`runs/crossings`).

| Bench | Test | Before the mend | After |
|---|---|---|---|
| `mac_tx` | `phase_rotation`: 30 frames of 14 to 192 bytes with starts and copy ends at both `sys_clk` parities, every window of five consecutive frames takes -5, -1, +3, +7 and +11 ns once | 3 of 26 windows on seed 1, 0 of 26 on seeds 2 and 7 (23 and 26 failed checks) | 26 of 26 on seeds 1, 2 and 7; 39,543 checks pass on seed 1 |
| `mac_tx` | a `tx_clk` reset driven as the design makes it, 0.5 to 7.5 ns after the `sys_clk` edge of the `SOFT_RESET` request | | 9 of 9 mutants caught |
| `usb` | a PLL C unlock from 10 ns before to 9 ns after the accepting `sys_clk` edge while commands stream, with CLKOUT stopped in every other case: answered commands a prefix, the master in IDLE without a request, answers after the flush | not run on the old RTL | 20 cases at each of three clock offsets, 11,542,275 to 11,553,916 checks |
| `reset_ctrl` | `res_running` changes only at `sys_clk` edges, PLL B unlock pulses | fails on the old `reset_ctrl.sv` | 144 checks |
| `dac_monitor` | `res_running` low by the third `sys_clk` edge after the domain reset | failed 4 checks that required it low at once, once built with `clear_sync` | 41 checks |
| `trace` | `rst_usb` at 16 phases of `sdram_clk`, `rst_res` at 16 phases of `sys_clk`, `rst_sdram` at 8 phases around a record: no word after the reset, `INTERRUPTED` set, no sample of another port, the scheduler idle | failed on copies with a clear's cause tied off | 350,980 checks, 5 stale reads dropped |
| `rx_cal` | a 320 ns receiver reset at 16 phases of `rx_clk`, in a sweep and after it: the sweep ends with the clean sweep's result, a result once taken is kept | 32 checks fail with the calibration reset by `rst_rx` | 185 checks |
| `summarize-pnr-selftest` | seven seed combinations and four single faults | 3 of 11 fail against the summary of 097fe39 run without `--release` | 11 of 11 |
| `crossings` | reset clears of another clock, reported and not, waivers, the netlist mode | five planted faults in the rule, each caught | 69 checks; `mutants` 19 of 19 caught (run beside the rule's commit) |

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

### Seeds of the two failing records

The two records of the argument form disagree only because the first never applied its seed.
Before 838af7f the bench's Makefile set no `RUN_ARGUMENTS`, so `make SEED=4` ran the simulator
without `+verilator+seed+`. Verilator then seeds its generator from `lrand48()` in its start
state, which is the same on every run, so the first record's seeds 1 to 5 were five runs of one
unseeded simulation. 838af7f added `+verilator+seed+$(SEED)`, and the second record ran seeds 1
to 10 as numbered. The argument form fails on every seed, and seeds 4, 5, 7 and 9 are those on
which it fails 2 checks instead of 3.

Nothing else differed. Between 9de9802 and 755b379 only a comment of `unit_check.svh` changed,
with the same RTL, `bench.mk` flags and Verilator 5.046. Both trees were rebuilt in
`build/seeds` with the `TIME_OUT_ARGUMENT` time-out task of 838af7f added to the bench. Their
models differ only in the source path of one `$finish` string, and they print the same log on
the same seed. The bench of f6d2f1a, before the nonblocking `TOD_SEC_HI` copy, prints the same
logs as well.

| Run of the argument form | Checks | Bus snapshots wrong | First check of `case_bus_t6` |
|---|---|---|---|
| `make SEED=1` to `SEED=5` on 9de9802, or no seed | 24 passed, 3 failed, one log | 55 of 120 | fails |
| seeds 1, 2, 3, 6, 8 and 10 | 24 passed, 3 failed | 46 to 53 of 120 | fails |
| seeds 4, 5, 7 and 9 | 25 passed, 2 failed | 47 to 50 of 120 | passes |

Only the unseeded run prints the word that the first record quotes, and the second record's 46
to 53 wrong snapshots are those of seeds 1 to 10:

    master 0 read c94c3b9ac94c 999999820, not the time of its own TOD_SEC_HI read

The seed reaches the bench only through its `$urandom_range` calls, which draw in turn from
Verilator's one generator per thread. Under `--x-initial unique` the seed sets initial values
only with `+verilator+rand+reset+2`, which no bench passes, and with it the argument form printed
the same logs on seeds 1 to 10. The order of the race is fixed when the model is built. A debug
copy printed the bus at each falling edge of `case_bus_t6`. On every seed, whenever the bridge
raised a request at an edge where the bus was idle and the CPU's request waited, the window took
the CPU's access with the bridge's master bit (4 to 31 times per seed). The edge-drive form met
the same edges on the same seeds and always gave the bridge its own access.

What the seed chooses is which CPU access the bridge takes. The bridge's snapshot loop raises its
next request at the edge where the bus returns to idle whenever `$urandom_range(1)` gives 0
between two of its reads, and always at the start of a snapshot. When the waiting access is the
CPU's `TOD_CTRL` write of `CTRL_SET`, the window runs a set from the bridge's staged words, and
the case sees one step report more than it expects. The CPU's own set follows, so the loaded time
is still right. On seed 1 (`wa` and `we` are the CPU's write, `wm` the bridge's bit):

    36100000 neg usb=00 0108 cpu=11 010c st=0 gcpu=0 wreq=0 we=0 wa=08 wm=0 wd=00000000 wack=0 step=0
    36120000 neg usb=10 0100 cpu=11 010c st=1 gcpu=0 wreq=1 we=1 wa=0c wm=0 wd=00000001 wack=0 step=0
    36140000 neg usb=10 0100 cpu=11 010c st=1 gcpu=0 wreq=1 we=1 wa=0c wm=0 wd=00000001 wack=1 step=1
    36200000 neg usb=00 0100 cpu=11 010c st=1 gcpu=1 wreq=1 we=1 wa=0c wm=1 wd=00000001 wack=0 step=0
    36220000 neg usb=10 0104 cpu=11 010c st=1 gcpu=1 wreq=1 we=1 wa=0c wm=1 wd=00000001 wack=1 step=1

| Seed | Bridge requests meeting a waiting CPU request in `case_bus_t6` | CPU set taken by the bridge | Step reports | Checks failed |
|---|---|---|---|---|
| none | 18 | 1 | 3 | 3 |
| 1 | 9 | 1 | 3 | 3 |
| 2 | 18 | 1 | 3 | 3 |
| 3 | 21 | 2 | 4 | 3 |
| 4 | 10 | 0 | 2 | 2 |
| 5 | 4 | 0 | 2 | 2 |
| 6 | 16 | 6 | 8 | 3 |
| 7 | 22 | 0 | 2 | 2 |
| 8 | 31 | 3 | 5 | 3 |
| 9 | 16 | 0 | 2 | 2 |
| 10 | 6 | 1 | 3 | 3 |

The edge-drive form gives 2 step reports on every seed. The other two failing checks fail on
every seed, because in every run some of the bridge's reads in both bus cases take the CPU's
access, as their counts of wrong snapshots show.

The first record's copy was not kept, so its time-out task is assumed to be that of 838af7f. Its 3
failures and quoted word match the unseeded run. The bench's Makefile passed no seed from its first
form to 838af7f, so the records of f6d2f1a and 9de9802 that the unchanged bench passes on seeds 1
to 10 were unseeded runs too, unless the seed was given by hand. Run here with the seed applied,
the edge-drive form of f6d2f1a and of 755b379 passes on seeds 1 to 10 and unseeded. The benches
whose Makefiles still pass no seed (`dac_monitor`, `dac_tx`, `dpll`, `reset_ctrl`, `sys`) draw no
random numbers.

## Falling-edge drive in the other benches

Twelve more benches drove the design from initial code or from tasks at the rising edge where
the design samples the drive: the eleven above with nonblocking assignments, and `reset_ctrl`
with blocking ones. Each of these drives is now a blocking assignment made at the falling edge
of the clock that samples it, and wherever the stimulus waited on the rising edge before a drive,
it now waits on the falling edge. The design takes the drive at the next rising edge, and a value
read at the falling edge is the one that this rising edge sees. This equals the timing that
Verilator gave when it ran the old drive ahead of the flops, so most benches step through the
same cycles as before, half a period earlier.

A few places are timed otherwise:

- `mac_tx` ends a `tx_clk` reset 1 ns (`TX_SKEW`) after a rising edge of `tx_clk`, because the
  falling edges of `tx_clk` meet rising edges of `sys_clk` every 40 ns. No edge of `sys_clk`,
  `tx_clk` or `tx_clk90` falls on an odd nanosecond. Its reset at a frame end keeps the rising
  edge, since that reset is placed 1 ns after the edge on purpose.
- `trace` releases the `sdram_clk` reset 1 ns (`SDRAM_SKEW`) after a rising edge of `sdram_clk`,
  because `sdram_clk` falls on every `sys_clk` edge. Its waits on `sdram_clk` that only read keep
  the rising edge.
- The monitors of `cpu` and `mac_tx` that check for an acknowledge without a request sampled at
  the falling edge, where the bench now drops its request. They sample 1 ns after the rising edge.
  The `mac_tx` monitor of a start accepted in the first cycle after a `tx_clk` reset samples 1 ns
  after the falling edge, once that edge's drives have settled.
- The RGMII inputs of `ingress` were already driven at the falling edge of `rx_clk`, and the DAC
  reference clock of `dac_tx` is a clock. Both only became blocking assignments.

`bench.mk` now builds every bench with `-Wwarn-INITIALDLY -Werror-INITIALDLY` (`BENCH_CHECKS`),
and so does the trace bench's SDRAM model check. The second build of `ptp_clock` and its reduced
edge-drive case use the plain `verilate` call, since the reduced case needs its edge drive, and
`ptp_clock` keeps its own lint step. To see the rule fail, a copy of the bench tree had the
`dac_monitor` bus task put back to `@(posedge sys_clk)` with `reg_req <= 1'b1`. Its build stopped
with the following message, and no simulator was built:

    %Error-INITIALDLY: tb_dac_monitor.sv:79:15: Non-blocking assignment '<=' in initial/final block

### What the edge drive did

Verilator did not run every old drive ahead of the flops. The `mac_tx` bench, instrumented in a
copy, made 8,623 register accesses of 60.0 ns on average from call to return before the change,
so the MAC took each drive one cycle after the edge where it was made. After the change it makes
11,334 accesses of 40.0 ns. Its status polls run more often in the same 21 ms, which raises its `window_protocol`
checks from 23,007 to 31,148. On 841dfe4 the `mac_tx` bench also failed on seeds 2, 3, 4, 5 and 10
of 1 to 10 with `timestamp: seconds 1700000100, expected 1700000099 after the borrow`, and
passes on all ten after the change. That failure was not traced further.

The `queue` bench had a race between two of its own processes. When its reader popped a
descriptor at the edge where a reset began, the reset cleared the reader's count and the reader
then incremented it, so every later descriptor was reported as `descriptor without a commit`.
On 841dfe4 the bench failed that way on seeds 48 and 50 of 1 to 60, and the falling-edge form
on seed 5. A final release counted after a reset that came while it was in flight made the level
check of the falling-edge form fail on seed 2 (`after resets: level 45, expected -12`). The pop is
now counted in the time step of its drive and the release only within its epoch. All 60 seeds
pass, and seed 1 keeps its count.

### Runs

Before is the tree of commit 841dfe4. After is the same tree with the benches and `bench.mk` of
commits e7856a4, 363d8d8 and 8fe4679, so that the RTL is the same on both sides. Each side was
built in an empty build folder and run on seed 1 with `make unit-tests JOBS=9`. The After run
preceded the `queue` change of 8fe4679, and `queue` gave the same count when run again with it.

| Bench | `INITIALDLY` | Checks passed, before | Checks passed, after | Why the count moved |
|---|---|---|---|---|
| `cpu`, wait 3 and wait 0 | 12 to 0 | 14,646,910 and 14,625,318 | 14,646,901 and 14,625,309 | one more `reset_transfer` check in the first reset, ten fewer `bus_protocol` checks |
| `dac_monitor` | 5 to 0 | 28 | 28 | |
| `dac_tx`, four runs | 5 to 0 | pass, 4,743, 4,743, 4,485 and 4,485 words | the same | |
| `dpll`, normal and skew | 7 to 0 | 55 and 55 | 55 and 55 | |
| `ingress` | 22 to 0 | 80,344 | 80,344 | |
| `mac_tx` | 24 to 0 | 25,263 | 33,404 | more status polls, see above |
| `queue` | 55 to 0 | 45,342 | 46,667 | random traffic moved |
| `reset_ctrl` | 0 | 23 | 23 | |
| `sched` | 26 to 0 | 1,075,790 | 1,075,773 | random traffic moved |
| `sys` | 42 to 0 | 51 | 51 | |
| `trace` | 23 to 0 | 163,014 | 160,711 | random traffic moved |
| `usb`, 0, +400 and -400 ppm | 11 to 0 | 2,923,802, 2,923,444 and 2,933,412 | 2,927,095, 2,929,822 and 2,933,358 | random traffic moved |
| `ptp_clock`, both forms | 0 | 27 and 27 | 27 and 27 | |
| `ingress_xcheck`, `crossings`, `resampler` | | 1,000, 47, 12 | the same | |

Every bench passed on both sides. Where traffic is random, its values are drawn at other times
against the design, so the number of data checks moves. The values that the benches print moved
with the half-period shift. For example `dpll` reports an error of 235 ns left to the filter
instead of 236, `dac_monitor` a -12 % loss after 2,440 ns instead of 5,280, and `ingress` receive
timestamps 39.8 to 55.8 ns after the SFD instead of 43.8 to 47.8, inside its bounds of 36 to
56 ns.

On other seeds, after the change: `queue` passes on seeds 1 to 60, and `sched`, `trace`,
`ingress`, `mac_tx` and `usb` (0 ppm) pass on seeds 1 to 10. Before it, the same runs failed only
where given above.

| Faults and mutants | Before | After |
|---|---|---|
| `make faults` | 13 caught, F07, F08 and F13 equivalent | the same, on the After tree and on 8fe4679 |
| `tests/unit/dpll/mutate.sh` | 11 caught, 0 missed | 11 caught, 0 missed |
| `tests/unit/ptp_clock/mutate.sh` | 33 caught, 0 missed | 33 caught, 0 missed |
| `make -C tests/unit/mac_tx mutants` | 9 of 9 caught | 9 of 9 caught |
| `make -C tests/unit/usb mutants` | 37 passed, 0 failed | 36 passed, 1 failed, and 37 passed, 0 failed on 8fe4679 with `readout` named for `trace_units_bytes` (0430ded) |
| `make -C tests/unit/cpu faults` | 8 faults caught | 8 faults caught |
| `make -C tests/unit/ptp_clock edge-drive` | | passes, the Verilator edge form with the delay argument reads 9 of 80 words wrong and every other form none |

The `usb` mutant `trace_units_bytes` (a readout count taken in bytes) still fails the bench, with
10 `readout` failures and the watchdog as before, but the one `answer` failure that the script
named for it before no longer comes. `readout` reports it in both runs and is now its named check.

The committed tree of 8fe4679, whose RTL also takes its register offsets from the generated
package (24dde9d), gave the same counts as After in every bench with `make unit-tests JOBS=9`,
and the same 13 caught and 3 equivalent faults with `make faults JOBS=6`. On that tree
`make unit-trace-full` passes, 315.1 ms to fill the sample area, 7,864,320 samples, efficiency
97.55 %, `18981286 passed, 0 failed`.

### Not examined

The rule sees only nonblocking assignments. A blocking drive at a sampling edge still builds.
A scan of the stimulus code for blocking assignments right after a rising-edge wait found none
left that a flop samples at that edge, apart from the asynchronous assertion of the `usb_clk`
reset at an `sdram_clk` edge in `trace`. The mutant scripts of `mac_tx` and `usb` call Verilator
themselves, without the rule. None of the changed benches was run under Icarus, which rejects
constructs that most of them use, so that the falling-edge form behaves the same in an
event-driven simulator rests on reading. The top-level testbench was not rerun and was not
examined for edge drives.

## Shared register access task

Eight benches reach their register ports through one task, defined by `UNIT_REG_ACCESS` in
`tests/unit/common/reg_access.svh`. The macro binds the task to the bench's own port signals,
because every bench names them differently and `dpll` and `ingress` bind it to two ports each. The
task drives the request at a falling edge, waits for the acknowledge at falling edges, drops the
request and returns after a number of further falling edges, which is its one parameter.

| Bench | Task | Idle cycles | Other change |
|---|---|---|---|
| `dac_monitor` | `bus` | 0 | |
| `dac_tx` | `reg_access` under `read_register` | 0 | write data is a bench variable held at zero instead of a constant at the port |
| `dpll` | `ptp_access`, `dpll_access` | 0 | only the requesting port's request is cleared, the other being low already |
| `ingress` | `ptp_access`, `parser_access` under `bus` | 1 | |
| `queue` | `reg_access` | 1 | |
| `reset_ctrl` | `reg_access` under `write_soft_reset` | 0 | |
| `sched` | `reg_access` under `reg_read` and `reg_write` | 0, and 1 in the wrappers | reads drive write data 0, and `reg_we` stays high after a write until the next access |
| `sys` | `cpu_access` | 0 | the bridge's `usb_access` stays, see below |

The changes in `sched` cannot reach the design, because `reg_slave` uses `we` and the write data
only with the request. The wrappers of `sched` keep their idle cycle after the delay trim
bookkeeping, so `trim_written_at` keeps its time.

### Runs

Each bench was built from a commit and from the same tree with the change, in empty build folders,
and run with its Makefile's arguments: `dpll` plain and with `+tx_skew=3.5`, `dac_tx` in its four
runs, and `ingress`, `queue` and `sched` on seeds 1 to 5. The commit was d251146 for six benches,
with the comparison repeated on the committed tree of f256f70 against its parent, and f256f70 for
`dac_tx`, whose change is that of 1e46943, and 989ae58 for `sys`, whose change is that of 4ad8dea.
Every log is the same line for line on both sides, apart from Verilator's closing lines, which hold
the line number of `$finish` and the wall time. `make test` passes for each changed bench.

| Bench | Checks passed, before and after |
|---|---|
| `dac_monitor` | 28 |
| `dac_tx`, four runs | pass, 4,743, 4,743, 4,485 and 4,485 words |
| `dpll`, normal and skew | 55 and 55 |
| `ingress`, seeds 1 to 5 | 80,344, 74,838, 74,213, 77,839 and 78,524 |
| `queue`, seeds 1 to 5 | 46,667, 45,808, 46,838, 45,583 and 46,705 |
| `reset_ctrl` | 23 |
| `sched`, seeds 1 to 5 | 1,075,773, 1,075,743, 1,075,734, 1,075,860 and 1,075,779 |
| `sys` | 51 |

A copy of the task that drives `WE` to 0 instead of the access's direction made `dac_monitor`
print `27 passed, 1 failed` (`FAIL 161460000: LOSS_COUNT clears when written`) and `reset_ctrl`
`16 passed, 7 failed`. `tests/unit/dpll/mutate.sh` caught 11 of 11 on f256f70, and `make faults
JOBS=2` in a clone of 678d5cf caught 13 with F07, F08 and F13 equivalent, as before, F04 to F09
through the changed `dpll` and `queue` benches.

### Benches with their own tasks

| Bench | Why the task stays |
|---|---|
| `cpu` | the forwarder calls `window_access` at a falling edge, so it drives without waiting for one, and it sets `reg_pending`, gives up after 200 cycles and checks a one-cycle acknowledge |
| `mac_tx` | the wait gives up after 200 cycles with a `window_protocol` check, and `reg_we` is cleared |
| `trace` | the wait gives up after 1,000 cycles and checks for an acknowledge during the `sys_clk` reset in every cycle |
| `sys`, bridge master | `usb_access` records whether a window was requested and the `err` bit during its wait |
| `ptp_clock` | it drives 3 ns after the rising edge, with a semaphore and the master bit, as set by the drive race fix |
| `usb` | it drives the bridge's FIFO and has no register port |

Each of the first four would need its checks or records as further arguments of the task.
`make unit-tests JOBS=3` passed on 5178b5c in 8 minutes 55 seconds, every bench with the counts
of the After column of the falling-edge runs above and of this section.
