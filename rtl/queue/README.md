# Pending symbol queue

`symbol_queue` holds the committed bursts of one port. The parser writes it in `sys_clk`, and
the launch scheduler reads it in `res_clk`. It also serves the port register window.

| File | Module | Contents |
|---|---|---|
| `symbol_queue.sv` | `symbol_queue` | data and descriptor rings, head buffer, crossings, port window |
| `queue_crossing.sv` | `queue_crossing` | held register with request and acknowledge toggles |

## Rings

The data ring is 13 block RAMs of 512 x 36, 6,656 words in all. Block `a[12:9]` holds address
`a`. A word is `{parity, I, Q}` with odd parity per byte, bit `32 + k` covering bits
`8k + 7` to `8k`. Pointers are a 13-bit address that wraps from 6,655 to 0 and a wrap bit.

The descriptor ring holds 128 entries of two 72-bit words in one memory of 256 x 72, which
maps to two block RAMs. Two are used instead of one because the scheduler must be able to look
at a new descriptor in every slot, and a 110-bit descriptor read in 36-bit words would take
four cycles against the slot's two.

| Word | Bits | Field |
|---|---|---|
| `{e, 0}` | 71:0 | launch time 71:0 |
| `{e, 1}` | 15:0 | launch time 87:72 |
| `{e, 1}` | 24:16 | sample count |
| `{e, 1}` | 37:25 | start address |
| `{e, 1}` | 53:38 | sequence number |

## Write side

Each `wr_valid` writes one sample at the write pointer while `wr_accept` is high. `wr_rewind`
returns the write pointer to the committed pointer. `wr_commit` makes the write pointer the
committed pointer at once, writes the descriptor in the next two cycles and then counts it, so
a descriptor is never seen before its words and contents are in place. `wr_level_words` and
`wr_level_descs` are the committed words and descriptors less those released, as far as
`sys_clk` has seen the releases.

## Read side

The queue fetches committed descriptors into a four-entry head buffer, one every two cycles,
and `desc_valid` with `desc_time`, `desc_count` and `desc_start` shows the oldest entry until
`desc_pop`. `desc_seen` pulses once per committed descriptor, in the first cycle in which the
descriptor is in the head buffer, or as soon as it has crossed if it is four or more places
behind the head. Such a descriptor needs at least four more slots to reach the head, and the
fetch brings it into the buffer well before that, so the head is always a descriptor already
shown. In the scheduler testbench every descriptor was shown within 260 ns of its commit. A data read
returns `data_word` two cycles after `data_read`. `release_en` moves the release pointer to
`release_end`, and `release_desc` releases one descriptor with it. The scheduler releases each
word as it reads it, so the queue keeps a 1 ms lead of full frames (6,250 words plus a frame
of 368 before its commit, within 6,656).

## Crossings

| Value | Direction | Width |
|---|---|---|
| committed descriptor count | `sys_clk` to `res_clk` | 8 |
| released descriptor count, wrap bit and release address | `res_clk` to `sys_clk` | 22 |
| `EARLY_LIMIT` | `sys_clk` to `res_clk` | 32 |
| `DELAY_TRIM` | `sys_clk` to `res_clk` | 16 |
| scheduler event counts since the last transfer | `res_clk` to `sys_clk` | 6 x 8 |

Every crossing is a `queue_crossing`. The source loads the latest value into a held register
and flips the request only when the acknowledge has come back, the destination synchronizes
the request through two flops and takes the held value on a change, and the acknowledge
returns through two flops. The held value is therefore stable from two destination cycles
before it is sampled until after the acknowledge, and a simulation check reports any change
while a request is pending. A round trip takes about eight cycles. The routed delay from the
held register to the destination flops must stay below one destination period.

## Resets

A reset of either side clears both sides. The `sys_clk` side sees a `res_clk` reset through a
`clear_sync`, so `sys_clear` changes only at `sys_clk` edges. The `res_clk` side sees a `sys_clk`
reset through a flop pair set asynchronously by it, which is safe because a `sys_clk` reset
always resets `res_clk` as well. `wr_accept` falls at the second or third `sys_clk` edge after the
`res_clk` side enters reset, stays low until three `sys_clk` cycles after that reset ends, and is
low in the first two cycles after a `sys_clk` reset. `rd_clear` tells the scheduler that the
queue was cleared under it. Writes resume only when both sides are out of reset, and a commit made before the read side
leaves reset is taken up by the first handshake after it.

## Port window, 0x0400 + 0x100 p

| Offset | Name | Access | Source |
|---|---|---|---|
| 0x00 | `LEVEL` | RO | 12:0 committed words, 23:16 descriptors, from the write side |
| 0x04 | `LATE_DROPS` | RC | scheduler |
| 0x08 | `EARLY_DROPS` | RC | scheduler |
| 0x0C | `FULL_DROPS` | RC | parser |
| 0x10 | `UNDERRUNS` | RC | scheduler |
| 0x14 | `PARITY_ERRORS` | RC | scheduler |
| 0x18 | `GRID_VIOLATIONS` | RC | scheduler |
| 0x1C | `LAUNCHES` | RC | scheduler |
| 0x20 | `DELAY_TRIM` | RW | 15:0, to the scheduler through a crossing |

Scheduler events cross as counts, and the counters live in `sys_clk`, so a clear is a local
write. Increments wait in small accumulators and are folded into a counter file one counter
per cycle, so an event reaches its counter within about 0.5 us. A write clears its counter
within eight cycles and the counter reads as zero meanwhile. Increments still waiting at that
moment are counted after the clear. Counters saturate at 2^32 - 1.

## Results

| Unit, out of context | LUT | FF | EBR | `res_clk` | `sys_clk` |
|---|---|---|---|---|---|
| `symbol_queue` and `launch_scheduler`, one port, before the port module | 2,807 | 1,322 | 15 | 115 MHz | 133 MHz |
| `rpd_port` (queue, scheduler and resampler), through `flow/ooc/port_sched.sh` | 8,301 | 5,176 | 26 | 115.4 MHz | 135.8 MHz |
| `rpd_port` on f631050, `make ooc` seeds 1 and 2 (`runs/ooc`) | 8,110 | 5,176 | 26 | 113.8, 119.4 MHz | 132.7, 131.6 MHz |

The figures come from `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package CABGA554
--speed 8 --out-of-context --placer static` with both clocks constrained to 67 MHz, seed 1
(seed 2 gave 112 and 132 MHz for the first row). The `rpd_port` row was made on commit 99198bc
and also uses 22 multipliers. Synthesis alone gives about 1,500 LUTs for the queue, of which
about 430 form the 13-way read multiplexer, and about 820 for the scheduler. The estimate is
1,800 LUTs and 14 EBR per port.

## Verification

`tests/unit/queue` (`make` there) runs the queue between a writer that behaves as the parser
and a reader that launches, reads and drops bursts, on unrelated clocks. It covers commits and
bad frames racing reads near empty, a reader that stops until frames are refused and then
trickles near full, per-word and whole-burst releases, a reset of each side alone in mid
traffic with a check in the first cycle after each, the counters with clear and saturation,
and the early limit crossing. Every word read is checked against the one committed, every
descriptor against its commit, and the level against the scoreboard when traffic stops. It
printed `46719 passed, 0 failed`.
