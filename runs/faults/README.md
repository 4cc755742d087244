# Planted faults

The fault table `tests/faults.tsv` was drawn by `scripts/plant_faults.py draw` and committed
before any run. `scripts/plant_faults.py run` copies the tracked tree, plants one fault per
copy, runs the check named in its row and counts the fault as caught only if the same check
passes on an unplanted copy.

## First run, resampler faults only

Run on commit 473527f plus the uncommitted Makefile, with `--only F01 F02`, because the pin
constraints of F03 were not yet committed.

| Fault | Site | Operator | Check | Result |
|---|---|---|---|---|
| F01 | `rtl/resampler/resampler.sv`, `if (rs_slot)` of the first-slot flag | invert_if | `make unit-resampler` | missed |
| F02 | `rtl/resampler/resampler_tap.sv`, `if (load_i)` | invert_if | `make unit-resampler` | caught |

F01 moves the clearing of the resampler's first-slot flag from the first slot after reset to
the first idle cycle. The delay line has no reset, so the first output after a reset then
contains whatever the line held before. The unit harness started every sequence with a clear,
and it never reset the resampler between sequences, so it could not see the fault. The fault
is a real one and not equivalent.

## Fix and second run

The harness now resets the resampler in mid-traffic after a full delay line of random samples
and sends slots that never clear, starting in the first cycle after reset, after one idle
cycle and after five. The model clears its delay line at the first slot after the reset. With
that, F01 is caught and the unplanted design still passes all 12 sequences.

| Fault | Before | After |
|---|---|---|
| F01 | missed | caught |
| F02 | caught | caught |

## Draw for the DPLL and the queues

The DPLL and the queues had no row. Rows F04 to F07 were drawn on the working tree with
`scripts/plant_faults.py draw`, two per unit:

    scripts/plant_faults.py draw --seed 11 --count 2 --check unit-dpll rtl/timing/dpll.sv
    scripts/plant_faults.py draw --seed 12 --count 2 --check unit-queue 'rtl/queue/*.sv'

F07 was shown equivalent by reading the code before any run, so one more queue fault was drawn
with seed 13 (F08). F08 was equivalent as well, and seed 14 drew F09. The table gained the column
`equivalent`, which holds the reason for such a row. `run` still plants and checks it, reports
it as equivalent when it is not caught and fails when it is caught, because the reason is then
wrong.

| Fault | Site | Operator | Check | Result |
|---|---|---|---|---|
| F04 | `rtl/timing/dpll.sv`, capture counter increment | add_to_sub | `make unit-dpll` | caught, `CAPTURES counts every capture` fails |
| F05 | `rtl/timing/dpll.sv`, `send_hold` set at dispatch | bit_flip | `make unit-dpll` | caught, every message has hold 0 where 1 is expected |
| F06 | `rtl/queue/symbol_queue.sv`, check that the head descriptor was shown | and_to_or | `make unit-queue` | caught, the assertion fires at 90 ns |
| F07 | `rtl/queue/symbol_queue.sv`, count of uncommitted words in the commit check | bit_flip | `make unit-queue` | not caught, equivalent |
| F08 | `rtl/queue/symbol_queue.sv`, width of the release crossing | const_bump | `make unit-queue` | not caught, equivalent |
| F09 | `rtl/queue/symbol_queue.sv`, second `if (sys_rst)` | invert_if | `make unit-queue` | missed, the bench hangs and is stopped at the time limit (caught after the watchdog below) |

F07 adds 8,192 to `uncommitted_words`, which the simulation check compares with the 9-bit commit
count in its low 9 bits only. F08 widens the release crossing to 23 bits. The extra top bit is
zero at the source and dropped when the destination word is split into its 22-bit fields, so
nothing downstream can see it.

The run was made with `--untracked`, because the working tree held new files (the `tx_clk`
capture latch among them) that the DPLL bench needs and that were not yet committed. The table
rows were written before the run but not yet committed when it was made, and the tree was the
working tree of that time rather than a commit.

    scripts/plant_faults.py run --untracked --work build/faults --only F04 F05 F06 F07 F08 F09

    F04: caught by make unit-dpll (add_to_sub in rtl/timing/dpll.sv)
    F05: caught by make unit-dpll (bit_flip in rtl/timing/dpll.sv)
    F06: caught by make unit-queue (and_to_or in rtl/queue/symbol_queue.sv)
    F09: make unit-queue timed out, log build/faults/F09.log

F09 inverts the reset of `sys_ready`, which then stays low after reset, so the queue never
accepts a write, and the queue bench, which has no time limit of its own, never finishes. It printed nothing in 20 minutes and was
stopped at the 1,200 s limit of `run`, which counts a time-out as a miss. F09 stays a listed miss
until the bench stops itself, for example with a watchdog that fails the test after a bounded
simulated time. The time-out also showed that `run` stopped only `make` and left the simulator
running, so each check now runs in a session of its own that is killed as a whole. A second run
of F07 to F09 with a 120 s limit printed:

    F07: not caught, equivalent (adds 8192 to a count that the check compares in its low 9 bits only)
    F08: not caught, equivalent (the extra top bit of the crossing is zero at the source and dropped at the destination)
    F09: make unit-queue timed out, log build/faults2/F09.log
    0 passed, 1 failed, 2 equivalent and not caught

and left no process behind.

| Rows | Caught | Equivalent | Missed |
|---|---|---|---|
| F04 to F09 | F04, F05, F06 | F07, F08 | F09 |

F01 to F03 were not run again.


## Watchdog in the queue bench

The queue bench now fails itself after 50 ms of simulated time (the whole bench takes about
5 ms). With it F09 is caught:

    scripts/plant_faults.py run --work build/faults --only F09 --untracked

    F09: caught by make unit-queue (invert_if in rtl/queue/symbol_queue.sv)
    1 passed, 0 failed, 0 equivalent and not caught

| Fault | Before | After |
|---|---|---|
| F09 | missed, time-out | caught, watchdog |

## Draw for the CPU, the transmit MAC and the trace unit

Rows F10 to F15 were drawn with seeds 21, 22 and 23, two per unit, and committed before any run
in commit dc9f38f. The run was started right after that commit, on the tracked files of the working
tree:

    scripts/plant_faults.py run --work build/faults-new --only F10 F11 F12 F13 F14 F15

    F10: caught by make unit-cpu (or_to_and in rtl/cpu/cpu_core.sv)
    F11: caught by make unit-cpu (invert_if in rtl/cpu/cpu_core.sv)
    F12: caught by make unit-mac_tx (bit_flip in rtl/mac/mac_tx.sv)
    F13: MISSED by make unit-mac_tx (const_bump in rtl/mac/mac_tx.sv)
    F14: caught by make unit-trace (bit_flip in rtl/trace/trace_unit.sv)
    F15: caught by make unit-trace (ne_to_eq in rtl/trace/trace_unit.sv)

F13 widens the transmit buffer RAM to 33 bits. Its data ports stay 32 bits wide, so every write
is zero-extended and every read drops the top bit, and no check can see it. It was marked
equivalent with that reason, and seed 24 drew F16 for the same unit, committed before its run.
F16 sets the frame-end flag of `rgmii_tx` when the transmit side is cleared, which sends one
frame-end event with no frame. The clear comes from a `sys_clk` reset seen through the bridge, and
the bench reset `sys_clk` only together with `tx_clk`, whose own reset overrides the clear, so F16
was missed. The bench now also resets `sys_clk` alone and reads `TX_FRAMES` and `TX_STATUS` 100
cycles later, and F16 is caught.

| Fault | Before | After |
|---|---|---|
| F13 | missed | equivalent, stays listed |
| F16 | missed | caught, `sys_clk` reset alone in the bench |
