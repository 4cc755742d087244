# Full device with pinned resampler blocks

This set looks for the cause of the routing congestion recorded in `runs/pnr-final` and
closes the full device on the committed seed and the three others.

## Netlists and tools

Both netlists were synthesized from a copy of `rtl/` taken at commit a5f2aba, so that the units
added later by other work do not change the comparison. The flow settings of `flow/synth.tcl`
were not changed.

| Netlist | Tree | JSON sha256 | TRELLIS_COMB | Flip-flops | EBR | Multipliers |
|---|---|---|---|---|---|---|
| base | a5f2aba | 1a7bcd7815eb0511 | 40,838 | 32,729 | 106 | 89 |
| new | a5f2aba with `rtl/resampler/`, `rtl/wrap/rpd_mult18.sv` and `rtl/wrap/ecp5_cells.sv` of this change | 374af11a69214e7d | 40,793 | 24,997 | 106 | 89 |

The new netlist differs only in the resampler, whose operand and product registers moved into
the MULT18X18D and whose interpolator group registers were removed (`runs/resampler-ooc`). It
has 7,732 fewer fabric flip-flops and the same LUT count. `make unit-resampler` passes 12 of 12
cases bit for bit, and `make tb-ci JOBS=1` on a checkout of the same tree (commit a5f2aba with
these files) gives 19 passed and the 3 known misses (`t_reset_tx`, `t_reset_sdram`,
`t_reset_usb`), as before the change.

Tools were Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1 and ecppack of Project Trellis.
Every run used `--85k --package CABGA554 --speed 8 --lpf constr/rpd_top.lpf`, every run but
the placement of the base netlist used `--threads 1`, and none used an allow-fail or
allow-unconstrained option. Slice counts come from
`flow/slices.py`, which counts the SLICE sites that hold at least one LUT, flip-flop or RAM
write cell of the placed design.

## Cause

The first placement of the base netlist (static placer, seed 1, no floorplan, placement only)
uses 27,361 of the 41,820 slices (65.4 %), and 5,581 of its 7,913 occupied tiles are full. The
middle third of the columns holds 80.0 % of its slices and the right third 72.5 %, while the
left third holds 43.8 %. Its wire length after placement is 512,436, against about 400,000 for
the base seeds that routed in `runs/pnr-seeds`. Two faults add to that density: the taps'
fabric flip-flops that the multipliers could hold, and the multipliers that the placer puts
far from their taps.

## First floorplan: multipliers and coefficient memories pinned

`flow/floorplan.py` pins each port's 22 multipliers in tap order along half of DSP row 34
(ports 0 and 1) or 58 (ports 2 and 3), and each coefficient memory on the nearest free site of
EBR row 22 or 70. On the new netlist the placement wire length fell to 291,440 to 301,100 on
the four seeds, but no seed routed.

| Seed | Placer | Router | Wire length placed | Estimate `res_clk` / `sys_clk` / `dac_clk` (MHz) | Routing when stopped |
|---|---|---|---|---|---|
| 1 | static | router1 | 298,196 | 75.73 / 57.48 / 192.49 | 97,066 of 169,668 arcs left after 2,400 s |
| 2 | static | router1 | 301,100 | 73.29 / 57.28 / 241.14 | 57,982 arcs left after 3,050 s, under 10 arcs/s |
| 3 | static | router1 | 291,440 | 69.86 / 61.89 / 230.79 | 77,990 arcs left after 2,450 s, under 5 arcs/s |
| 4 | static | router1 | 298,239 | 67.41 / 66.20 / 204.46 | 47,830 arcs left after 3,060 s, under 10 arcs/s |
| 1 | static | router2 | 298,196 | as seed 1 above | overuse 50,634, 32,649, 21,827 ... 6,932, 6,495, 6,273 wires in iterations 1 to 11, then stopped |
| 1 | heap | router1 | 342,669 | 80.30 / 59.63 / 96.70 | stopped after 320 s of routing; its `dac_clk` estimate missed 100.02 MHz |

The router2 congestion map (`--router2-heatmap`) of seed 1 located the overuse. After 11
iterations 11,401 of the map's 12,639 overuse counts (90 %) lay in tile rows 36 to 56 around
EBR row 46, and by net the four queues led (3,039, 2,211, 1,611 and 401 overuse units for ports 0, 3, 2
and 1), most of it on the read data of the 13 blocks (`block_data`) and on the parser's write
data (`q_data`). The queue memories were left to the placer, and the map shows their four
13-way read multiplexers and the write bus of every block meeting in the middle band of the
device. The placed positions of the memories were not written out before these runs were
stopped, so the map is the only evidence of where they were.

## Second floorplan: queue memories pinned as well

The floorplan now also pins each queue's 13 data and 2 descriptor memories in block order on
15 consecutive EBR sites, queues 0 and 1 in EBR row 46 (columns 8 to 40 and 69 to 100) and
queues 2 and 3 in EBR row 82 (the same columns), so that each read multiplexer has a quarter
of a row to itself. Every seed placed with less wire than before (252,021 to 254,948), and the
slices fell from 27,361 (base) to 25,742 to 25,856 (61.6 to 61.8 %).

router1 was still slow on every seed, and on seed 1 it stalled: at 14,000 arcs each batch of
1,000 took 262 to 326 s. router2 on the same placement of seed 1 converged, and its overuse
fell about twice as fast as on the first floorplan (6,008 wires at iteration 5 against
11,904):

    Info:     iter=1 wires=712851 overused=49089 overuse=58528 archfail=NA
    Info:     iter=5 wires=753438 overused=6008 overuse=6053 archfail=NA
    Info:     iter=10 wires=761435 overused=737 overuse=741 archfail=NA
    Info:     iter=56 wires=763060 overused=0 overuse=0 archfail=0
    Info: Router2 time 613.53s

| Seed | Placer | Router | Wire length placed | Slices | Routing |
|---|---|---|---|---|---|
| 1 | static | router1 | 252,021 | 25,792 | stopped, 162,582 of 169,668 arcs left after 787 s, 326 s per 1,000 arcs |
| 2 | static | router1 | 252,404 | 25,843 | stopped, 135,672 arcs left after 902 s |
| 3 | static | router1 | 254,948 | 25,856 | stopped, 159,440 arcs left after 397 s, 185 s per 1,000 arcs |
| 4 | static | router1 | 252,687 | 25,742 | stopped, 153,461 arcs left after 486 s, 104 s per 1,000 arcs |
| 1 | heap | router1 | 316,002 | 25,493 | stopped, 160,327 arcs left after 504 s; its `dac_clk` estimate (97.82 MHz) missed 100.02 |

The heap placer's analytic stage took 329 s, far less than the static placer, but it left 25 %
more wire and again placed the DAC transmitter's `dac_clk` logic too far apart for its estimate to
meet the constraint. The placer stays static and the router becomes router2, on one thread.

## Result

`flow/pnr.sh` (static placer, the second floorplan, router2 on one thread) was then run on the
new netlist on each seed. Its check that a tenth of the free EBR and multiplier sites stays
spare was added to `flow/floorplan.py` while seeds 1 to 3 were placing and pins the same sites.
Hold comes from `flow/summarize_pnr.py` on these runs, whose hold case fired as required.

| Seed | Slices | Router2 iterations | Router2 time (s) | Run time (s) | `res_clk` | `sys_clk` | `dac_clk` | `usb_clk` | `rx_clk` | `dac_ref_clk` | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1, committed | 25,792 (61.7 %) | 50 | 219 | 902 | 64.13 | 72.67 | 181.06 | 126.15 | 152.35 | 699.79 | 0 violations | pass |
| 2 | 25,843 (61.8 %) | 56 | 215 | 963 | 70.74 | 70.99 | 166.94 | 116.99 | 161.26 | 702.25 | 0 violations | pass |
| 3 | 25,856 (61.8 %) | 51 | 201 | 892 | 74.79 | 67.74 | 200.16 | 144.30 | 153.09 | 561.48 | 0 violations | pass |
| 4 | 25,742 (61.6 %) | 37 | 218 | 918 | 72.99 | 66.88 | 189.04 | 130.43 | 169.64 | 575.04 | 0 violations | pass |

Targets are 50.01 (`res_clk`), 50.00 (`sys_clk`), 100.02 (`dac_clk`), 60.00 (`usb_clk`),
125.00 (`rx_clk`) and 100.01 MHz (`dac_ref_clk`). `eclk` drives only the ODDRX2F cells, and
`tx_clk`, `tx_clk90` and `sdram_clk` have no load in this netlist. Overuse reached zero on
every seed, and every bitstream packed (1,191,505 bytes on seed 1, not committed). Run times
include placement on a machine shared with other jobs.

    Info:     iter=1 wires=712911 overused=48884 overuse=58317 archfail=NA
    Info:     iter=50 wires=762644 overused=0 overuse=0 archfail=0
    Info: Router2 time 219.08s
    4 of 4 runs meet every clock, hold included

The four seeds had first been routed from the same placements in a second nextpnr process,
with router2 and the same seed after a pre-route script had written each placement out and a
pre-place script had restored it (`--placer sa` moved no cell). Those runs also met every
clock with hold clean on all four seeds, which settled the router before the single-process
runs above:

| Seed | Router2 iterations | Router2 time (s) | `res_clk` | `sys_clk` | `dac_clk` | `usb_clk` | `rx_clk` | `dac_ref_clk` |
|---|---|---|---|---|---|---|---|---|
| 1 | 56 | 614 | 62.16 | 73.97 | 161.06 | 115.62 | 169.00 | 707.21 |
| 2 | 43 | 376 | 79.80 | 68.66 | 164.28 | 118.16 | 168.55 | 702.25 |
| 3 | 49 | 365 | 73.87 | 71.06 | 204.04 | 134.75 | 168.69 | 564.33 |
| 4 | 51 | 388 | 80.49 | 62.31 | 192.27 | 137.06 | 163.51 | 631.31 |

The limit of `res_clk` on seed 1 is a control bit of the timebase that goes to all four
schedulers, from column 97 near the top to column 39 near the bottom:

    Info:   clk-to-q  0.40  0.40 Source u_timebase.hold_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    Info:    routing  8.60  8.99 Net u_timebase.hold_next_TRELLIS_FF_DI_Q[0] (97,20) -> (39,81)
    Info:    routing  4.01  13.19 Net g_port[0].u_queue.head_first_..._LUT4_D_Z
    Info: 0.94 ns logic, 14.66 ns routing

In the two-process run of seed 1 the limit was the release of the `res_clk` domain reset into
a queue flip-flop's LSR input, with 15.40 ns of routing on `rst_res` from (120,47) to (56,91).
On the other seeds the limits of `res_clk` are the queue's head logic and the schedulers (9.1
to 13.2 ns of routing), and those of `sys_clk` the queue's commit and block write enable logic
(9.5 to 13.0 ns of routing). The broadcast nets from one unit to every port (`rst_res`, the
timebase controls) are the paths that grow with the area the design covers, so a register per
port on each of them is the change to make before the units still to come fill the free rows.
The margins on the committed seed (28 % on `res_clk`, 45 % on `sys_clk`) are what the full
netlist must keep.

| Resource | Used | Device |
|---|---|---|
| slices | 25,742 to 25,856 | 41,820 |
| LUT (TRELLIS_COMB) | 40,793 | 83,640 |
| flip-flops | 24,997 | 83,640 |
| EBR (DP16KD) | 106, 104 of them pinned | 208 |
| multipliers (MULT18X18D) | 89, 88 of them pinned | 156 |
| PLLs | 3 | 4 |

| | Base, no floorplan | First floorplan | Second floorplan |
|---|---|---|---|
| fabric flip-flops | 32,729 | 24,997 | 24,997 |
| slices, seed 1 | 27,361 | not written out | 25,792 |
| wire length after placement, seeds 1 to 4 | 512,436 (seed 1) | 291,440 to 301,100 | 252,021 to 254,948 |
| router2 overuse at iteration 5, seed 1 | | 11,904 | 6,008 |
| seeds routed, every clock met | not routed here (1 of 4 in `runs/pnr-final`, router1) | 0 of 4 | 4 of 4 |

![placement, seed 1](placement.png)

`placement.png` is drawn by `scripts/placement_png.py` from the routed JSON of seed 1, in the
colours of the earlier records (resamplers 0 to 3 red, orange, magenta and dark red, queues
blue, schedulers green, DPLL violet, 1588 clock light blue, timebase teal, DAC transmitter
yellow, MAC and parser brown, USB bridge pink, the rest grey).

## Working tree with the CPU and the new units

To see the flow with the units that were being added, `rtl/` of the working tree was copied at
18:10 (on commit a5f2aba, with the CPU, the transmit MAC and the trace unit as they stood
then, tree hash 2392a9bd) and synthesized in the same way (JSON 9c4e1804604ccfca). It has
47,381 LUTs, 27,778 flip-flops, 126 EBR and 93 multipliers, and `flow/floorplan.py` left 5
multipliers and 22 EBR to the placer. `flow/pnr.sh` routed seed 1 in 1,022 s (router2 267 s,
57 iterations) on 29,331 slices (70.1 %), and every clock met with hold clean:

| Clock | `res_clk` | `sys_clk` | `dac_clk` | `usb_clk` | `rx_clk` | `tx_clk` | `sdram_clk` | `dac_ref_clk` |
|---|---|---|---|---|---|---|---|---|
| Achieved (MHz) | 71.27 | 55.03 | 206.40 | 92.79 | 194.59 | 159.67 | 113.03 | 658.33 |
| Target (MHz) | 50.01 | 50.00 | 100.02 | 60.00 | 125.00 | 125.00 | 100.00 | 100.01 |

The `sys_clk` margin fell to 10 %, with the CPU's memory address path as the limit (4.55 ns of
logic, 13.63 ns of routing). Seed 2 of the same netlist stood at one overused wire from
iteration 112 to 183 and was stopped, and seeds 3 and 4 were not run.
`placement-working-tree.png` shows seed 1. This tree is not a committed state, so the run
shows room for the new units, not the release.

## Not met or not checked

The four-seed result is for the units built at commit a5f2aba. The netlist with every unit
was run on one seed only, from an uncommitted working tree. The crossing check of
`flow/crossings.py` was not run on these routed designs, and no I/O budget was computed from
them. nextpnr-ecp5 times the MULT18X18D with its A input register alone as though neither
input were registered, which is pessimistic for the path into that register
(`runs/resampler-ooc`).
