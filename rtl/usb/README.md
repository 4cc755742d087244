# USB FIFO bridge

`usb_bridge` connects the bridge chip's synchronous 245 FIFO to the register bus. It reads
commands from the chip in `usb_clk`, makes each register access as a bus master in `sys_clk`,
and writes the answers back. The command protocol, the pin rules and the behaviour at a reset
are specified in the interface reference (USB command protocol).

| File | Module | Contents |
|---|---|---|
| `usb_pkg.sv` | `usb_pkg` | command and status bytes, command and answer entries |
| `usb_bridge.sv` | `usb_bridge` | reset synchronizers, the two crossings, wiring |
| `usb_port.sv` | `usb_port` | pin registers, bus direction, receive buffer, parser, answer bytes |
| `usb_master.sv` | `usb_master` | register bus master, one access at a time |

Both crossings are `async_fifo` instances (`rtl/sys/async_fifo.sv`) without fill levels or output
register.

## Ports of `usb_bridge`

| Port | Clock | Meaning |
|---|---|---|
| `usb_clk`, `rst_usb` | | PLL C output and its reset |
| `sys_clk`, `rst_sys` | | subsystem clock and its reset |
| `usb_d_in`, `usb_rxf_n`, `usb_txe_n` | `usb_clk` | straight from the pins |
| `usb_rd_n`, `usb_wr_n`, `usb_oe_n`, `usb_d_out` | `usb_clk` | straight to the pins |
| `usb_d_enable` | `usb_clk` | output enable of `usb_d`, high while the FPGA drives it |
| `bus_req`, `bus_we`, `bus_addr`, `bus_wdata` | `sys_clk` | to the `usb_*` master port of `regbus` |
| `bus_ack`, `bus_rdata` | `sys_clk` | from the same port |
| `readout_ready`, `readout_valid`, `readout_data` | `usb_clk` | from the trace unit's readout port |
| `readout_start`, `readout_count`, `readout_pop` | `usb_clk` | to the same port |

The pin ports must reach the pads without logic in between, because the pin registers carry
`syn_useioff` and nextpnr stops with an error when one of them cannot go into its I/O cell.

## Crossings

| Value | Direction | Method |
|---|---|---|
| commands, 51 bits | `usb_clk` to `sys_clk` | 16-entry FIFO, Gray pointers through two flops |
| answers, 35 bits | `sys_clk` to `usb_clk` | 16-entry FIFO, Gray pointers through two flops |
| `usb_clk` reset | to `sys_clk` | `clear_sync`, caught asynchronously and passed through two `sys_clk` flops |
| `sys_clk` clear | to `usb_clk` | `reset_sync` of the FIFOs' `usb_clk` ends, which also holds the port in reset |

The FIFO RAM is written in one clock and read in the other. An entry is written at least two
read-clock cycles before its pointer can be seen, so the routed delay from the RAM to the read
register must stay below two read-clock periods. The Gray buses must keep their skew below one
source period (16.7 ns from `usb_clk`, 20 ns from `sys_clk`).

## Results

| Run | LUT | FF | distributed RAM | EBR | `usb_clk` | `sys_clk` |
|---|---|---|---|---|---|---|
| `usb_bridge`, out of context, seed 1 | 525 | 415 | 24 x 16x4 | 0 | 198 MHz | 226 MHz |
| `usb_bridge`, out of context, seed 2 | 525 | 415 | 24 x 16x4 | 0 | 211 MHz | 240 MHz |

The figures come from `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package CABGA554 --speed
8 --out-of-context --placer static`, with `usb_clk` constrained to 80 MHz and `sys_clk` to 67 MHz.
The LUT count is nextpnr's `TRELLIS_COMB` and includes the RAM. The estimate for the bridge and
the register bus together is 1,500 LUTs and 4 EBR. The trace readout FIFO is built in the trace
unit. These runs were made before the trace commands were added and have not been repeated.
Placed on its own pins, every pin register except the data enable went into
an I/O cell (13 SIOLOGIC).

## Verification

`tests/unit/usb` runs the bridge against a model of the bridge chip and a register file on the
bus. `make test` there runs it at 0 and ±400 ppm, `make mutants` plants 15 bugs in copies of
the RTL and requires each to be reported by its named check and every check to report at least
one, `make timing` repeats the out-of-context run and `make pins` the placement on the pins.
