# Launch scheduler

`launch_scheduler` applies the launch rules of the specification to one port in every slot,
reads the samples of the playing burst from the queue, and drives the resampler. It runs on
`res_clk` and keeps the port phase as the timebase less the launch time of the current burst,
so the phase can never drift from the timebase.

## Schedule

Cycle 0 is the cycle of `slot`. `tb_time`, `tb_ratio` and `tb_hold` are stable through cycles 0
and 1.

| End of cycle | Step |
|---|---|
| 0 | `T - L'` for the head descriptor (`L'` is `desc_time` plus `delay_trim` at fraction bits 39:24) and for the current burst, and the gap from the end of the current burst to the head, all 88 bits |
| 1 | classification, decision, head pop, new state, read request |
| 2 | queue read address in the block RAM |
| 3 | queue word in the queue's output register |
| 4 | parity check and zero substitution, resampler inputs registered |

`rs_slot` is high in cycle 5, five cycles after `slot`, with `rs_clear`, `rs_advance`,
`rs_sample` and `rs_frac` of that slot. Event pulses and `obs_launch`, `obs_drop` are high in
cycle 2, and a parity event in cycle 5.

## Decisions

The current burst is the last one launched, and its launch time `L` defines the phase
`T - L`. While the burst has samples left, every increase of the integer part of the phase
shifts in its next sample. Once its last sample is in, the port looks at the head of the queue
from the next slot on, one descriptor per slot, by the table of "Launch rules": launch, late
drop, early drop or wait. A launch shifts in sample 0 and sets the phase to `T - L` of the new
burst, and while the port waits or drops, each increase of the old phase shifts in a zero.
Where the rules leave a choice, the scheduler does the following:

| Case | Behaviour |
|---|---|
| underrun | counted once, in the first slot after a last sample if no descriptor is visible then |
| hold with a burst playing | the burst ends without a count and its words are released, no descriptor is looked at in that slot |
| hold otherwise | the head is looked at, late and early bursts are dropped, a due burst waits and becomes late |
| grid | a launch is compared with the last burst launched since the last hold or reset |
| queue cleared under the port | handled as a hold, with nothing released |
| visibility | a descriptor can be looked at in slot `j` if `obs_desc_seen` for it was high in or before the cycle of `slot` for slot `j` |

Words go back to the queue as they are read, and the descriptor goes back with the last word.
A dropped or ended burst is released whole. Every `rs_slot` of a held slot carries
`rs_clear`.

## Ports

| Signal | Direction | Width | Meaning |
|---|---|---|---|
| `clk`, `rst` | in | 1 | `res_clk` and its reset |
| `slot`, `tb_time`, `tb_ratio`, `tb_hold` | in | 1, 88, 40, 1 | from the timebase |
| `early_limit` | in | 32 | `EARLY_LIMIT` in samples, in `res_clk` from the queue |
| `queue_clear` | in | 1 | the queue was cleared by a `sys_clk` reset |
| `delay_trim` | in | 16 | `DELAY_TRIM` in `res_clk` from the queue, read in the cycle of `slot`, zero when left open |
| `desc_valid`, `desc_time`, `desc_count`, `desc_start`, `desc_seen` | in | | head of the queue |
| `desc_pop` | out | 1 | head launched or dropped, in cycle 1 |
| `release_en`, `release_desc`, `release_end` | out | 1, 1, 13 | release pointer and descriptor release |
| `data_read`, `data_addr`, `data_word` | | 1, 13, 36 | queue read, two cycles latency |
| `rs_slot`, `rs_clear`, `rs_advance`, `rs_sample`, `rs_frac` | out | 1, 1, 1, 32, 16 | to the resampler |
| `events` | out | 6 | late, early, underrun, parity, grid, launch, one-cycle pulses |
| `obs_desc_seen`, `obs_launch`, `obs_drop` | out | 1 | observation pulses |

The scheduler supports any `tb_ratio` below one half, because a sample is read two cycles
before it is needed and the next one only after the decision of the following slot.

## Checks

`a_port_phase` asserts in every slot that the phase used for the advance and for `rs_frac`
equals `tb_time` less the launch time of the current burst, in all 88 bits.

`tests/unit/sched` (`make` there) runs the scheduler with a queue, a stand-in timebase and a
writer that behaves as the parser, and compares every slot's resampler inputs, launch and drop
pulses and event counts with a reference model of the launch rules written in the testbench.
Directed cases put the distance exactly at zero, at `r` under hold, just inside and just
beyond the early limit, and the grid gap just below and at 22 samples. Random traffic covers
runs, gaps, underruns, late, early and off-grid bursts, bad frames, parity errors, holds with a
phase step and a narrower early limit. Every descriptor must be seen within 1 us of its
commit (the slowest took 260 ns). A stream of long bursts held 1 ms ahead must not lose a
frame (the level reached 6,572 words), and a lead beyond the queue must fill it. With seed 1
it printed `1075773 passed, 0 failed`, with events counted as below. The trim cases take `L'`
from a trim that changes 108 times during the traffic, in every rule, and `a_trim_applied`
checks that a launched burst's launch time is its tag plus the trim of its launch slot. The
slowest trim reached the scheduler 179.2 ns after its write.

| Event | Count |
|---|---|
| late | 526 |
| early | 31 |
| underrun | 33 |
| parity | 12 |
| grid | 62 |
| launch | 642 |
| full | 206 |
