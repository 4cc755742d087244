# Full device with every unit

These runs place and route the design with every unit built: the CPU with its memory, the
transmit MAC, the trace unit with its SDRAM controller, and the USB bridge in place of the
register BFM. They are the release criterion's runs: `make pnr-seeds`, which synthesizes the
design and runs `flow/pnr.sh` (static placer, `flow/floorplan.py` as pre-place hook, router2 on
one thread) on the committed seed 1 and on seeds 2, 3 and 4 side by side. Tools were Yosys 0.69
with `read_slang`, nextpnr-ecp5 0.11.1 and ecppack. Every run used `--85k --package CABGA554
--speed 8 --lpf constr/rpd_top.lpf` and none used an allow-fail or allow-unconstrained option.

## Release 1.3, commit 8fcc7a7

Release 1.3 brings every reset that asserts asynchronously into logic of another clock through
flops of that clock (`rtl/sys/clear_sync.sv`), starts each transmit frame in its own slot of the
40 ns period, and applies the release criterion in the seed summary. `make pnr-seeds` ran on
commit 8fcc7a7 from 09:08 to 09:50 UTC, beside the unit benches and out-of-context runs, and
`make crossings-seeds` again at 09:57 after the rules of 10d74b7, which change no RTL. Synthesis
gives LUT4 29,373 and TRELLIS_FF 29,269 (29,310 and 29,207 on 097fe39).

| Seed | `sys_clk` | `res_clk` | `tx_clk` | `rx_clk` | `sdram_clk` | `usb_clk` | `dac_clk` | Slices | Parity sample, least arrival (ns) |
|---|---|---|---|---|---|---|---|---|---|
| 1, committed | 57.83 | 82.85 | 168.07 | 147.43 | 116.65 | 83.63 | 169.32 | 30,488 (72.9 %) | 0.791 |
| 2 | 55.01 | 79.01 | 176.24 | 158.78 | 121.24 | 86.90 | 188.36 | 30,476 (72.9 %) | 0.646 |
| 3 | 55.25 | 83.39 | 179.86 | 158.73 | 122.32 | 90.66 | 218.72 | 30,516 (73.0 %) | 0.815 |
| 4 | 57.43 | 81.45 | 167.90 | 140.59 | 119.23 | 86.70 | 156.89 | 30,703 (73.4 %) | 0.823 |

Targets are those of release 1.0. The summary, now under the release criterion, printed

    4 of 4 runs meet every clock, hold included, with every net routed and every multiplier as the netlist asks

with `hold: 0 violations`, every one of 98,855 driven nets with loads routed and every
multiplier as the netlist asks on each seed, and `io_budget: 82 pins, 20 checks, 0 findings`
on each, with the RGMII receive margins of release 1.2 (setup 0.148 ns, hold 0.152 ns). The
worst `sys_clk` path runs from a queue's commit address into the receive FIFO's buffer head.

The first `make crossings-seeds` failed on every seed:

    crossings: 4969 paths, 4951 pass, 0 fail, 16 unclassified, 2 open; 0 reset findings, 114 waived
    crossings: ERROR the rule "limit  u_dpll\.u_capture\.event_sync\[0\]  10ns" names no crossing path

The 16 unclassified paths were the catch flops of `clear_sync`, which take another domain's
reset at LSR, and the capture latch's event synchronizer had lost its register name in
synthesis. Commit 10d74b7 classes the catch flops as reset synchronizers, whose route to LSR is
bounded by one period of their clock, and names the synchronizer's source location in its limit.
The second run passed on every seed:

    crossings: 4969 paths, 4967 pass, 0 fail, 0 unclassified, 2 open; 0 reset findings, 114 waived

The longest catch-flop route is 10.01 ns against 20 ns (seed 3, a queue's `sys_clear`), and
`rst_usb` reaches the USB bridge's catch flop in 1.33 ns on seed 1. Seed 1 routed in 200.4 s of
router2 time and its bitstream has 1,364,517 bytes, sha256
2ff5c6debffe7ed14a2ec67c97fad293936dfc7dd2a799b6cb87d1b299ed465d. `placement-1.3.png` shows
seed 1. The pins and clocks are those of release 1.1.

## Release 1.2, commit 097fe39

The receive eye calibration (c8acfba) added 295 LUT4 and 314 flip-flops, mostly in `rx_clk`, and
the decoder fix of c398a7f 41 LUT4. `make pnr-seeds` on a clone of 9e69dec met every clock on
seed 1 and missed `tx_clk` on the other three, on the path that release 1.1 met first:

    ERROR: Max frequency for clock '$glbnet$tx_clk': 118.57 MHz (FAIL at 125.00 MHz)   seed 2
    ERROR: Max frequency for clock '$glbnet$tx_clk': 117.59 MHz (FAIL at 125.00 MHz)   seed 3
    ERROR: Max frequency for clock '$glbnet$tx_clk': 112.13 MHz (FAIL at 125.00 MHz)   seed 4
    Source u_resets.u_tx.rst_TRELLIS_FF_Q.Q ... setup 0.29 8.43 (seed 2), 8.50 (3), 8.92 (4)

The `tx_clk` reset synchronizer sat at columns 106 to 110 on every seed. Its 221 loads are the
transmit MAC and its output registers at columns 2 to 40 and the capture latch of the DPLL at
columns 51 to 119, so the release of the reset crossed the device. `flow/floorplan.py` now holds
the synchronizer's five cells to columns 48 to 64, rows 30 to 52, between the two groups
(0d44064). On the same netlist all four seeds then met every clock (`tx_clk` 141.22 to
159.54 MHz), but the crossing check failed one path on seed 2: the capture latch's `sys_clk`
parity sample, placed as a direct connection of two neighbouring flops, arrived 0.406 ns after
its edge at minimum against the rule's 0.5 ns. Commit 097fe39 passes that sample through a kept
LUT4 (`rpd_delay_cell`), which gives it a route and a LUT of its own.

Synthesis of 097fe39 gives LUT4 29,310 and TRELLIS_FF 29,207 (29,268 and 29,207 without the
buffer). The four seeds ran side by side from 08:33 to 08:45 UTC on a clone of 0d44064 with the
four files of 097fe39's RTL change, whose RTL and flow are those of 097fe39:

| Seed | `sys_clk` | `res_clk` | `tx_clk` | `rx_clk` | `sdram_clk` | `usb_clk` | `dac_clk` | Parity sample, least arrival (ns) |
|---|---|---|---|---|---|---|---|---|
| 1, committed | 54.55 | 86.24 | 167.22 | 170.65 | 116.24 | 83.63 | 185.29 | 0.822 |
| 2 | 55.40 | 82.11 | 162.31 | 171.09 | 126.29 | 86.39 | 233.81 | 0.641 |
| 3 | 60.24 | 77.94 | 168.01 | 160.23 | 127.00 | 83.08 | 165.34 | 0.651 |
| 4 | 58.67 | 75.01 | 139.20 | 134.77 | 104.48 | 81.68 | 168.15 | 0.668 |

Every seed reported `hold: 0 violations`, `every one of 98710 driven nets with loads is routed`,
every multiplier as the netlist asks, `io_budget: 82 pins, 20 checks, 0 findings` and

    crossings: 4973 paths, 4971 pass, 0 fail, 0 unclassified, 2 open

The two open paths are the CLKDIVF reset and the ECLKSYNCB stop, as before. Seed 1 routed in 46
iterations (`Router2 time 194.60s`) and uses 30,679 of 41,820 slices (73.4 %), 48,705 LUTs,
126 EBR, 93 multipliers, 3 PLLs and 5 DELAYF. Its bitstream is 1,365,644 bytes, sha256
6b8ab2492e70a8ab254517568884a907c33075dae3d82b292e9c9918ab429e8d. The RGMII receive budget
of every seed reads

    rgmii_rx, setup: margin 0.148 ns
    rgmii_rx, hold: margin 0.152 ns
    Neither margin is negative at any phase for a tap step of 23.00 to 30.00 ps (20.00 to 30.00 ps scanned).

which holds for every `rx_clk` tree insertion, because the calibration places the sample in the
eye (`doc/budgets.rst`, RGMII receive). The picture of seed 1 was replaced by that of release 1.3. The pins and clocks are
those of release 1.1. Not checked here: the tap step, which is assumed, and the clock trees, which
nextpnr does not model.

## Release 1.1, commit 90a0c13

The register package first reached the decoders in commit 24dde9d with restructured read muxes
and comparisons. Every changed module was proven equivalent, but the netlist grew by 45 LUT4 and
one CCU2C, and `make pnr-seeds` on a `git archive` of ada49ee (that RTL) missed `tx_clk` on the
committed seed:

    ERROR: Max frequency for clock '$glbnet$tx_clk': 123.37 MHz (FAIL at 125.00 MHz)
    Source u_resets.u_tx.rst_TRELLIS_FF_Q.Q, routing 7.42 ns, (111,48) -> (8,47)

The reset synchronizer of `tx_clk` had been placed on the right side, beside the capture latch,
and its route to the transmit MAC on the left took 7.42 ns of the 8 ns period. Seeds 2 to 4 met
every clock, with `tx_clk` at 131.35 to 133.16 MHz against 137.57 to 147.43 MHz on the release
netlist. Commit 90a0c13 writes every decoder with the statements of f631050 and only the
package's names in place of the literals, so that the synthesized netlist is the release's once
the `src` attributes and the firmware in the CPU's block RAM are set aside (`runs/regmap`).

`make pnr-seeds` on a `git archive` of 90a0c13 then ran from 02:30 to 02:47 UTC, beside the
full-length runs of the release. Every seed gave the clock figures of the release 1.0 table
above, hold clean, every one of 97,738 nets routed, every multiplier as the netlist asks,
`io_budget: 82 pins, 20 checks, 0 findings` and 4,934 of 4,936 crossings in bound with 2 open.
Seed 1's bitstream has the release's 1,354,668 bytes and sha256
237805958514a010bf2feba4592ea772422ecd3769df789543330af4571692c7, which differs from release
1.0 by the firmware image of f742b76 in the CPU's memory.

## Release 1.0, commit f631050

`make pnr-seeds` on a `git archive` of commit f631050 in an empty build folder, which holds the
merged FIFO, register slave and port modules, the register refusal, the receive and transmit
stamp constants of the timing database and the USB advance of 28 steps. Synthesis and the four
seeds side by side, then `make io-budget` and `make crossings-seeds`, ran from 06:55 to 07:33
UTC with the full-length testbench runs and coverage on the same machine. An earlier run of the
same target on commit 5072809, whose RTL, constraints and flow are those of f631050, had given
the same netlist (sha256 70f0b4f9fd313d51...) and the same bitstream for every seed.

    4 of 4 runs meet every clock, hold included, with every net routed and every multiplier as the netlist asks

| Seed | Slices | `res_clk` | `sys_clk` | `dac_clk` | `tx_clk` | `sdram_clk` | `usb_clk` | `rx_clk` | `dac_ref_clk` | Hold | I/O budget | Crossings |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1, committed | 29,992 (71.7 %) | 75.62 | 57.42 | 219.59 | 139.22 | 127.50 | 78.87 | 166.89 | 711.24 | 0 violations | 0 findings | 4,934 of 4,936 pass, 2 open |
| 2 | 30,011 (71.8 %) | 75.34 | 55.96 | 205.80 | 147.43 | 122.14 | 84.35 | 185.19 | 707.21 | 0 violations | 0 findings | 4,934 of 4,936 pass, 2 open |
| 3 | 30,033 (71.8 %) | 78.49 | 57.56 | 183.72 | 140.49 | 134.23 | 87.15 | 181.62 | 711.24 | 0 violations | 0 findings | 4,934 of 4,936 pass, 2 open |
| 4 | 30,035 (71.8 %) | 77.71 | 57.60 | 171.06 | 137.57 | 127.98 | 82.54 | 173.22 | 646.83 | 0 violations | 0 findings | 4,934 of 4,936 pass, 2 open |

Targets are 50.01 MHz for `res_clk`, 50 for `sys_clk`, 100.02 for `dac_clk`, 125 for `tx_clk`
and `rx_clk`, 100 for `sdram_clk`, 60 for `usb_clk` and 100.01 for `dac_ref_clk`. Every one of
the 97,738 driven nets with loads is routed on every seed. The worst `sys_clk` path, on seed 2,
still runs from a queue's commit address into the payload parser.

| Resource | Used | Device |
|---|---|---|
| LUT (TRELLIS_COMB) | 48,109 | 83,640 |
| flip-flops | 28,846 | 83,640 |
| distributed RAM (TRELLIS_RAMW) | 265 | 10,455 |
| EBR (DP16KD) | 126 | 208 |
| multipliers (MULT18X18D) | 93 | 156 |
| global buffers (DCCA) | 9 | 56 |

The LUT count is 723 below that of 316e1aa, most of it from the single trimmed-time sum of the
launch scheduler (174 LUT4 per port out of context).

The seed 1 bitstream is 1,354,668 bytes with sha256
cf0cfca9d2ee0dbb4cabd0f9dc181c7017178dae4e9ffc196af8912ea8639335. The second run of every seed
on the same netlist, the run on 5072809 above, gave byte-identical bitstreams, so the flow is
repeatable from committed files on this machine. The bitstreams are not committed.

`make io-budget`, with the I/O cell figures of the Project Trellis ECP5 timing database, found
nothing on any seed. The least margins are the RGMII receive setup of 0.470 ns and hold of
0.528 ns on every seed, which hold for a tree insertion of 2.53 to 3.53 ns, and USB output hold of
2.045 ns (seed 2) to 2.137 ns at 28 steps. `make budgets PNR_BUILD=... PNR_COMMIT=f631050` wrote
every routed table of `doc/budgets.rst` from these seeds. The capture latch's parity sample
arrives no earlier than 0.592, 0.926, 0.747 and 0.739 ns on seeds 1 to 4 against its 0.5 ns
minimum (nextpnr's minimum delays, clock trees at zero).

A third run of `make pnr-seeds` on a fresh `git archive` of f631050, on a new machine of the
same image, from 14:19 UTC the next day, gave the same netlist (sha256 70f0b4f9fd313d51...), the
same seed 1 bitstream (1,354,668 bytes, sha256 cf0cfca9...8639335), the same figures for every
clock of seeds 1 and 2, hold clean, every net routed, every multiplier as the netlist asks, no
I/O budget finding and 4,934 of 4,936 crossings in bound with 2 open on every seed.

A fourth run, `make pnr-seeds` in an empty build folder of a checkout of commit 8023f54 (RTL,
constraints and flow of f631050) on another new machine of the same image, from 18:15 to 18:32
UTC (16 min 46 s) beside two single-core testbench runs, gave the same netlist, the same seed 1
bitstream (sha256 cf0cfca9...8639335), the same figures for every clock of all four seeds, hold
clean, every net routed, every multiplier as the netlist asks, no I/O budget finding and 4,934
of 4,936 crossings in bound with 2 open on every seed. The timestamp crossings of this run are
in `runs/crossings`.

`placement.png` now shows seed 1 of this run. Not checked here: the clock tree insertion and the
skew between PLL outputs, which nextpnr does not model (README known issues 3 and 6).

## Result on commit 316e1aa

`make pnr-seeds` on a `git archive` of commit 316e1aa, which holds every unit, the delay trim,
the per-window register bus copies, the CPU's fetch addresses formed in decode, the per-master
1588 clock, the clock plan with nine routed global networks, the RGMII receive delay, the USB
advance of 26 steps and the trace unit's registered request with its region beside the SDRAM
pins. Synthesis took 4.9 minutes (JSON sha256 f681ed2dd3972db3...), the four seeds about 21
minutes side by side, with a coverage run and a CI rehearsal on the same machine.

    4 of 4 runs meet every clock, hold included, with every net routed

| Seed | Slices | Router2 time (s) | `res_clk` | `sys_clk` | `dac_clk` | `tx_clk` | `sdram_clk` | `usb_clk` | `rx_clk` | `dac_ref_clk` | Hold | Unrouted nets |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1, committed | 30,555 (73.1 %) | 237 | 78.67 | 57.05 | 188.61 | 150.01 | 122.16 | 81.93 | 158.03 | 541.42 | 0 violations | 0 of 98,451 |
| 2 | 30,865 (73.8 %) | 254 | 84.14 | 55.84 | 172.35 | 146.56 | 127.88 | 82.80 | 176.80 | 651.47 | 0 violations | 0 of 98,451 |
| 3 | 30,746 (73.5 %) | 282 | 71.19 | 58.29 | 168.27 | 137.46 | 124.64 | 87.57 | 177.34 | 647.25 | 0 violations | 0 of 98,451 |
| 4 | 30,457 (72.8 %) | 252 | 75.45 | 56.34 | 204.75 | 134.08 | 132.31 | 83.87 | 165.84 | 629.72 | 0 violations | 0 of 98,451 |

Every seed meets every clock with hold clean and every net routed, so the release criterion (the
committed seed and one of three others, all four reported) is met on this commit. Every
bitstream packed (1,365,766 bytes on seed 1, not committed).

| Resource | Used | Device | Estimate |
|---|---|---|---|
| LUT (TRELLIS_COMB) | 48,832 | 83,640 | 47,200 plus 4,000 to 6,000 for the fabric interpolators |
| flip-flops | 28,842 | 83,640 | |
| EBR (DP16KD) | 126 | 208 | 146 |
| multipliers (MULT18X18D) | 93 | 156 | 100 |
| global buffers (DCCA) | 9 | 56 | |

Against the run on 422616c, `sys_clk` gained from 49.99 to 55.84 MHz at its worst seed and
`sdram_clk` from 96.88 to 122.16 MHz. `sys_clk` keeps 12 to 17 % and is now limited by a queue's
commit address into the payload parser (4.01 ns logic, 13.52 ns routing on seed 1), no longer
by the register bus or the CPU. `sdram_clk` keeps 22 to 32 %. The register bus change alone,
with the old trace unit, left seed 1 at 99.19 MHz for `sdram_clk`; the trace unit's region, on
the same netlist, gave 112.47 MHz, and its registered request then 125.5 MHz on the working tree
(`rtl/trace/README.md`).

`make io-budget` ran after the seeds with the check of commit 316e1aa, which has no term yet for
the `usb_clk` tree insertion that CLKOP feedback leaves uncancelled (review case E1), and it
reported USB output hold at -1.05 ns on every seed, so `make pnr-seeds` exited with status 2.
With the check of commit 1797461, which counts the tree and the routed CLKOP feedback (review
case E1), `make io-budget SEEDS=N` on each seed of the same route found nothing: best advance 26
on every seed, least USB margin 1.30 ns (output hold), input hold 1.32 ns, CLKOUT to PLL C 1.417
to 1.520 ns and feedback 0.577 to 0.651 ns.

`placement.png` shows seed 1 of this run, drawn by `scripts/placement_png.py` in the colours
listed under Margins on 422616c below. The trace unit (light green) sits in its region at the top right
below the SDRAM pins, and the CPU (white) beside it.

## Unrouted clock networks on 422616c and ec132a1

Every run below has `$glbnet$res_clk` (19,547 loads) and PLL C's feedback net without a single
pip in its routed design, so none of these bitstreams would have run. nextpnr-ecp5 routes at
most eight global networks that have block RAM, multiplier or PLL loads and leaves a further
DCCA net unrouted without an error, and its timing report still times the paths of that clock.
`flow/route_check.py` now fails a seed on any driven net without a route, and
`flow/summarize_pnr.py` reports it:

    routes: $glbnet$res_clk to 19547 loads has no route (FAIL)
    routes: u_clocks.usb_feedback to 1 loads has no route (FAIL)

The clock plan now gives `tx_clk90` and `dac_clk` their own DCCA in the RTL and feeds PLL C back
from CLKOP, and the results below are kept as a record of what the tools reported, not as a
passing release route.

## Result on commit 422616c

The netlist was synthesized by `make synth` from the RTL of commit 422616c (JSON sha256
3ff0a60e0ea164ec...), which holds the trace unit's restart fix of d84bcea and the Icarus rewrite
of d8f532e on top of the first run's RTL below.

    2 of 4 runs meet every clock, hold included

| Seed | Slices | Router2 iterations | Router2 time (s) | Run time (s) | `res_clk` | `sys_clk` | `dac_clk` | `tx_clk` | `sdram_clk` | `usb_clk` | `rx_clk` | `dac_ref_clk` | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1, committed | 29,295 (70.1 %) | 76 | 270 | 1,192 | 79.39 | 55.39 | 143.91 | 128.52 | 105.72 | 80.13 | 182.68 | 707.21 | 0 violations | pass |
| 2 | not written | 63 | 269 | 1,101 | 81.85 | **49.99** | 185.19 | 150.56 | 104.06 | 80.03 | 161.68 | 711.24 | 0 violations | fail |
| 3 | 29,260 (70.0 %) | 65 | 244 | 1,212 | 67.84 | 56.60 | 191.24 | 132.96 | 104.35 | 77.20 | 169.06 | 618.81 | 0 violations | pass |
| 4 | not written | 71 | 272 | 1,105 | 75.90 | 51.26 | 213.77 | 159.11 | **96.88** | 105.85 | 165.84 | 700.28 | 0 violations | fail |

The committed seed and seed 3 meet every clock with hold clean, so the release criterion (the
committed seed and one of three others, all four reported) is met. Seed 2 misses `sys_clk` by
0.01 MHz and seed 4 misses `sdram_clk` by 3.1 MHz; nextpnr stops with an error on both, so they
wrote no routed design, slice count or bitstream. Both limits are broadcast nets across the die:

    seed 2, sys_clk:   Source u_regbus.slave_addr_TRELLIS_FF_Q.Q
                       Net slave_addr[2] (100,45) -> (41,47)
                       1.24 ns logic, 18.76 ns routing
    seed 4, sdram_clk: Source u_trace.u_readout_reset.rst_TRELLIS_FF_Q.Q
                       2.21 ns logic, 8.11 ns routing

The register bus's address, data and request go from one flop to every unit's window, and the
trace unit's synchronized reset is read as a term in its readout logic. A register stage per
destination on these broadcasts, as on the `res_clk` ones named in `runs/pnr-route`, is the fix;
it was not made in this set. Run times run from the end of synthesis (4.7 minutes) to the end of
each nextpnr process, with a CI rehearsal running on the same machine. Every bitstream of a
passing seed packed (1,332,582 bytes on seed 1, not committed).

## First run, commit ec132a1

The netlist was synthesized from the RTL of commit ec132a1 (JSON sha256 9c4e1804604ccfca...),
the same netlist as the working-tree run at the end of `runs/pnr-route`.

    4 of 4 runs meet every clock, hold included

| Seed | Slices | Router2 iterations | Router2 time (s) | Run time (s) | `res_clk` | `sys_clk` | `dac_clk` | `tx_clk` | `sdram_clk` | `usb_clk` | `rx_clk` | `dac_ref_clk` | Hold |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1, committed | 29,331 (70.1 %) | 57 | 279 | 1,052 | 71.27 | 55.03 | 206.40 | 159.67 | 113.03 | 92.79 | 194.59 | 658.33 | 0 violations |
| 2 | 29,461 (70.4 %) | 303 | 597 | 1,345 | 76.56 | 54.04 | 161.58 | 164.26 | 104.12 | 88.14 | 181.49 | 703.23 | 0 violations |
| 3 | 29,191 (69.8 %) | 54 | 252 | 1,126 | 80.51 | 58.05 | 193.91 | 153.73 | 107.57 | 85.34 | 177.71 | 649.77 | 0 violations |
| 4 | 29,416 (70.3 %) | 70 | 287 | 1,121 | 75.52 | 54.82 | 162.50 | 164.50 | 108.83 | 86.16 | 186.01 | 641.03 | 0 violations |

Frequencies are in MHz. Targets are 50.01 (`res_clk`), 50.00 (`sys_clk`), 100.02 (`dac_clk`),
125.00 (`tx_clk`), 100.00 (`sdram_clk`), 60.00 (`usb_clk`), 125.00 (`rx_clk`) and 100.01 MHz
(`dac_ref_clk`); the DAC clock is constrained at +100 ppm. Run times run from the end of
synthesis (4.5 minutes) to the end of each nextpnr process, on a machine shared with other
jobs. Hold comes from `flow/summarize_pnr.py`, whose constructed hold case fired first
(`runs/hold`); what nextpnr's hold analysis covers is stated there. Every bitstream packed
(1,331,729 bytes on seed 1, not committed).

Seeds 2 and 4 stood at one overused wire, and seed 3 at four, for several dozen router2
iterations before overuse reached zero (seed 2 from about iteration 110 to 303). The earlier
working-tree run of this netlist on seed 2 was stopped at iteration 183 in that state
(`runs/pnr-route`), so a stopped run of this kind is not evidence that the seed does not route.

| Resource | Used | Device | Estimate |
|---|---|---|---|
| slices | 29,191 to 29,461 | 41,820 | |
| LUT (TRELLIS_COMB) | 47,381 | 83,640 | 47,200 plus 4,000 to 6,000 for the fabric interpolators |
| flip-flops | 27,778 | 83,640 | |
| distributed RAM (TRELLIS_RAMW) | 265 | 10,455 | |
| EBR (DP16KD) | 126 | 208 | 146 |
| multipliers (MULT18X18D) | 93 | 156 | 100 |
| PLLs | 3 | 4 | 3 |
| I/O cells | 82 | 365 | |

## Margins on 422616c

`sys_clk` has the least margin: 8 to 16 % over the four seeds of the first run, and 11 and 13 %
on the two passing seeds of the run on 422616c. Its worst path on seed 1 of the first run runs
from the CPU's instruction register through the branch compare and the next-address multiplexer
to the address pins of the CPU memory, across the die:

    Info:      logic  0.18  14.58 Source u_cpu.u_memory.addr_LUT4_Z_5.F
    Info:    routing  3.39  17.97 Net u_cpu.u_memory.addr[10] (101,38) -> (111,70)
    Info: 4.55 ns logic, 13.63 ns routing

This is the path the CPU's out-of-context run named as its limit (68.9 to 72.6 MHz there).
A register on the memory address, at the cost of one cycle per instruction, would remove it.
`res_clk` keeps 42 to 61 % and is limited by the broadcast of the timebase controls to the four
schedulers, as in `runs/pnr-route`.

The colours of `placement.png` are those of the earlier records: resamplers 0 to 3 red, orange,
magenta and dark red, queues blue, schedulers green, DPLL violet, 1588 clock light blue, timebase
teal, DAC transmitter yellow, MAC and parser brown, transmit MAC tan, CPU white, trace unit and
SDRAM controller light green, USB bridge pink, the rest grey.

## Not checked here

No I/O budget has been recomputed from these routed delays. The clock crossings of seed 1 are
checked in `runs/crossings`; seeds 2 to 4 were not checked for crossings.
