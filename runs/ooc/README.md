# Units out of context

Every unit that has an out-of-context script was synthesized alone with `synth_ecp5 -nowidelut`
and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context
--placer static --threads 1` on seeds 1 and 2. The RTL, `flow/ooc` and constraints are those of
commit f631050, taken by `git archive` into a fresh folder with the new `flow/ooc/all.py`,
`flow/ooc/mac_rx.*` and `flow/ooc/usb.ys` copied in and the `ooc` target added to its Makefile.
The command was

    make ooc BUILD=<build folder> JOBS=8

with Yosys 0.69 and nextpnr-ecp5 0.11.1. The 18 placements ran eight at a time and the whole
target took 3 min 31 s. A first run of the same target, before the check for timed clocks without
a row was added to the driver, gave exactly the same figures.

## Release 1.3, commit 8fcc7a7

`python3 flow/ooc/all.py --units mac_tx mac_rx trace usb queue port_sched --jobs 3` on the working
tree of 8fcc7a7, the six units whose RTL release 1.3 changes, met every clock on both seeds. The
CPU, resampler and scheduler are unchanged and were not run again.

| Unit | LUT | FF | EBR | MULT | Clock | Target (MHz) | seed 1 (MHz) | seed 2 (MHz) | Result |
|---|---|---|---|---|---|---|---|---|---|
| mac_rx | 2,858 | 1,824 | 2 | 0 | rx_clk | 167.00 | 189.90 | 182.38 | met |
|  |  |  |  |  | sys_clk | 67.00 | 91.36 | 89.32 | met |
| mac_tx | 1,068 | 652 | 2 | 0 | tx_clk | 167.00 | 197.24 | 196.46 | met |
|  |  |  |  |  | sys_clk | 67.00 | 149.81 | 150.74 | met |
| queue | 1,923 | 793 | 15 | 0 | sys_clk | 67.00 | 133.82 | 135.12 | met |
|  |  |  |  |  | res_clk | 67.00 | 113.19 | 115.62 | met |
| port_sched | 8,123 | 5,177 | 26 | 22 | sys_clk | 67.00 | 131.08 | 133.90 | met |
|  |  |  |  |  | res_clk | 67.00 | 120.13 | 114.35 | met |
| trace | 1,780 | 1,439 | 2 | 0 | sdram_clk | 133.01 | 140.59 | 146.05 | met |
|  |  |  |  |  | sys_clk | 67.00 | 136.72 | 146.69 | met |
|  |  |  |  |  | res_clk | 67.00 | 206.48 | 181.26 | met |
|  |  |  |  |  | usb_clk | 80.00 | 154.37 | 176.06 | met |
| usb | 702 | 460 | 0 | 0 | usb_clk | 80.00 | 204.88 | 211.77 | met |
|  |  |  |  |  | sys_clk | 67.00 | 244.02 | 217.20 | met |

The receive MAC's `rx_clk` on seed 2 fell from 192.90 to 182.38 MHz with the receiver's
`clear_sync` (seed 1 rose from 183.45 to 189.90 MHz). With the pin registers in that clear as
well, seed 1 had reached only 165.7 MHz, so they are left out of it; they hold no state.

## Release 1.1, commit 90a0c13

`make ooc JOBS=2` on a `git archive` of 90a0c13, whose decoders take the register package's names
with the statements of f631050, met every clock of the nine units on both seeds with the same
figures as f631050 in the table below, from 02:58 to 03:04 UTC beside a CI rehearsal. `make
accuracy` on the same archive then gave 61 of 61 cases, worst -70.5 dB, and -50.9 dB for the
nearest branch.

## Results

Every clock meets its target, a third above its design clock, on both seeds. LUT is the packed
`TRELLIS_COMB` count, which includes carry and distributed RAM cells. `clk` is `res_clk` for the
resampler and the scheduler and `sys_clk` for the CPU. nextpnr rounds the 133 MHz constraint of
`sdram_clk` to a period and reports it as 133.01 MHz.

| Unit | LUT | FF | EBR | MULT | Clock | Target (MHz) | seed 1 (MHz) | seed 2 (MHz) | Result |
|---|---|---|---|---|---|---|---|---|---|
| resampler | 5,324 | 3,600 | 11 | 22 | clk | 67.00 | 127.15 | 126.41 | met |
| cpu | 3,167 | 638 | 16 | 4 | clk | 67.00 | 86.78 | 85.47 | met |
| mac_rx | 2,283 | 1,503 | 2 | 0 | rx_clk | 167.00 | 200.48 | 200.08 | met |
|  |  |  |  |  | sys_clk | 67.00 | 91.93 | 88.43 | met |
| mac_tx | 1,074 | 652 | 2 | 0 | tx_clk | 167.00 | 197.08 | 191.31 | met |
|  |  |  |  |  | sys_clk | 67.00 | 153.68 | 157.26 | met |
| queue | 1,925 | 792 | 15 | 0 | sys_clk | 67.00 | 135.92 | 126.09 | met |
|  |  |  |  |  | res_clk | 67.00 | 122.74 | 126.45 | met |
| scheduler | 959 | 672 | 0 | 0 | clk | 67.00 | 162.31 | 145.65 | met |
| port_sched | 8,110 | 5,176 | 26 | 22 | sys_clk | 67.00 | 132.73 | 131.56 | met |
|  |  |  |  |  | res_clk | 67.00 | 113.83 | 119.43 | met |
| trace | 1,788 | 1,400 | 2 | 0 | sdram_clk | 133.01 | 139.55 | 143.53 | met |
|  |  |  |  |  | sys_clk | 67.00 | 136.95 | 137.70 | met |
|  |  |  |  |  | res_clk | 67.00 | 170.68 | 206.61 | met |
|  |  |  |  |  | usb_clk | 80.00 | 144.36 | 179.82 | met |
| usb | 700 | 457 | 0 | 0 | usb_clk | 80.00 | 190.48 | 208.59 | met |
|  |  |  |  |  | sys_clk | 67.00 | 243.01 | 232.34 | met |

The least margin is on `sdram_clk` of the trace unit, 4.9 % on seed 1. Its path runs from the
sample FIFO's read pointer into the capture state, as in the trace notes:

    Info:   clk-to-q  0.40  0.40 Source u_sample_fifo.read_binary_TRELLIS_FF_Q.Q
    Info: 2.39 ns logic, 4.77 ns routing

The CPU keeps 28 % on seed 2, from a memory output through the core (5.36 ns logic, 6.34 ns
routing), and the receive side's `sys_clk` keeps 32 % on seed 2, through the launch-time
arithmetic of the parser (4.92 ns logic, 6.39 ns routing).

## Against the earlier figures

| Unit and clock | Earlier | f631050, seeds 1 and 2 |
|---|---|---|
| resampler `clk` | 126.77, 125.20 MHz heap, 127.15 MHz static seed 1 | 127.15, 126.41 MHz |
| CPU `clk` | 68.9 to 72.6 MHz when the core was added | 86.78, 85.47 MHz |
| receive MAC and parser `rx_clk` | 186, 204 MHz, constrained to 125 MHz | 200.48, 200.08 MHz at 167 MHz |
| receive MAC and parser `sys_clk` | 91, 92 MHz | 91.93, 88.43 MHz |
| `mac_tx` `tx_clk` | 195.1, 197.0 MHz | 197.08, 191.31 MHz |
| `mac_tx` `sys_clk` | 146.5, 154.5 MHz | 153.68, 157.26 MHz |
| `rpd_port` `res_clk`, `sys_clk` (commit 99198bc) | 115.4, 135.8 MHz on seed 1 | 113.83, 119.43 and 132.73, 131.56 MHz |
| trace `sdram_clk` | 143.7, 144.4 MHz | 139.55, 143.53 MHz |
| trace `usb_clk` | 184.7, 159.7 MHz | 144.36, 179.82 MHz |
| USB bridge `usb_clk`, `sys_clk` | 198, 211 and 226, 240 MHz | 190.48, 208.59 and 243.01, 232.34 MHz |

The resampler repeats its final static figure of seed 1 exactly. The CPU gained about 15 MHz
since it was first timed, and the port module lost 15 MHz of `res_clk` on seed 1 against
99198bc while keeping 70 % margin. The trace unit lost 4 MHz of `sdram_clk` on seed 1, which
leaves the least margin of any clock. The other figures moved by less than the spread between
seeds. The receive side was constrained to 125 MHz before, and its LUT and FF counts now include
the wrapper's 171 flops on the parser inputs.

## Receive side

The receive side had no script. `flow/ooc/mac_rx.sv` joins `rgmii_rx`, `rx_bridge` and
`payload_parser` as `rpd_top` does, with `RX_STAMP_LATENCY_NS` 52. It registers the 1588 time and
the queue status in `sys_clk`, because nextpnr times no path from a port out of context and these
come from flops in the design. `flow/ooc/all.py` runs it with `rx_clk` at 167 MHz and
`sys_clk` at 67 MHz (`flow/ooc/mac_rx_clocks.py`).

## Checks of the driver

Pointed at a netlist folder that does not exist, the driver stopped with status 1:

    ooc: cpu seed 1: nextpnr failed, see .../check-bad/cpu/seed-1/nextpnr.log
    ooc: cpu: cell counts missing from the seed 1 log
    ooc: cpu seed 1: no routed figure for clk

and the table showed `no figure` in every cell of those units. With `usb_clk` constrained to
400 MHz in a scratch copy, the row read `missed on seed 1, 2` and the status was 1. Before its
pattern allowed the padding nextpnr puts before a short clock name, the driver failed on
`no routed figure for rx_clk` instead of printing a blank.

## Not checked

`tx_clk90` is constrained for `mac_tx` but reports no figure, because out of context it drives
only the TXC stand-in flops of `flow/ooc/rpd_oddr_fabric.sv`, whose data are constant. The
four-port resampler of `flow/ooc/resampler_x4.ys` was not run. The 1588 clock, the DPLL, the
timebase and the DAC transmitter have no out-of-context script and are timed only in the full
route. nextpnr-ecp5 reports no hold analysis out of context.
