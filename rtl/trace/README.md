# Trace unit and SDRAM controller

`trace_unit` records one resampler port and the DPLL records into a 16-bit SDR SDRAM of 32 MB
and reads the memory back for the USB bridge. The memory layout, the capture and ring rules, the
controller's commands and the effect of each reset are in the specification (Trace and SDRAM),
the registers and the readout port in the interface reference (Trace unit, 0x0B00, and Trace
readout), and the SDRAM timing in Budgets (SDRAM timing, and SDRAM, 100 MHz).

| File | Module | Contents |
|---|---|---|
| `trace_unit.sv` | `trace_unit` | registers, crossings, sample input, readout request, wiring |
| `trace_scheduler.sv` | `trace_scheduler` | capture, record ring and readout state, burst selection |
| `sdram_ctrl.sv` | `sdram_ctrl` | initialization, refresh, one-page bursts, pin registers |

Both FIFOs are `async_fifo` instances (`rtl/sys/async_fifo.sv`) with `LEVELS` and `OUTPUT_REG` set.

## Scheduler and controller

The scheduler raises a request (command, address and length) from its own flops and holds it
until the controller answers with `request_taken`, a flop set in the cycle after the activate
decision, together with the activate on the pins. The scheduler drops the request on `taken`,
and the next request is raised three cycles after `taken` at the earliest, when its held lengths
and levels have seen the last burst. `write_take` and `read_valid` are flops of the controller as
well, so no path runs from a flop of one module through logic in the other and back. The
scheduler starts a write burst on `taken`, one cycle before its first word, which needs tRCD of
at least 2 cycles, and the controller stops elaboration below that.

| Signal | Direction | Register | Meaning |
|---|---|---|---|
| `request_valid` | scheduler to controller | yes | a request is held |
| `request_write`, `request_address`, `request_length` | scheduler to controller | yes | the held command, word address and length in words, stable until taken |
| `request_taken` | controller to scheduler | yes | the held request was taken, one cycle, with its activate |
| `write_data`, `write_valid` | scheduler to controller | no, from the scheduler's flops and the sample FIFO | next write word and its mask |
| `write_take` | controller to scheduler | yes | the write word is taken into the pin register |
| `read_valid`, `read_data` | controller to scheduler | yes | one read word from the input register |

A held read cannot be withdrawn, because the controller can take it in the same cycle. A
readout reset, a readout request or a `READ_ADDRESS` load while a read waits marks it stale, and
a stale read is carried out with its words discarded and leaves the readout pointer and the
words left unchanged. The order of the bursts is fixed when a request is raised, so a record that
arrives while a burst of samples waits on a refresh follows that burst. The refresh keeps its
priority in the controller, which takes no request while one is due.

## Crossings

| Value | Direction | Method |
|---|---|---|
| samples with their capture tag, 34 bits | `res_clk` to `sdram_clk` | 512-entry FIFO in one EBR, Gray pointers |
| readout words, 16 bits | `sdram_clk` to `usb_clk` | 1,024-entry FIFO in one EBR, Gray pointers |
| record, 128 bits | `sys_clk` to `sdram_clk` | held register, toggle and acknowledge |
| state for the registers, 54 bits | `sdram_clk` to `sys_clk` | held register, toggle and acknowledge loop |
| `START`, `STOP`, `READ_ADDRESS` load | `sys_clk` to `sdram_clk` | toggle through two flops |
| `RECORD_ENABLE` | `sys_clk` to `sdram_clk` | two flops |
| `SPLIT`, `READ_ADDRESS` | `sys_clk` to `sdram_clk` | held, taken on a synchronized event |
| `PORT` | `sys_clk` to `res_clk` | held, taken while the capture tag is 0 |
| capture tag, 2 bits | `sdram_clk` to `res_clk` | two flops, changes through 0 in one bit at a time, 0 for at least 16 `sdram_clk` cycles at a start |
| `LOST_SAMPLES`, 32 bits | `res_clk` to `sys_clk` | Gray counter through three flops |
| readout request and count | `usb_clk` to `sdram_clk` | toggle, held count |
| initialized | `sdram_clk` to `usb_clk` | two flops |
| every reset | both sides of each crossing | see Crossing clears |

A held value is written at least two destination cycles before the event that takes it, so its
routed delay must stay below two destination periods. The Gray buses must keep their skew below
one source period. None of these paths is timed by nextpnr, and their routed delays have not been
read yet.

## Crossing clears

A reset of one domain clears the unit's side of every crossing in the other domain through a
`clear_sync` (`rtl/sys/clear_sync.sv`): a flop set asynchronously by the reset, so that a short
one is caught, and two flops of the other clock. The clear therefore changes only on edges of the clock whose logic
reads it, and that logic (the register slave, the scheduler, the bridge's port) takes it in one
edge like any other input. A clear from another domain is applied directly only in `res_clk`,
where every register that reads it is cleared with it.

| Clear | Clock | Set directly by | Set through two flops by | Clears |
|---|---|---|---|---|
| `sys_side_rst` | `sys_clk` | `rst_sys` | `rst_sdram` | toggles, record and status copies |
| `sys_sample_rst` | `sys_clk` | `rst_sys` | `rst_sdram`, `rst_res` | `LOST_SAMPLES` synchronizer |
| `sample_rst` | `sdram_clk` | `rst_sdram` | `rst_res` | sample FIFO read end, capture state |
| `res_side_rst` | `res_clk` | `rst_res`, `sample_rst` | | sample input registers, lost count |
| `res_write_rst` | `res_clk` | `sample_rst` | | sample FIFO write end |
| `usb_side_rst` | `usb_clk` | `rst_usb` | `rst_sdram` | readout FIFO read end, readout request |
| `readout_rst` | `sdram_clk` | `rst_sys` | `usb_side_rst` | readout FIFO write end, readout state |

Each FIFO's pointers are cleared at the read end first, and the write end follows the read
end's clear, so that both are zero while one runs and the other is still in reset. The
registers that feed a write end (`sample_write`, the controller's `read_valid`) are cleared by
their own domain's reset, so the write pointer can take a partial step in the edge at which
that reset begins. The read end uses the pointer only at the fourth edge of its clock, after
two synchronizer flops and its level register, and its clear is asserted after the third at the
latest. `readout_rst` is set by `rst_sys` and not by `rst_sdram` for that reason. A reset clears
the lost count in `res_clk` at once and its `sys_clk` copy up to three cycles later, so the copy
passes through three flops and the jump never reaches `LOST_SAMPLES`. The crossing check's
waivers for these paths are in `flow/crossings_rules.tsv`.

## Results

| Run | LUT4 | CCU2C | FF | EBR | `sdram_clk` | `sys_clk` | `res_clk` | `usb_clk` |
|---|---|---|---|---|---|---|---|---|
| out of context, seed 1 | 1,260 | 207 | 1,400 | 2 | 139.55 MHz | 136.95 MHz | 170.68 MHz | 144.36 MHz |
| out of context, seed 2 | | | | | 143.53 MHz | 137.70 MHz | 206.61 MHz | 179.82 MHz |
| out of context, seed 3 | | | | | 138.4 MHz | 138.3 MHz | 168.8 MHz | 165.4 MHz |

Seeds 1 and 2 are from `make ooc` on the RTL of commit f631050 with the static placer
(`runs/ooc`), and seed 3 is from an earlier run with the default placer. The figures come from
`flow/ooc/trace.sh OUTDIR SEED` or `make ooc`, which run `synth_ecp5 -nowidelut` and
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context` with `sdram_clk` constrained
to 133 MHz, `sys_clk` and `res_clk` to 67 MHz and `usb_clk` to 80 MHz. The cell counts are from
yosys (`stat`), and the same netlist gives 1,788 `TRELLIS_COMB` after packing. Out of context no
port reaches an I/O cell, so the 54 pin registers are counted as fabric flops, and the forwarded
clock uses the fabric stand-in of `flow/ooc/rpd_oddr_fabric.sv`. The estimate for the unit is 3,500
LUTs and 12 EBR. Two EBR are used, because the record path needs no FIFO and the readout FIFO
fits one block.

Every seed meets the out-of-context constraint of `sdram_clk`, seed 1 of f631050 with the least
margin (139.55 against 133 MHz). The worst paths stay inside the scheduler and the sample FIFO,
from the FIFO's read pointer through the fill level into the capture state (7.16 ns on seed 1 of
f631050, 7.23 ns on seed 3). In the design `sdram_clk` runs at 100 MHz.

| Stage of the RTL | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| request accepted combinationally from the controller's state | 132.5 MHz | 138.3 MHz | 140.1 MHz |
| registered handshake | 136.5 MHz | 132.2 MHz | 135.2 MHz |
| registered handshake, fill level registered before the burst length | 143.7 MHz | 144.4 MHz | 138.4 MHz |

With the handshake alone, seed 2 missed at 132.2 MHz on a path from the FIFO's read pointer
through the fill level into the held sample burst length. The scheduler now registers the fill
level before it forms the length. The level is then two cycles old when a request is raised, like
the sample count, and both already include the last burst, because a request needs two idle
cycles.

On the full device (`make synth`, then `flow/pnr.sh` with the static placer), the registered
handshake gives `sdram_clk` 125.5 MHz on seed 1 and 126.7 MHz on seed 4 against 100 MHz. Seed 1
missed at 99.19 MHz before, on the acceptance path from the readout reset through the controller
and back into the scheduler. Both worst paths now run from the sample FIFO's read pointer through
the fill level into the capture state (7.96 and 7.90 ns) and stay near the SDRAM pins. These
routes were made on a tree that also held uncommitted changes to other units.

## Verification

`tests/unit/trace` runs the unit against the SDRAM model `tb/sdram_model.sv`, and the top-level
tests `t_trace_capture`, `t_trace_full` and `t_reset_sdram` run it inside the design. The
controller was first brought up with a separate testbench and memory model that are not part of
the repository, so their results are not repeatable from this checkout.
