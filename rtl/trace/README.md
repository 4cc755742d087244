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
| `trace_fifo.sv` | `trace_fifo` | dual-clock FIFO with Gray pointers in `rpd_ram_1r1w`, fill levels |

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
| `LOST_SAMPLES`, 32 bits | `res_clk` to `sys_clk` | Gray counter through two flops |
| readout request and count | `usb_clk` to `sdram_clk` | toggle, held count |
| initialized | `sdram_clk` to `usb_clk` | two flops |
| every reset | both sides of each crossing | `reset_sync` of the two domains' resets |

A held value is written at least two destination cycles before the event that takes it, so its
routed delay must stay below two destination periods. The Gray buses must keep their skew below
one source period. None of these paths is timed by nextpnr, and their routed delays have not been
read yet.

## Results

| Run | LUT4 | CCU2C | FF | EBR | `sdram_clk` | `sys_clk` | `res_clk` | `usb_clk` |
|---|---|---|---|---|---|---|---|---|
| out of context, seed 1 | 1,228 | 213 | 1,387 | 2 | 132.5 MHz | 134.5 MHz | 181.7 MHz | 179.1 MHz |
| out of context, seed 2 | | | | | 138.3 MHz | 140.5 MHz | 181.6 MHz | 165.2 MHz |
| out of context, seed 3 | | | | | 140.1 MHz | 138.7 MHz | 172.6 MHz | 186.8 MHz |

The figures come from `flow/ooc/trace.sh OUTDIR SEED`, which runs `synth_ecp5 -nowidelut` and
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context` with `sdram_clk` constrained
to 133 MHz, `sys_clk` and `res_clk` to 67 MHz and `usb_clk` to 80 MHz. The cell counts are from
yosys (`stat`), and the same netlist gives 1,772 `TRELLIS_COMB` after packing. Out of context no
port reaches an I/O cell, so the 54 pin registers are counted as fabric flops, and the forwarded
clock uses the fabric stand-in of `flow/ooc/rpd_oddr_fabric.sv`. The estimate for the unit is 3,500
LUTs and 12 EBR. Two EBR are used, because the record path needs no FIFO and the readout FIFO
fits one block.

Seed 1 misses the out-of-context constraint of `sdram_clk` by 0.5 MHz, and nextpnr stops with an
error there. Its worst path forms the readout burst length (`read_length`) in 7.55 ns, of which
5.10 ns are routing. The RTL without the restart hold gives 131.2 MHz on the same seed with these
tools, so the miss is older than the hold. In the design `sdram_clk` runs at 100 MHz.

## Verification

`tests/unit/trace` runs the unit against the SDRAM model `tb/sdram_model.sv`, and the top-level
tests `t_trace_capture`, `t_trace_full` and `t_reset_sdram` run it inside the design. The
controller was first brought up with a separate testbench and memory model that are not part of
the repository, so their results are not repeatable from this checkout.
