# Trace unit bench

`tb_trace.sv` runs `trace_unit` with the SDRAM model of `tb/sdram_model.sv` on its pins, a sample
source on all four ports, a record source on `trace_valid`, a register master on window 0x0B00 and
a reader on the readout port. The cases are in `tb_trace_cases.svh`. The clocks are `sys_clk`
50 MHz, `res_clk` 50 MHz +37 ppm, `sdram_clk` 100 MHz and `usb_clk` 60 MHz, and each domain has its
own reset.

Every port's sample counts up, with the port number in bits 31:30, so the stored samples show the
port, the order and every gap. Records carry random DPLL fields and queue levels and are given
every 10 us (every 1 ms in the full-length run). The memory is read back through the model, and
through the readout port, whose words are compared with the model.

| Command | Runs |
|---|---|
| `make -C tests/unit/trace BUILD=dir` | the model check, then the bench |
| `make -C tests/unit/trace test` | the bench, about 6 ms of simulated time |
| `make -C tests/unit/trace model-check` | the SDRAM model on legal traffic, then once for each of its 25 rules with one violation, which must stop it with that rule's message |
| `make -C tests/unit/trace full` | the whole sample area at 25 MS/s (0.315 s) with records every 1 ms and the ring read out beside it |

## Cases

| Case | Checks |
|---|---|
| capture and records | 200 us of port 2 at 25 MS/s: every sample in order and none lost, `LOST_SAMPLES` 0, records equal to those given, `STATUS`; both areas read through the readout port, the ring while it runs; SDRAM efficiency against 70 % |
| falling behind | port 1 at twice its rate (a sample every `res_clk` cycle) with a readout beside it: samples are counted lost, the capture goes on, the gaps in the stored run equal the count; the share of cycles carrying data against 70 % |
| memory full | `SPLIT` 2: the capture ends full at 2,048 bytes without writing past the area; `SPLIT` 0 ends it at once; `SPLIT` 32767 leaves a ring of 64 records, which wraps and keeps the newest 64 |
| restart in a burst | a `START` 1 us into a 256-sample burst of port 1, with about 200 of its samples still to write: every sample up to `SAMPLE_POINTER` is of port 1, in order, and taken after the `START`, checked on the first two pages and again after `STOP` |
| restart onto another port | 32 restarts of a running capture, each with a new `PORT`, about 18 us apart: the first page of each new capture is of the new port, in order, and taken after its `START` |
| three `START` writes | three writes within 0.4 us while the FIFO holds 200 samples of the first capture: the first page of the last capture is taken after its `START` |
| `usb_clk` reset | early in a read, placed on a read held behind a read burst with more than 64 words left, so that the clear reaches `sdram_clk` while it waits, and the read must run stale with its words dropped: `readout_ready` low in reset and in the first cycle after it, a start in that cycle is refused, the cut read delivers no more words, the next read is exact, capture and records go on |
| stale read at a readout request | a start of 4 units while the second 256-word read of a 1,024-unit read waits for the controller: that read is dropped as stale, exactly the 256 words before it and the 8 of the new start arrive, equal to the memory from byte 0 on, and a following read of 64 units goes on from there |
| stale read at a `READ_ADDRESS` write | a write of 0x1000 while the second read of a 256-unit read from 0x100 waits: that read is dropped as stale, the 256 words before it come from 0x100 on and the other 256 of the start from 0x1000 on, and a following read of 64 units goes on from there |
| `res_clk` reset | mid-capture, with a valid sample in the first cycle after it: the capture ends interrupted, `LOST_SAMPLES` 0, nothing stored from the reset on, records go on, a new capture works |
| `sdram_clk` reset | mid-capture and mid-read: the window reads `STATUS` 0 in reset and not ready in the first cycle after it, the SDRAM is initialized again, the capture ends interrupted, records are counted lost until `READY`, the registers keep their values, the ring restarts with the records given since |
| `sys_clk` reset | with the other three, as the reset controller gives it: a request held through the reset is acknowledged only after it, registers return to their reset values, the SDRAM is initialized a third time |
| resets at every phase | `usb_clk` resets at 16 phases of `sdram_clk` during a read, `res_clk` resets at 16 phases of `sys_clk` in a burst of samples, and `sdram_clk` resets at 8 phases of `sys_clk` from 60 ns before to just after a record is taken, during a capture and a read: the words read before each reset are samples in order with none lost or repeated and none come after it, the stored samples are in order and taken between the `START` and the reset, `LOST_SAMPLES` 0, `INTERRUPTED`, the ring holds the newest records in order and every record given after the reset is stored or counted lost except one given within 60 ns of it, and the scheduler's capture and readout state and both FIFOs are idle |
| request handshake | in every case, on every `sdram_clk` cycle out of reset: a raised request keeps its command, address and length until `request_taken`, is dropped in the cycle after it, and every `request_taken` comes with the activate of the held bank and row on the pins; `write_take` is high exactly in the data cycles of a write burst; at the end at least one request was taken and no error was seen |

The restart cases place the `START` by watching the scheduler's burst source and the sample
FIFO's fill level. The two stale-read cases wait for a read that is held while the controller
still has more than 64 words of the previous read burst to transfer, so the new request or the
address load reaches `sdram_clk` while the read waits. Both break a rule of the bridge on purpose
(a start before every word of the last read was taken, a `READ_ADDRESS` write during a read),
because no other input makes a held read stale outside a readout reset. The expected words follow
from the scheduler's rule that a stale read runs with its words discarded and leaves the readout
pointer and the words left unchanged. `res_clk` moves by 20 ns against `sdram_clk` in 540 us, so the 32 restarts
with a new `PORT`, which take about 600 us, meet every phase of the two clocks.

The model stops the run at the first violation of its timing, initialization or refresh rules.
Efficiency is the model's count of data cycles over data and overhead cycles (see the testbench
README, SDRAM model). Twice the sample rate of one port is outside the interface reference, which
gives one sample every second cycle. It is used because a full FIFO cannot otherwise be reached
with the SDRAM running.

## Results

Run on the trace RTL with the registered request handshake, Verilator 5.046.

| Run | Result |
|---|---|
| `make test` | 350,980 checks passed, 0 failed, 662 requests taken with no handshake error and five stale reads dropped (one at the `usb_clk` reset, one at a readout request, one at a `READ_ADDRESS` write, two in the phase cases), 6 ms simulated in 1.6 s |
| `make full` | sample area full after 315.1 ms, 7,864,320 samples in order with none lost, `LOST_RECORDS` 0 and every stored record equal to the one given (one per ms), 944 ring readouts beside the capture, 61,243 requests taken with no handshake error, efficiency 97.55 %, 18,988,269 checks passed, 0 failed, 180 s of wall time |
| `make model-check` | legal traffic read back exactly, 25 of 25 violations stopped the model with their message |
| efficiency, capture at 25 MS/s | 96.31 % (model's count over the 200 us capture with records) |
| share of cycles carrying data, trace falling behind | 95.94 % (210 samples lost and counted) |

The registered handshake adds one cycle between the activate decision and the scheduler's answer
to it. The bench's counts do not change with it. The RTL with the request accepted
combinationally gave the same 96.31 % and 95.94 % in `make test`, and 97.55 % in its earlier
`make full` run. Counted over `make test` (before the `usb_clk` reset case was placed on a held
read), the spacing of activates is the same on both: 517 cycles between two pages of samples (23
times), 524 with a refresh between them (53) and 262 between two 256-word reads (17). The extra
cycle falls inside tRCD and inside the burst in progress, while the next request is already
raised before the controller returns to idle.

The handshake check was seen to fail on two changes of the scheduler in a copy of the RTL. With
the request raised again while it waits, the bench reported "request still raised in the cycle
after taken" (1,342 handshake errors). With the request formed again in every cycle while it
waits, as before the handshake, it reported "second request before taken of the first", for
example a record at word 0xF000B0 in place of a held read of 40 words at 0x000A00. With the
stale read kept, the count of dropped reads in the `usb_clk` reset case failed, and it was the
only check to fail. The readout checks therefore do not show on their own what a kept stale read
would do to the readout pointer and the words left at a readout reset.

The stale-read cases were seen to fail on two changes of the scheduler in a copy of the RTL, each
taking one event out of the three that mark a held read stale and drop it. Without the readout
request, the held 256-word read was kept and the 8 words left of the new start wrapped below zero:
"0 held reads dropped at a new readout request", "391 words after a new readout request, expected
264", the following read got 253 words of 128, and the run ran into the watchdog. Without the
address load, the held read of 128 words at word 0x180 was kept after the load: "0 held reads
dropped at a READ_ADDRESS write" and "64 words differ from 256 words at 0x100 and 256 at 0x1000".
Every other check passed in that run.

The restart cases were also run on the RTL before the restart hold. That RTL held the tag at 0
for one `sdram_clk` cycle, let the rest of a running burst count as samples of the new capture
and issued a tag while entries with it could still be in the FIFO. Each case failed there and
passes now.

| Case | RTL before the restart hold | Present RTL |
|---|---|---|
| restart in a burst | first stored sample 795 samples before the `START`, one break in the first 512 | first stored sample 166 samples after the `START`, in order |
| restart onto another port | 13 of 32 restarts recorded the previous port | 0 of 32 |
| three `START` writes | first stored sample 195 samples before the last `START`, one break in the first 256 | first stored sample 56 samples after the last `START`, in order |

The records check after the `sdram_clk` reset reads `RECORD_POINTER` halfway between two records.
Read at any time, it would take a record still on its way to the SDRAM as stored, and it failed
that way on one run.

Each group of checks of the bench was seen to fail: the readout compare, the `usb_clk` reset case
and `INTERRUPTED` on an `sdram_clk` reset failed on the RTL of 16:40, which read every word one
cycle late, let a cut burst reach the next read and lost `INTERRUPTED`, and `+plant=` gives
`skip_sample` (samples), `record_value` (records), `idle_as_overhead` (efficiency), `no_overload`
(falling behind), `split_three` (memory full) and `skip_resets` (every reset case).
