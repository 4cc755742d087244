# Clock crossing check of the routed design

nextpnr-ecp5 times no path between two clocks unless one is derived from the other through logic, so none of the design's crossings is checked by its own timing report. `flow/crossings.py` lists every register-to-register path whose launch and capture clocks differ, in the routed design, and bounds each one.

## Method

The script runs inside nextpnr-ecp5 as its `--post-route` hook. There it writes the routed netlist (cells, pins, nets, the router's delay of every net arc) and the clock constraints to `crossings_graph.json`. nextpnr's Python API gives no cell delays, so the same run also writes an SDF (`--sdf`), which holds nextpnr's own delay of every cell arc, clock-to-output and setup check. The analysis then joins the two, outside nextpnr:

1. Clock nets are traced back through DCCA, ECLKSYNCB and ECLKBUF to their source, so that every register has one clock. CLKDIVF and PLL outputs are clocks of their own.
2. A launch point is a register output with a clock-to-output arc in the SDF (flip-flop Q, EBR and DSP output registers). A capture point is an input with a setup check, together with every connected DI, M, CE and LSR pin of a flip-flop, whether nextpnr times it or not. The control inputs of CLKDIVF, ECLKSYNCB, EHXPLLL and DCCA are capture points too, with the clock that the cell acts on.
3. The set of launch clocks that reach every pin is propagated forward through nets and combinational arcs. Each capture point reached by another clock is searched backwards, and the longest path from every foreign launch register is kept.
4. Each path is classified by its destination and checked against its bound, and the bits of each bus are checked for skew.

The delay of a path is the sum of the following, all at nextpnr's slow corner (the last value of each SDF triple):

| Part | Source | Included |
|---|---|---|
| clock-to-output of the launch register | SDF IOPATH | yes |
| every routed net arc | nextpnr router, checked against SDF INTERCONNECT | yes |
| every combinational cell arc (LUT, carry, mux) | SDF IOPATH | yes |
| setup of the capture register | SDF SETUP or SETUPHOLD | yes, 0 where nextpnr has no check |
| clock network delay at either end | nextpnr router | no, kept only in the bus skew |
| clock uncertainty, jitter, PLL phase | none | no |
| metastability resolution time | none | no |
| minimum delay | SDF, first value of each triple | only on paths with a `minimum` rule, below |

The router delay and the SDF interconnect delay of every arc are compared. When a few of them differ, the larger is used, and when more than 1 % differ, the SDF is taken to belong to another run and the check fails. After the search, every path between two clocks in nextpnr's report must be no longer than the worst path found here for that pair.

## Classes and bounds

| Class | Destination | Bound |
|---|---|---|
| synchronizer | a flop named as a synchronizer stage (`*_sync`, `*_rst_seen`) whose output reaches only one flop of its clock, or an unnamed flop with no clock enable that feeds exactly one flop of its clock through at most two cells | one destination period |
| reset synchronizer | an asynchronous set or reset pin of a flop in `reset_sync`, of a flop named as a synchronizer, or of a flop that loads a constant or the stage before it | one destination period |
| held | a flop matched by a window rule in `flow/crossings_rules.tsv` | the rule's window, one destination period for held values and 30 ns for the ping-pong entries |
| bus | any other register of several bits, or an EBR or DSP input | none, reported as open |
| clock control | a control input of a clock cell | none, reported as open |
| unclassified | a single flop that is none of these, an asynchronous reset from another clock into a flop that is not a synchronizer, or a named synchronizer whose output reaches more than one flop or another clock | fails |

Every bus, grouped by register base name, must also have a skew below one source period, where the arrival of each bit includes its source and destination clock network delays. Synthesis drops the names of many registers in this design, so a register without a name is placed by the always block that makes it (`@rtl/queue/queue_crossing.sv:47`). Such registers are grouped by always block across all instances of the module, and the skew of the group is then an upper bound of the skew of each bus in it.

The script exits with 1 when a bound is broken, a path is unclassified, or a consistency check fails, and with 2 when it cannot run. No crossing at all, a missing or unreadable SDF, a hook that could not read the routed design and an SDF from another run are all failures.

## Reset clears

An asynchronous reset can assert at any instant. The registers that it clears change between two edges of their clock, and each register of that clock that reads them through logic can take the old or the new value at the next edge, independently of the others. That is harmless when the same causes also clear the reading register. When they do not, the reading logic runs on with state that no longer agrees, as in the USB bridge master that waits for an acknowledge that never comes. The check finds every such path on the routed design.

Each asynchronous set or reset net (the LSR of a flip-flop in asynchronous mode) is traced back through logic to its roots, the signals that can make it rise at an instant not tied to the clock of the flops it clears:

| Root | Example |
|---|---|
| a register of another clock | `rst_usb` into `u_usb_bridge.u_crossing_reset` |
| a primary input | the board reset |
| a cell without a timing arc | the LOCK output of a PLL |
| a register of the same clock whose change arrives through the asynchronous set or reset of a further register | `res_hold` through `u_resets.u_res_running` |

The trace passes through the set or reset input of every register of the same clock, because its output follows that input without a clock edge. A register of the same clock that reaches the net through logic alone is not a root, because nextpnr times that path up to the LSR pin, and a reset with no root is not checked further.

From the registers that each rooted reset clears, the check then searches forward through logic to every synchronous input of the same clock: DI, M and CE, an LSR in synchronous mode, and the clocked inputs of block RAM. A reading register is a finding unless each root also asserts its own reset, which is the case when the root lies in the cone of that reset traced back through logic and through the asynchronous set or reset of registers of any clock. A register or block RAM without a reset counts as cleared by the main reset of its clock, the one that clears the most registers of that clock, because its value is used only under the control of registers that that reset clears. Two kinds of reading register are passed over:

- the first stage of a synchronizer (named by a `synchronizer` rule, or a flop without enable that feeds exactly one flop of its clock), which exists to take an asynchronous signal,
- a register that holds no state (no enable, no synchronous clear and no path from its output back to its input). It is reloaded on every edge, so a bad sample lasts one cycle, and the registers that it feeds are checked in its place.

A flag that an asynchronous reset sets and that logic uses as a synchronous clear (`res_rst_seen` in `symbol_queue`) is found in the same way, with the flag as the cleared register.

A path shown safe is recorded in `flow/crossings_rules.tsv` with its reason as a comment on the line or directly above it:

    # reason
    reset_safe  <reset or cleared register>  <reading register>

The first pattern matches a name of the reset net or of every cleared register of a finding, and the second a name of the reading register. A waiver that matches no finding fails the check, and so does one without a reason. Every finding is a row of `resets.csv`, one per bit, and `crossings.md` groups them by reset and reading register. The summary line counts them (`N reset findings, M waived`), and any finding that no waiver covers makes the script exit with 1. The rule ignores the polarity of the logic between a root and the LSR pin, so a root that can only release a reset is still counted.

`flow/crossings.py resets` runs the rule alone on a synthesized netlist, with the arcs of each cell type in place of the SDF, in about 15 s on the whole design.

## Reset clears on the release 1.2 RTL

The rule was run on the RTL of commit a72526c, synthesized (`build/synth/rpd_top.json`, sha256 24ddae38...) and routed on seed 1 with the flow of `make pnr-seeds`, by `flow/crossings.py reload` as `make crossings-seeds` runs it. The crossing paths are as before, and the check fails on the reset rule alone:

    crossings: 4973 paths, 4971 pass, 0 fail, 0 unclassified, 2 open; 7736 reset findings, 0 waived;
    247682 delays compared with the SDF, 20 clock pairs with the nextpnr report

The reload took 106 s, and an `analyze` of its graph and SDF 37 s. `flow/crossings.py resets` on the same netlist reports 7,561 bits of the same readers. Every finding, by the reset that clears:

| Clock | Reset | Root that does not clear the reader | Readers | Bits |
|---|---|---|---|---|
| `sys_clk` | `u_usb_bridge.crossing_rst` and its set input | `rst_usb` synchronizer (`usb_clk`) | `usb_master` (`command_valid` from `read_valid`, `discard` from `crossing_rst`), its answer, the answer FIFO RAM | 370 |
| `sys_clk` | `rst_res` into `res_rst_seen` of the queues | `rst_res` (`res_clk`) | `symbol_queue` pointers and block RAM, `queue_crossing`, `payload_parser` | 2,467 |
| `sys_clk` | `u_resets.u_res_running` set input | PLL B LOCK, `rst_res`, `rst_dac` | `dpll`, `dpll_div`, `payload_parser`, `dac_tx` status, queue RAM, trace records | 1,939 |
| `sys_clk` | `rst_rx` into `u_rx_bridge.u_read_clear` | `rst_rx` (`rx_clk`) | `rx_bridge` read side, `payload_parser`, `symbol_queue` | 1,303 |
| `sys_clk` | `rst_tx` into `u_mac_tx.u_bridge.u_write_clear` | `rst_tx` (`tx_clk`) | `mac_tx` copy, `tx_bridge` RAM and pointer, register slave | 210 |
| `sys_clk` | `u_dpll.u_capture.tx_stopped` and its set input | `rst_tx` (`tx_clk`) | `dpll` | 162 |
| `sys_clk` | `u_resets.u_pllb_unlocked` set input | PLL B LOCK | `stable_count`, `res_hold` | 26 |
| `sys_clk` | `u_trace.sys_side_rst`, `u_trace.sys_sample_rst` | `rst_sdram`, `rst_res` | trace unit record path, register slave | 125 |
| `rx_clk` | `rst_rx` | `phy_clk_present`, `SOFT_RESET` bit 0 (`sys_clk`) | `rgmii_rx_cal`, receive FIFO RAM, receive I/O logic | 315 |
| `sdram_clk` | `u_trace.readout_rst`, `u_trace.sample_rst` and their set inputs | `usb_clk` reset, `rst_res` | `trace_scheduler`, SDRAM requests and status, FIFO RAMs, SDRAM data I/O logic | 637 |
| `res_clk` | `u_trace.res_side_rst` | `rst_sdram` | sample FIFO RAM | 47 |
| `usb_clk` | `u_trace.usb_side_rst` and its set input | `rst_sdram` | `usb_port`, answer FIFO read side, readout count, USB data I/O logic | 135 |

The first row is the hang of the USB bridge. The next two are the `res_rst_seen` and `res_running` paths of PLL B, and the rest have the same structure on the receive and transmit FIFOs, the transmit capture, the trace unit and the calibration. No waiver was added. `u_resets.u_pllb_unlocked` is likely safe, since the flag stays set through the edge after the one at which it can be split and then clears `stable_count` and sets `res_hold` whatever their state, but it is left to the reset mend so that no waiver outlives the path it names.

## Reset clears on release 1.3

Each finding above was mended at its cause, so that a clear read by logic of a clock changes only
at that clock's edges. `rtl/sys/clear_sync.sv` catches the reset in a flop set asynchronously,
which holds even a short pulse until the clear has risen, and passes it through two plain flops
of the reading clock. Where a FIFO's ends would otherwise be cleared at different instants, one
end's clear is derived from the other's.

| Reset | Mend | Commit |
|---|---|---|
| USB bridge `crossing_rst` | `clear_sync`; the `usb_clk` FIFO ends reset from it, the port held until they are released, the master's accept gated by it | 10eb714 |
| `res_running`, `pllb_unlocked`, queue `sys_clear` | `clear_sync` | 3d44190 |
| capture latch `tx_stopped`, receive FIFO read side | `clear_sync` | e2c733b |
| transmit FIFO write side | cleared with the `SOFT_RESET` bit 2 request at a `sys_clk` edge, held by a synchronizer of `rst_tx` | 393908c |
| trace unit, all five clears | `clear_sync`, each FIFO's write end after its read end, the readout side reset with the bridge's port | 04c281e, 8fcc7a7 |
| `rst_rx` into the calibration, receive FIFO write side | the receiver and the write side see `rst_rx` through `clear_sync` in `rx_clk` | fcb6a5a, cc0659e |

`flow/crossings.py resets` on the synthesized netlist went from 1,548 findings (after the trace
unit's first mend) to 0 findings and 98 waived, and on the route of 8fcc7a7 every seed gave
`0 reset findings, 114 waived` (the routed netlist names more bits). The waivers of
`flow/crossings_rules.tsv` are of three kinds:

| Waiver | Reason | Holds for |
|---|---|---|
| catch flops of `clear_sync` (`u_pllb_unlocked`, trace `u_sample_clear`, `u_usb_side_clear`) | read only by their own synchronizer | any routed delay |
| the sample FIFO's block RAM write port | both pointers are reset, so a word written in that edge is never read before it is written again | any routed delay |
| the `usb_clk` ends of the bridge FIFOs, the write pointers of the trace FIFOs | a partial step in the edge at which the feeding registers are cleared reaches the reader only after its clear | a reset reaching the catch flop within one period of the reading clock |

The last kind rests on a route that nextpnr does not time as a path to a data pin, but the check
bounds the route of each reset to its catch flop by one period as a reset synchronizer: the
longest on 8fcc7a7 is 10.01 ns against 20 ns (seed 3), and `rst_usb` reaches the bridge's catch
flop in 1.33 ns on seed 1. What is not bounded is the difference between that route and the route
of the same reset to the registers that it clears directly.

## Commands

    # route and check in one step
    python3 flow/crossings.py run --json build/top/synth-c/rpd_top.json --lpf constr/rpd_top.lpf \
      --rules flow/crossings_rules.tsv --out build/crossings/full-c -- --placer static --router router2 \
      --threads 1 --seed $(cat flow/seed)

    # check a design routed elsewhere, from its routed JSON and report
    python3 flow/crossings.py reload --routed build/top/pnr-a-1/routed.json --report build/top/pnr-a-1/report.json \
      --netlist build/top/synth/rpd_top.json --rules flow/crossings_rules.tsv --out build/crossings/top-a-1

    # every seed of make pnr-seeds, each into build/pnr-N/crossings
    make crossings-seeds

    # the reset clear rule alone, on the synthesized netlist
    python3 flow/crossings.py resets --netlist build/synth/rpd_top.json --rules flow/crossings_rules.tsv \
      --out build/crossings/resets

    # self-test and planted faults
    make -C tests/unit/crossings test
    make -C tests/unit/crossings mutants

The run recorded here was nextpnr-ecp5 with the arguments of the top-level place and route (`--85k --package CABGA554 --speed 8 --lpf constr/rpd_top.lpf --placer static --router router2 --threads 1 --seed 1`, the committed seed) plus `--post-route flow/crossings.py` and `--sdf`, on the synthesized netlist `build/top/synth-c/rpd_top.json` (sha256 b448d9ce...), followed by

    python3 flow/crossings.py analyze --graph build/crossings/full-c/crossings_graph.json \
      --sdf build/crossings/full-c/routed.sdf --netlist build/top/synth-c/rpd_top.json \
      --report build/crossings/full-c/report.json --rules flow/crossings_rules.tsv --out build/crossings/full-c

router1, the default of `flow/pnr.sh`, had not finished routing the previous netlist after 37 minutes, so router2 was used, as in the top-level runs of the next netlist. The tree was commit 6113f29 with uncommitted files, among them every file of this check, and `rtl/queue/symbol_queue.sv`, `rtl/timing/dac_timebase.sv` and `rtl/timing/dpll.sv` had changed after that netlist was synthesized. nextpnr met every clock (sys_clk 79.2 MHz, res_clk 73.2 MHz, dac_clk 127.7 MHz, rx_clk 173.9 MHz). Placement and routing took 19 minutes, and the analysis 43 s.

## Results

    crossings: 3623 paths, 3621 pass, 0 fail, 0 unclassified, 2 open; 180910 delays compared with the SDF,
    9 clock pairs with the nextpnr report

| From | To | Paths | Destination cells | Worst delay (ns) | Least margin (ns) | Status |
|---|---|---|---|---|---|---|
| dac_clk | sys_clk | 3 | 3 | 2.313 | 17.687 | pass |
| dac_ref_clk | sys_clk | 1 | 1 | 0.937 | 19.063 | pass |
| res_clk | dac_clk | 263 | 132 | 1.924 | 9.084 | pass |
| res_clk | eclk | 2 | 2 | 0.821 | no bound | open |
| res_clk | sys_clk | 191 | 191 | 7.140 | 12.860 | pass |
| rx_clk | sys_clk | 13 | 13 | 1.624 | 18.376 | pass |
| sys_clk | dac_clk | 2 | 2 | 2.221 | 7.777 | pass |
| sys_clk | dac_ref_clk | 2 | 2 | 7.678 | 2.321 | pass |
| sys_clk | res_clk | 3130 | 175 | 3.974 | 16.024 | pass |
| sys_clk | rx_clk | 16 | 14 | 4.233 | 3.767 | pass |

The worst path of every pair equals the one in nextpnr's report to the picosecond, except `sys_clk` to `rx_clk`, where the SDF gives 17 ps more than the router on one LSR arc and the larger is used (4.233 against 4.216 ns). Two of the 180,910 arcs differ in this way, both on the asynchronous reset of a reset synchronizer. The least margin is the reset of the `dac_ref_clk` domain, routed from `sys_clk` across the device (7.678 ns against 10 ns).

The table of every bus is in `summary.md` next to this record, and the table of every path is `build/crossings/full-c/crossings.csv`, which is not kept. No path breaks its bound and none is unclassified. The two open paths are the controls of the edge clock: the CLKDIVF reset from `u_clocks.eclk_div_reset` (0.821 ns) and the ECLKSYNCB stop from `u_clocks.eclk_stop` (0.529 ns), both launched by `res_clk`. The architecture asks for a bounded routed delay on the first, but gives no bound, so the figure is reported and not checked.

| Crossing of the architecture | Found in the netlist as | Worst (ns) | Bound (ns) |
|---|---|---|---|
| `rx_clk` to `sys_clk`, receive FIFO | write Gray pointer, 10 bits, `@rtl/mac/rx_bridge.sv:186`, skew 0.312 | 1.372 | 20, skew 8 |
| `rx_clk` to `sys_clk`, timestamp toggle | not found | | |
| `sys_clk` to `tx_clk`, `tx_clk` to `sys_clk` | not found | | |
| `sys_clk` to `res_clk`, queue handshakes | commit held count (32 bits) and request and acknowledge synchronizers of `queue_crossing` | 1.750 | 20 |
| `sys_clk` to `res_clk`, control registers | `EARLY_LIMIT` crossing not found | | |
| `res_clk` to `sys_clk`, queue levels and status | release held count and address (88 bits) and their synchronizers, event counts not found | 1.971 | 20 |
| `sys_clk` to `res_clk`, new ratio | `msg_ratio_held`, `msg_sum_low`, `msg_hold_held` and the rest of the message (45 bits), `toggle_sync` | 3.974 | 20 |
| `res_clk` to `sys_clk`, message acknowledge | `u_dpll.ack_sync` | 1.398 | 20 |
| `res_clk` to `dac_clk`, samples | ping-pong read register, 131 bits, `@rtl/dac/dac_tx.sv:118`, and `select_sync` | 1.924 | 30 |
| `dac_clk` to `sys_clk`, capture strobe | `u_dpll.cap_sync` | 2.313 | 20 |
| `res_clk` to `sys_clk`, captured time | `cap_time` and `cap_k` into the DPLL latch, 90 bits, `@rtl/timing/dpll.sv:299` | 1.944 | 20 |
| `dac_ref_clk` to `sys_clk`, loss detector | `u_dac_monitor.monitor_sync` | 0.937 | 20 |
| `res_clk` to `sdram_clk`, `sys_clk` to `sdram_clk` | not found | | |
| `usb_clk` to `sys_clk` and back, `sdram_clk` to `usb_clk` | not found | | |

The crossings of `tx_clk`, `sdram_clk` and `usb_clk` are absent because the MAC transmitter, the SDRAM controller, the trace unit and the USB bridge are stubs in this netlist, and `tx_clk` and `sdram_clk` drive no logic. The timestamp toggle, the `EARLY_LIMIT` crossing, the event count crossing and the status synchronizers of the DAC transmitter (`aligned_sync`, `realign_sync`) are in the RTL but not in the netlist. Both masters of the register bus are tied off in `rpd_top` (no USB bridge, no CPU), so nothing ever reads or writes a register, and synthesis removes every register, and every crossing, that only the register interface uses.

The netlist also holds crossings that the architecture's table does not list: the read Gray pointer of the receive FIFO from `sys_clk` to `rx_clk` (10 bits, 1.582 ns, skew 0.524 ns), the PHY clock presence synchronizer `rx_monitor_sync` (`rx_clk` to `sys_clk`), and the reset synchronizers between every pair of domains (`u_resets.*`, `rst_*_seen`, `wr_clear`, `u_res_running`). All are inside their bounds.

## Other runs

The same check was run with `reload` on two routed designs of the top-level place and route. `pnr-a-1` is router1 with seed 1 on the earlier netlist `build/top/synth/rpd_top.json`. `pnr-d-4` is router2 with seed 4 on the newer netlist `build/top/synth-d/rpd_top.json` (sha256 40ed45c1..., synthesized from commit 8e63408 with uncommitted files). Both hold the same 3,623 paths, every bounded one inside its bound, and the same two clock controls open.

A reloaded design is timed a little pessimistically. nextpnr splits each CCU2C into two cells when it packs, and in its own run it times the carry of the second half as 0 ps (FCI to FCO) and 293 ps (FCI to F). A design read back from its routed JSON is not packed again, and its SDF gives that half 56 ps and 328 ps. The worst path of every pair equals nextpnr's report except where it runs through a carry chain, which is `sys_clk` to `res_clk` in both runs (4.307 against 3.19 ns in `pnr-a-1`, 4.739 against 3.62 ns in `pnr-d-4`, through the 44-bit adder of the DPLL message). In `pnr-a-1`, 6 arcs also have a larger SDF delay than the router, all on reset synchronizer LSR pins, and in `pnr-d-4` none.

| Pair | `pnr-a-1`, reload (ns) | `full-c`, own run (ns) | `pnr-d-4`, reload (ns) | Bound (ns) |
|---|---|---|---|---|
| dac_clk to sys_clk | 1.445 | 2.313 | 2.278 | 20 |
| dac_ref_clk to sys_clk | 0.778 | 0.937 | 0.937 | 20 |
| res_clk to dac_clk | 1.654 | 1.924 | 1.949 | 30 |
| res_clk to eclk | 1.102 | 0.821 | 1.289 | none |
| res_clk to sys_clk | 3.101 | 7.140 | 4.779 | 20 |
| rx_clk to sys_clk | 1.437 | 1.624 | 1.563 | 20 |
| sys_clk to dac_clk | 1.366 | 2.221 | 3.387 | 10 |
| sys_clk to dac_ref_clk | 3.882 | 7.678 | 3.908 | 10 |
| sys_clk to res_clk | 4.307 | 3.974 | 4.739 | 20 |
| sys_clk to rx_clk | 3.589 | 4.233 | 3.692 | 8 |

The worst path of a pair moves by several nanoseconds between runs, mostly on the long reset routes (`rst_sys` to the `dac_ref_clk` reset synchronizer, the queue reset into `res_rst_seen`), while the data crossings stay under 5 ns. An own run of `synth-d` with the committed seed and `--post-route`, with the same arguments as `pnr-d-1`, did not converge and was stopped after 58 router2 iterations with 3,880 overused wires, still rising, 75 minutes after its start. The top-level run `pnr-d-1` with the same arguments followed the same course.

## Release run on commit f631050

`make pnr-seeds` ran `flow/crossings.py reload` on all four seeds of the fourth release route
of f631050 (`runs/pnr-release`, made in a checkout of 8023f54 with the same RTL, constraints and
flow): 4,936 crossing paths on every seed, 4,934 within their bounds, none failing or
unclassified, the same two clock controls open, 245,068 router delays agreeing with the SDF and
20 clock pairs of nextpnr's report no longer than the worst path found. The timestamp crossings,
in ns, limits with the clock skew of the pair:

| Path | Limit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `u_dpll.u_capture.event_toggle` to `event_sync[0]` | 10 | 0.914 | 1.130 | 1.130 | 0.971 |
| `u_dpll.u_capture.sys_parity` to `parity_sync[0]`, latest | 3.5 | 0.988 | 1.365 | 1.163 | 1.162 |
| the same, earliest (minimum 0.5) | | 0.592 | 0.926 | 0.747 | 0.739 |
| SFD and frame-end toggles of `rgmii_tx` into `mac_tx` | 4 | 1.601, 1.586 | 1.974, 1.846 | 2.099, 1.893 | 2.099, 2.099 |
| `sfd_toggle` to `u_parser.sfd_sync[0]` | 1.87 | 1.146 | 0.941 | 1.018 | 1.194 |

The receive toggle's 1.87 ns is the limit within which receive timestamps keep their bound
(specification, Timestamp reference point); the rule was 2 ns on 316e1aa.

## Release run on commit 316e1aa

`flow/crossings.py reload` on seed 1 of the run on commit 316e1aa in `runs/pnr-release`, the
first release route with `res_clk` routed, found 4,936 crossing paths: 4,934 within their
bounds, none failing or unclassified, and the same two clock controls without a bound (the
CLKDIVF reset, 0.837 ns, and the ECLKSYNCB stop, 1.102 ns, both from `res_clk`). The 72 more
paths than on 422616c are the delay trim's held values, which the held-value rule of the queue's
settings covers. 247,017 router delays agreed with the SDF, and every one of the 20 clock pairs
in nextpnr's report was no longer than the worst path found here.

| Path | Limit (ns) | Arrival, 316e1aa (ns) |
|---|---|---|
| `u_dpll.u_capture.event_toggle` to `event_sync[0]` | 10 | 0.937 |
| `u_dpll.u_capture.sys_parity` to `parity_sync[0]` | 3.5 | 0.956 |
| SFD and frame-end toggles of `rgmii_tx` into `mac_tx` | 4 | 2.005, 1.712 |
| `sfd_toggle` to `u_parser.sfd_sync[0]` | 2 | 1.321 |

Seeds 2 to 4 of that run were not checked for crossings.

## Minimum arrival of the parity sample

The capture latch finds the phase of `tx_clk` from `u_dpll.u_capture.sys_parity`, which must reach
`parity_sync[0]` between 0.5 and 3.5 ns after its `sys_clk` edge (specification, Capture latch). The
limit rule bounds the latest arrival. A `minimum` rule now bounds the earliest one:

    minimum  u_dpll\.u_capture\.parity_sync\[0\]  0.5ns

For every path that such a rule names, the script takes the shortest path from the launch register
to the capture pin and computes

    minimum arrival = source clock tree (min) + clock-to-output (min) + nets and cells (min)
                      - hold time of the capture pin (max) - destination clock tree (max)

and fails the path when it is below the rule. The minimum delays are the first value of each triple
in the SDF that nextpnr writes in the same run, the hold time is the last value of the hold triple
of the capture pin, which is the figure that nextpnr's own hold check uses (`runs/hold`), and the
destination tree is the router's delay. A `limit` or `minimum` rule that names no path fails the
check, and so does a path for which the SDF lacks one of these figures. The maximum side adds the
setup time to the arrival in the same way, so both ends of the window are taken conservatively.

`flow/crossings.py` ran with these rules on the four seeds of the release route of 316e1aa in
`build/rel3`, seed 1 with `analyze` on the graph and SDF of the earlier reload and seeds 2 to 4 with
`reload`, writing to `build/routedchecks`. `make crossings-seeds`, which runs the same reload on
every seed of a `make pnr-seeds` build, was run on seeds 3 and 4 of that route through links and
gave the same tables, and it failed on a seed without a routed design. Every seed passes, with the
same counts as before, 4,934 of 4,936 paths in bound, none failing or unclassified and the two clock
controls open:

| Seed | Clock-to-output (ns) | Net, min to max (ns) | Hold (ns) | Clock trees (ns) | Minimum arrival (ns) | Latest arrival (ns) | Window (ns) |
|---|---|---|---|---|---|---|---|
| 1 | 0.329 | 0.463 to 0.561 | 0.231 | 0 and 0 | 0.561 | 0.956 | 0.5 to 3.5 |
| 2 | 0.329 | 0.510 to 0.623 | 0.231 | 0 and 0 | 0.608 | 1.018 | 0.5 to 3.5 |
| 3 | 0.329 | 0.772 to 0.914 | 0.231 | 0 and 0 | 0.870 | 1.309 | 0.5 to 3.5 |
| 4 | 0.329 | 0.463 to 0.561 | 0.231 | 0 and 0 | 0.561 | 0.956 | 0.5 to 3.5 |

The other limited paths on seeds 2 to 4, which were not checked for crossings before: event toggle
0.936, 0.785 and 0.937 ns against 10 ns, receive SFD toggle 0.908, 0.956 and 1.126 ns against 2 ns,
and the worst transmit toggle 1.548, 1.808 and 1.867 ns against 4 ns.

The least margin is 61 ps, on seeds 1 and 4, and it is nextpnr's margin only. nextpnr's minimum
delay is the low value of the speed grade 8 tables of the Project Trellis database, which the
database took from the vendor's SDF triples: for a cell the minimum of its arc, for a net the sum of
the minimum pip-class delays with their fanout terms along the routed pips, which nextpnr's chip
database import scales by 1.1 as it scales the maximum (this was read in the nextpnr source, not
confirmed for the installed 0.11.1). It is not a fast process, voltage and temperature corner, which
nextpnr-ecp5 does not have. Above all it leaves out the clock trees. Both global clock arcs of this
path are 0 ps in the SDF, so neither the insertion delay of the `sys_clk` and `tx_clk` trees, nor
the skew between these two outputs of PLL A and their distribution, nor the PLL's static phase error
and jitter is in the figure, and the specification's window counts that skew. The check therefore
shows that the routed data path meets the minimum in nextpnr's model, not that the window holds on
the device. A tree skew of more than 61 ps that delays `tx_clk` against `sys_clk` would put seeds 1
and 4 below it.

The check was chosen over taking the transmit timestamp with the capture latch's method, which would
remove the transmit timestamp's 4 ns condition. The capture latch keeps its own parity sample
whichever way the transmit timestamp is taken, so its 0.5 ns minimum needs this check in any case,
and a second latch would only move the transmit timestamp from a 4 ns arrival to the same parity
window. The check needs no change to the RTL that the release route was made on, and it runs on
every seed of every route. The latch method for the transmit timestamp was not built.

The check was seen to fail on a constructed case and on planted faults of the script. In the
self-test case below, the parity goes straight from its `clk_a` flop to its first `clk_b` flop in
the variant with faults (minimum arrival 0.409 ns, below the case's minimum of 1 ns and below 0.5 ns
as well), and through a chain of twelve kept gates, which synthesis packs into six LUTs, in the good
variant (1.631 ns). The case uses 1 ns so that a different placement of the direct path cannot pass
it.

## Release run, every unit

`flow/crossings.py reload` on seed 1 of `runs/pnr-release` (netlist of commit ec132a1, routed on
the committed seed) found 4,864 crossing paths: 4,862 within their bounds, none failing or
unclassified, and the two clock controls without a bound (the CLKDIVF reset, 1.236 ns, and the
ECLKSYNCB stop, 1.382 ns, both from `res_clk`). Before the rules below were added, the same run
left 588 paths open, all of them held values of the capture latch and the trace unit. The same
check on seed 1 of the run on commit 422616c gave the same counts, 4,862 of 4,864 in bound and
the two clock controls open; `summary.md` is the table that the script wrote for that run.

The rules gained two things for the new units:

- Window rules for the held values of the capture latch (read in `sys_clk` one cycle after the
  event toggle has passed two flops) and of the trace unit (held records, control values, status
  copies and the readout request), each with one destination period.
- A `limit` rule, which tightens the bound of the paths it names and compares the arrival, that
  is the path delay plus the source clock network delay less the destination clock network delay
  as the router gives them, because the routed delay of these toggles enters the time they give.

| Path | Limit (ns) | Arrival, ec132a1 (ns) | Arrival, 422616c (ns) | Reason |
|---|---|---|---|---|
| `u_dpll.u_capture.event_toggle` to `event_sync[0]` | 10 | 1.383 | 1.262 | distance table of the capture latch (Capture) |
| `u_dpll.u_capture.sys_parity` to `parity_sync[0]` | 3.5 | 0.914 | 1.166 | upper end of the 0.5 to 3.5 ns arrival window |
| SFD and frame-end toggles of `rgmii_tx` into `mac_tx` | 4 | 1.546, 1.280 | 1.479, 1.543 | transmit timestamp term of 24 to 40 ns |
| `sfd_toggle` to `u_parser.sfd_sync[0]` | 2 | 0.943 | 0.941 | the receive budget's allowance |

The limit rule was seen to fail once: with the receive limit set to 0.5 ns, `analyze` on the
same graph and SDF reported 1 fail and exited with status 1. The clock network delays that the
router gives for two global clocks came out equal at both ends of every limited path, so the
arrival equals the path delay. nextpnr models no skew between the trees of two PLL outputs or
between a PLL output and the `rx_clk` pin's global, so that skew is not in these figures. The
lower end of the parity window (0.5 ns) is a minimum delay and is not checked, as no minimum
delay is.

## Self-test

`tests/unit/crossings/selftest.py` synthesizes `tests/cases/crossings/crossing_case.sv` twice and routes it on the LFE5U-85F in CABGA554 with `clk_a` at 100 MHz and `clk_b` at 62.5 MHz. The design holds a request and acknowledge pair, a 4-bit Gray counter, an unnamed two-flop synchronizer, an 8-bit held value and a 16-bit sum of it taken through a carry chain, a reset synchronizer released from the other clock, and a DCCA enabled from the other clock. The variant with faults adds a chain of 160 logic levels in front of a synchronizer (24 ns against 16 ns), a held bus with one bit behind that chain (skew 22 ns against 10 ns), a control bit read by two flops without a synchronizer, a flop reset from the other clock, and a synchronizer whose first stage is read by a second flop.

The test checks the class and status of every bus against `tests/cases/crossings/expected.tsv` and that no other crossing appears, the exit status of both variants, and that the worst path of each clock pair of the good variant equals nextpnr's report. It checks that a design with one clock, a missing SDF, a failed hook, a missing API call, an SDF of another run, a longer path in the nextpnr report and a malformed rule file all fail, that one SDF arc above the router delay is used, and that a reloaded design gives the same table with delays no shorter.

Both variants also hold a parity toggle of `clk_a` sampled by `parity_sync` in `clk_b`, with a
`minimum` rule of 1 ns in the case's rules. The variant with faults must fail on that minimum alone
(its delay is inside its bound), and the good one must pass with its minimum arrival below its
latest arrival. Raising the minimum of the parity net in the SDF to its maximum must raise the
minimum arrival by exactly that amount and leave the delay alone, and a `minimum` rule that names
no path must fail. It prints 47 passed, 0 failed, in about 35 s.

`tests/unit/crossings/mutate.py` plants fourteen faults in copies of the script (bound ignored, no-crossing check removed, SDF comparison disabled, API check removed, reset pins not classified, skew ignored, reload clocks dropped, report comparison disabled, clock controls ignored, structural synchronizer test loosened, cell delays scaled by 1.1, minimum compared with its negative, the last value of each triple taken as the minimum, a rule that names no path let through), runs the self-test on each, and requires it to fail. All fourteen are caught. Every expectation of `expected.tsv` was also seen to fail with its status inverted (18 of 18 before the parity case, and the two parity lines since).

## Not checked

- Minimum delays, except on the paths that a `minimum` rule names (the parity sample of the capture latch). A hold violation between unrelated clocks is not meaningful, but no bound protects a held value from a new value that arrives early.
- Metastability resolution time and MTBF of the synchronizers.
- Paths from input pins and PLL lock outputs into reset synchronizers (`board_rst_n`, `~plla_locked`, `~pllb_locked`), which have no launch register.
- Crossings through LUT RAM, whose contents are not a timing node in nextpnr. In this netlist every one of the 500 LUT RAM cells is read, within two cells of logic, only by flops of its write clock.
- The windows of held values come from rules that name source files, so any new crossing between registers of `queue_crossing.sv`, of `dpll.sv`, `capture_latch.sv` and `dac_timebase.sv`, of `dac_tx.sv`, or of the trace unit that is not a synchronizer takes the window of the existing one without review.
- Skew between the clock trees of two PLL outputs, which the limits and the minimum would need and nextpnr does not model. The global clock arcs are 0 ps in its SDF.
- Instance names of registers without names, which makes the skew of those groups an upper bound.
- The phase of the ping-pong read against the write, which rests on `res_clk` and `dac_clk` coming from one PLL and is not visible in the routed delays.
