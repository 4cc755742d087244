# Top-level testbench

The testbench runs `rpd_top` under Verilator 5 with a model of the board around it and compares
every sample at the LVDS pins bit for bit with the model in `model/`, which it reaches through
DPI-C (`dpi/tb_scoreboard.cpp`). Where a result depends on the phase of two unrelated clocks, the
testbench reads the decision from the design, checks that it is legal, gives it to the model and
requires everything else to match exactly.

## Running

| Command in `tb/` | Runs |
|---|---|
| `make ci` | the set in `tests/cases/ci.list`, capture interval 1,000 slots |
| `make t_smoke` | one test of that set, by name |
| `make full` | the set in `tests/cases/full.list`, capture interval 25,000 slots |
| `make trace-full` | `t_trace_full` alone at the CI capture interval, about 0.33 s of simulated time |
| `make ptp-lock` | `t_ptp_lock` alone at the CI capture interval with the scaled firmware of the section below |
| `make coverage` | the CI set with line coverage, then a summary per RTL file against 90 %, failing unless every line of the files in `tests/cases/coverage_files.list` is covered or named in `tests/cases/coverage_exclusions.tsv` |
| `make icarus` | four-state check of every top-level output after reset under Icarus |
| `make netlist` | `t_smoke` with the synthesized netlist beside the RTL |
| `make lock-path` | `t_ptp_lock` on the timing path alone at the design's constants, up to `LOCK_STEP` and `LOCK_LIMIT_US` |
| `make lock-path-ci` | the same bench cut short to 14 ms of simulated time, in `tests/cases/lock_path_ci.list` |

`BUILD`, `MODEL_BUILD`, `JOBS` (Verilator), `TEST_JOBS` (tests in parallel) and `TIMEOUT` (wall
seconds per test) can be set on the command line. Each test prints what it checks, one `checked:`
line per group of checks and then `PASS name` or `FAIL name`. The runner prints one line per
test and ends with `N passed, N failed`. It exits non-zero on any failure, on a simulator that did
not build, on a test without its result line and on any assertion of the design.

A test list line holds the test name, its seed and its limit of simulated time in microseconds,
and may hold its expected wall time in seconds, by which the runner starts the longest tests
first, or `not_run` and a reason, for a test that cannot finish within the runner's limit and is
reported at once as failed.
A test can also be run by hand from the checkout, for example
`build/tb/ci/Vrpd_tb +test=t_r6_pointer_race +seed=15 +limit_us=16000`. Adding `+trace_port=1
+trace_from=67860 +trace_to=67900` prints the scheduler events of the model and of the design for
one port over a range of slots.
With 1,000 slots per capture the DPLL gain `KF` becomes 17,179,870 (2^40 / (64 x 1,000), rounded),
and acquire takes about 2.7 ms of simulated time. The test output says when the interval is short.

## Board

| Model | Behaviour |
|---|---|
| Oscillator | 25 MHz at +12 ppm |
| PHY | 125 MHz receive clock at -37 ppm; RGMII data centred between the clock edges, because the PHY adds the receive delay; preamble, SFD and a gap of 12 bytes around every frame. `+rx_insertion_ps=` delays RXC against the data and stands for the `rx_clk` tree insertion, and `+rx_setup_ps=` and `+rx_hold_ps=` bound a data valid window around each edge, outside which the lines that change carry pseudo-random values; the defaults leave every CI log as it was |
| Head end | frames from the model's frame builder, queued ahead of their launch time; bursts of a stream continue each other exactly |
| DAC card | samples the data and frame pairs on both edges of the forwarded clock, one sample per frame bit, checks the sample period (40 ns within 300 ppm) and hands the 16 bit times to the scoreboard |
| DAC clock | 100 MHz at the offset of each test, with drift, and can be stopped |
| USB bridge chip | `usb_host.sv`: CLKOUT at 60 MHz +21 ppm, synchronous 245 FIFO mode, outputs changing 1.0 to 7.15 ns after CLKOUT at random, `usb_d` driven 9.5 ns after `usb_oe_n` falls, the FPGA's outputs seen 4.8 ns after their edge; the host's data pause for 1 to 8 cycles and TXE# goes high for 1 to 48 cycles at random |
| MDIO PHYs | `mdio_phy.sv`: two clause 22 PHYs at addresses 1 and 5, answering reads 0 to 300 ns after the rising edge of MDC, checking MDC, the frame fields and that the station releases MDIO in a read |
| Register master | the host behind the bridge chip: every register access is a command of the USB command protocol |
| SDRAM | `sdram_model.sv`: 256 Mb x16 SDR SDRAM, read data 7 ns after the clock edge, every command checked against its timing |
| Grandmaster | simulation time plus 1,700,000,000 s |
| PTP grandmaster | `ptp_grandmaster.sv` on the PHY model: two-step Sync and Follow_Up, Announce, Delay_Resp to every Delay_Req, with a configurable link delay, asymmetry and time offset; used by the PTP tests |
| RGMII transmit monitor | `rgmii_tx_monitor.sv`: decodes the design's transmit pins and checks preamble, SFD, padding, FCS and gap |

Except in the PTP tests, the testbench plays the PTP slave. It first holds the CPU by writing 1 to `CPU_CONTROL`, because the
firmware owns `CONTROL` and the 1588 clock. It sets `RATE_ADJ` for the oscillator
offset, loads the 1588 clock with `TOD_SET`, measures the offset at a `sys_clk` edge, removes it with
`TOD_STEP` and then sets `PTP_VALID` and `PTP_LOCKED`. The value of the 1588 clock in the cycle after
a `sys_clk` edge is taken as the time of that edge.

## Checks

| Check | Rule |
|---|---|
| Pins | every sample equals the model framer's bit pattern of the four port outputs of one slot; the slot to pin delay stays within 2 ns of the value found at alignment |
| Timebase | `tb_time`, `tb_ratio`, `tb_hold` and `tb_slot_count` in every slot; `cap_time` and `cap_k` after every capture |
| DPLL | every message equals the model DPLL's; mode and lock at every capture |
| Scheduler | launches, drops, underruns and grid violations in the model's slots, at one fixed offset per kind |
| Counters | port and MAC counters at the end of the tests that keep their counters |
| Launch to pin | for every launched burst, the pin time of phase 11 less its tag, in grandmaster time, is 4,000 ns within 40 ns |
| 1588 clock | offset to the grandmaster after setting and after steps |

Pins are aligned to the model by the first eight non-zero samples after every reset of
`res_clk`, which must match exactly one run of slots.

## Decisions taken from the design

| Decision | Observed at | Legal when |
|---|---|---|
| Slot in which a DPLL message is applied | `u_timebase` against `u_dpll.msg_toggle` | 20 to 200 ns after the toggle, with T, r and hold of the message in that slot |
| Commit or full drop of a frame | `q_commit` and `q_full_drop` of `rpd_top` | within 4 us of the frame's end; a full drop only if the frame does not fit with the releases 2 us before its end, a commit only if it fits with those 2 us after |
| First slot that sees a descriptor | `g_port[p].u_port.u_sched.obs_desc_seen` | after the commit, and within 2 us of the commit or of the port's last launch or drop; the descriptor is seen in the slot whose first cycle it shares |
| 1588 time latched for a capture | `u_dpll.obs_dispatch` with `latch_sec`, `latch_ns`, `latch_time`, `latch_k`, `ptp_valid`, `ptp_locked`; `u_dpll.obs_step` for a reported step | within 4 us of the capture slot, with `T_cap` and `k` of the timebase model |
| Frames near a reset | reset windows of the test | a frame that overlaps the window leaves no trace; one that ends up to 4 us before it or starts up to 2 us after the domains run again may be kept or lost |

A frame that may be kept or lost is matched to the next commit only while that commit fits its
end; this is exact unless two such frames of one port end within the commit latency.

## Rules taken where the interface reference is silent

- A frame cut by `RX_ER` or by a drop of `RX_CTL` counts in `CRC_ERRORS`, as the frame builder
  of the model classifies it.
- At most two PTP frames wait in the PTP receive buffer in any test, because its depth is not
  given.
- The model does not follow the frames that the parser counts in `RESET_DROPS` while the queues
  are in reset, so `t_reset_res_soft` and `t_reset_res_pllb` compare no counters, and `t_reset_rx`,
  whose reset cuts a frame, compares only the port counters.
- The port counters are compared against the model from the last time the testbench cleared them
  by writing.

## Tests

| Test | Scenario |
|---|---|
| `t_smoke` | acquire, then four streams of full frames 150 us ahead |
| `t_frames` | short and full frames, padding, bad FCS, `RX_ER`, frames cut by `RX_CTL`, every format error, other EtherTypes and PTP frames, back to back with the minimum gap |
| `t_reset_rx` | `SOFT_RESET` of `rx_clk` mid-frame, a frame starting in the first cycle after it |
| `t_reset_sys` | board reset mid-traffic in the last bit time of a sample, no access acknowledged in reset, a read sent during the reset dropped by the bridge without an answer |
| `t_reset_res_soft`, `t_reset_res_pllb` | `res_clk` and `dac_clk` reset by `SOFT_RESET` and by a 2 us PLL B unlock, a register read in the first cycle after it |
| `t_reset_tx` | `tx_clk` reset inside a frame: frame cut, counters, rejected starts, the next frame and its timestamp |
| `t_reset_sdram` | `SOFT_RESET` of `sdram_clk` in a capture with records on; 16 reads of the trace window sent in one transfer with the reset, at least one acknowledged in it, the SDRAM initialized again, the capture interrupted, the ring restarted with the records given since |
| `t_reset_usb` | `usb_clk` reset by `SOFT_RESET` and by a 1 us PLL C unlock while a batch of 40 commands streams in; accesses and answers are prefixes of the batch, a write sent in the first cycle after the reset is dropped by the flush, the host sends the rest again |
| `t_trace_capture` | 600 us capture of port 2 with records on: stored samples are one unbroken run of the port's resampler output, records equal the DPLL's, both areas read back with the trace read command, SDRAM efficiency |
| `t_trace_stale` | 200 us capture of port 1, then a trace read of 8 KB cut by a PLL C unlock while one of its bursts waits for the SDRAM controller, so that the burst runs stale: the host receives only bytes of the bursts taken before, the next trace read from a new `READ_ADDRESS` and the one after it return the SDRAM's bytes; the test fails unless the trace unit dropped a burst as stale |
| `t_trace_full` | as `t_trace_capture`, until the sample area is full (0.315 s at 100 MB/s), with the ring read through the bridge every 20 us; in `full.list` and `make trace-full` |
| `t_dac_loss` | DAC clock stopped for 5 us twice, with CLKDIVF starting on each parity |
| `t_r1_boot_step` | 1588 clock stepped from zero by the whole offset, then by 3 us in track and back |
| `t_r1_holdover_step` | 1588 clock 3.6 ms off while tracking, holdover, then stepped back and locked |
| `t_r2_loss_in_holdover` | DAC clock lost for 5 us in holdover |
| `t_r5_full_lead` | 1 ms lead with back-to-back full frames on four ports |
| `t_r6_pointer_race` | commits and late drops meeting reads near empty, commits and full drops near full |
| `t_holdover` | PTP lost and regained |
| `t_ppm` | DAC clock at +100 ppm and at -100 ppm |
| `t_pllb_glitch` | PLL B unlocked for 300 ns |
| `t_early_burst` | a burst tagged 37 s ahead, then one on time |
| `t_holdover_drift` | holdover while the DAC clock drifts by 2,000 ppm/s |
| `t_grid_gap` | off-grid bursts 10 and 30 sample periods after the previous one, and one at 22.5 |
| `t_delay_trim` | `DELAY_TRIM` reset value, bits 31:16 and storage per port; the same bursts at the same launch times on four ports with trims of 0, +0.25, -0.5 and +0.49998 samples, latency `LATENCY_NS` plus trim; at the pins, trims of +0.25 and -0.5 equal to tags moved by +40 and -80 ns; a write while a burst plays changes only the next burst; trims raised by 0.25, lowered by 0.5 and lowered by 0.99998 between bursts that continue each other, with the grid violations and the late drop that follow |
| `t_delay_trim_reset_soft`, `t_delay_trim_reset_pllb` | `res_clk` and `dac_clk` reset by `SOFT_RESET` and by a 2 us PLL B unlock mid-traffic with trims set: `DELAY_TRIM` kept and read in the first `usb_clk` cycle after the reset, the scheduler's trim zero in the reset and back within 1 us, trimmed ports equal at the pins to ports with moved tags before and after the relaunch |
| `t_delay_trim_reset_sys` | board reset mid-traffic with trims set: every `DELAY_TRIM` zero after it, a write sent in the first `usb_clk` cycle after it dropped by the bridge's flush, all four ports equal at the pins and at `LATENCY_NS` after the relaunch |
| `t_registers` | identity, reset values, read and write of every RW register, counters cleared by a write, 1588 snapshot, unused addresses |
| `t_ptp_timestamps` | receive and transmit timestamps against the grandmaster's times at the pins, the PTP receive buffer's contents |
| `t_ptp_exchange` | Sync, Follow_Up, Delay_Req and Delay_Resp between the grandmaster and the firmware on the CPU |
| `t_ptp_lock` | the exchange until PTP lock, DPLL lock, holdover while the grandmaster is silent, recover and track; a listed miss in the CI set, because lock takes about 18 s of simulated time, and passing when run scaled by `make ptp-lock`; `+lock_step=` ends it at an earlier step |
| `t_dpll_lock` | on the timing path at the design's interval, the testbench as PTP slave with the CPU held and the DAC clock 50 ppm off: DPLL lock within 60 s of PTP sync, 20 captures of track, holdover for 200 ms while `PTP_LOCKED` is clear and the DAC clock moves by 0.2 ppm, recover and lock in track again, the largest ratio change per message at each transition against `STEP_LIMIT`; `+dpll_short` stops before lock with a few captures of each mode (`make dpll-lock`, `make dpll-lock-ci`) |
| `t_host_link` | serves the host library over a Unix socket given by `+host_socket=`: bytes to and from the USB host model at the pins, simulated time only inside the host's run and wait messages, testbench commands for streams, observed samples and records, the DAC clock offset and an SDRAM held in reset; every check stays on, host writes of `DELAY_TRIM` are followed and those of `LATENCY_NS`, `EARLY_LIMIT` and the data-path resets fail the run; `+host_connect_early` accepts the host before the ports are released (`doc/host.rst`, `make host-test`) |
| `t_mdio` | clause 22 reads and writes of two PHYs of `mdio_phy.sv` and of an address that no PHY answers, checked at MDC and MDIO: MDC at `sys_clk` / 24 and low while idle, preamble, start, operation, addresses, turnaround and data, 64 periods, busy and rejected, `phy_rst_n` for 500,000 cycles after the reset and with `PHY_RESET`, a board reset inside a transaction |
| `t_cpu_window` | `CPU_CONTROL`, `CPU_STATUS`, `CPU_PC`, `MEM_ADDR` and `MEM_DATA` with the firmware running, held and halted; the image read back with increment and wrap, `MEM_DATA` ignored while running, short programs written through the window that restart at 0, read `instret` and `cycle`, halt on `EBREAK` or an illegal instruction or set `HOLD` themselves, and the firmware's PTP exchange after its image is written back |
| `t_tod_masters` | the 1588 clock's registers of each bus master, with programs written through the CPU window: a host read of `TOD_SEC_HI` between the program's time and its `TOD_SET`, a `TOD_STEP` from the program's step registers beside the host's, the shared `RATE_ADJ` written by the program and refused to the host after the program's `EBREAK` and while the program runs, and host snapshots while the program snapshots in a loop across a second boundary |
| `t_owned_registers` | host writes of `CONTROL`, `TOD_CTRL` (every combination of its three bits) and `RATE_ADJ` while a program spins on the CPU: status 0x03, a bus error with the acknowledge, the value kept, no access in the unit, the 1588 time and rate unchanged, no step to the DPLL; with `HOLD` set the same writes carried out with status 0x00 (time stepped and set, rate changed); `HOLD` and a write in one transfer carried out, `HOLD` cleared and a write in one transfer refused |
| `t_regmap_unused` | every byte address of every register window that is not the first byte of a register's word in `regmap/registers.toml` (`+regmap_file=` names another map), and one address of each 256-byte block from 0x0D00 up, written and then read through the bridge in batches of 16: status 0x00 and zero for each; every unused word address of the windows stored to and loaded by a program on the core, in order and nowhere else, and word, halfword and byte accesses to unaligned bus addresses halted with their cause before any bus request; host writes beside the three firmware registers answered 0x00 while the core runs. Port, MAC, PTP, DAC and transmit counters, the PTP receive buffer, `TX_DATA` and the read-write registers are first moved away from their reset values, every readable register is compared before and after each part, `TX_DATA` is compared at the pins and the 1588 clock with the grandmaster. Registers whose read acts (`read_acts` in the map) are not read, and `RATIO_LO`, `ERROR_LO`, `ERROR_HI`, `CAPTURES` and `MONITOR_PERIOD` change by themselves, so `CAPTURES` is held to the captures due and `MONITOR_PERIOD` to the monitor's window |
| `t_bus_arbitration` | batches of 16 commands, the longest that the host library sends, back to back from a host without pauses for 2 ms while the firmware runs its PTP exchange with a grandmaster: every access of the core within the bounds of the specification (Control processor, Bus waits) for the wait for the grant and for `cpu_req` to `cpu_ack`, at least 50 accesses delayed by the bridge, accesses of their own length with the bridge idle, every answer 0x00, the exchange complete |
| `t_clock_input_loss` | CLKOUT stretched by 20 ns and stopped for 5 us, then the oscillator the same: PLL C unlocks within two periods of a stretched one and within 34 of a stop, holds the `usb_clk` side in reset until it locks again 9 to 12 us after the clock returns, and registers keep their values with no `sys_clk` reset and one flush of the bridge; PLL A unlocks in the same bounds, every domain enters reset, `sys_clk` leaves it 9 to 12 us after the oscillator returns, `ID` reads right and `KP` its reset value, and the `res_clk` domains run again |
| `t_usb_commands` | unknown command bytes 0x7E, 0x00, 0xFF and 0x12 answered 0x01 each, with a read after them answered in place; trace status and a trace read of 512 bytes sent after a write of `SOFT_RESET` bit 3 answered 0x02 alone, the read's byte count taken as its operand; a trace read of 4,096 bytes cut by that write once 256 bytes have arrived: the SDRAM's bytes, then 0x00 to the end, final status 0x02, then the write's 0x00, and 512 bytes equal to the SDRAM once it is ready again; a write cut after 4 bytes by a pause of 1.2 ms dropped without an answer and without effect |
| `t_rx_eye_1500` to `t_rx_eye_4500` | the PHY at the RGMII receive limits (valid window 1.0 ns each side) with an `rx_clk` tree insertion of 1.5 to 4.5 ns in steps of 0.5 ns: the eye calibration ends with a window, `RX_CALIBRATION` read during and after the sweep, no PTP frame delivered before it ends, every frame after it received without error, and every receive stamp inside -14.1 to +14.0 ns of the pins |
| `t_rx_cal_restart` | at a tree insertion of 2.0 ns: an `rx_clk` reset and a 3 us stop of RXC in mid-frame keep the calibration result and take frames and stamps right after, and a board reset clears it, delivers no PTP frame until the new sweep ends and gives the same tap |
| `t_queue_counters` | four other frames of 64 to 67 bytes, so with 0 to 3 trailing bytes in the receive FIFO's end word, each followed by a burst on port 1: `OTHER_FRAMES` 4 and every burst played bit for bit; PTP frames of 60 to 63 bytes before the FCS read back from the receive buffer with their length and every byte; 21 bursts of 368 samples on port 0 ahead of its first launch: 18 queued, 3 dropped whole, `FULL_DROPS` equal to the model; `FULL_DROPS` preloaded to 2^32 - 2 by the testbench reads 2^32 - 1 after 3 more drops, 0 after a write and 1 after one more drop |

## Scaled PTP lock run

`t_ptp_lock` needs the servo's frequency window of 4 s and 12 samples of 8 exchanges at 8 Sync
messages a second, about 18 s before PTP lock, and then a holdover and a second lock. At about
70 us of simulated time per second of wall time that is days. `make ptp-lock` therefore runs it
with the firmware's time constants 1,000 times shorter, so that one servo sample takes 1 ms
instead of 1 s. The firmware image of that run is built by `make -C firmware lock-test-image` into
`$(BUILD)/ptp-lock/firmware/` and is never committed. The simulator reads it through
`+define+RPD_FIRMWARE_IMAGE`, and `+define+RPD_PTP_SCALED` sets the grandmaster's rates and the
length of its silence in the test. The committed `rtl/cpu/firmware.hex`, the CI set and the model
keep the default values.

| Quantity | Firmware define or testbench setting | Default | Scaled run |
|---|---|---|---|
| Sync interval of the grandmaster | `start_grandmaster` | 125 ms | 0.5 ms |
| Announce interval of the grandmaster | `announce_interval_ns` | 10 ms | 4 ms |
| Exchanges per servo sample | `PTP_EXCHANGES_PER_SAMPLE` | 8 | 2 |
| Servo sample period | (follows from the two above) | 1 s | 1 ms |
| Frequency window | `SERVO_FREQUENCY_WINDOW_MS` | 4,000 ms | 4 ms |
| Time unit of the frequency fit | `SERVO_FIT_UNIT_NS` | 1 ms | 1 us |
| Servo gains | `SERVO_KP_Q16`, `SERVO_KI_Q16`, `SERVO_KD_Q16` | 0.33 ppb/ns, 0.052, 0.00256 | 1,000 times larger |
| Loss of the master without Sync | `PTP_SYNC_TIMEOUT_MS` | 1,000 ms | 3 ms |
| Loss of the master without Announce | `PTP_ANNOUNCE_TIMEOUT_MS` | 3,000 ms | 12 ms |
| Silence of the grandmaster in holdover | `t_ptp_lock` | 200 ms | 2 ms |
| DPLL `KP`, `KI`, `STEP_LIMIT` at 1,000 slots per capture | `t_ptp_lock` | 2,684, 10,737, 13,744 | 25 times larger |

The gains are in `RATE_ADJ` units per ns of offset per sample, so gains 1,000 times larger with
samples 1,000 times closer give the same loop in samples: the same poles, the same settling in
samples and the same response in ns to a timestamp error. The fit counts time in us instead of ms,
because a 4 ms window in whole ms would truncate each sample's time by up to a quarter of the
sample period. The lock rule (12 samples, every sample below 100 ns, every mean of 8 below 10 ns,
slope below 2 ns per sample), the unlock rule, the step threshold, the rate limit and the 1588
clock are not scaled.

The DPLL runs at the CI capture interval of 1,000 slots, 25 times shorter than the design's.
`KF` is scaled with the interval by the design itself, but `KP`, `KI` and `STEP_LIMIT` act per
capture, and `KI` at the design's value would act 25 times as often each second and leave the
loop ringing with a damping ratio of about 0.1 instead of 0.5. The testbench therefore writes all
three multiplied by 25,000 / `SLOTS_PER_CAPTURE`, in every test the first time it reports PTP
after a `sys_clk` reset and in `t_ptp_lock` before the grandmaster starts, which keeps the
design's loop in captures: a time constant of 64 captures (2.56 ms) and 16 good blocks of 64
captures (41 ms) for lock, once in track and once in recover. The ratio-step check uses the
scaled `STEP_LIMIT`. The model's `loop_scaled --ptp-lock-scaled` (in `make test`) runs the same
configuration.

Two things differ from the design. A sample is the best of 2 exchanges instead of 8, which
matters only where queueing varies the delay, and the testbench's link has none. The servo also
changes the rate every 1 ms, about half the DPLL's time constant, whereas in the design it
changes the rate once a second against 64 ms.

On commit 3df91f4 (seed 26, 139 ms of simulated time, 2,119 s of wall time) the firmware reached
PTP lock 21.95 ms after the grandmaster started and the DPLL locked at 65.58 ms. The DPLL entered
holdover 1.9 ms after the grandmaster fell silent, recover when PTP locked again at 88.90 ms, and
track with lock at 137.50 ms. No ratio change after the first lock exceeded the scaled
`STEP_LIMIT`, and every DPLL message, capture and trace record equalled the model's
(`runs/tb`).

## Timing path bench

`make lock-path` runs `t_ptp_lock` with the design's capture interval of 25,000 slots, the
committed firmware image, the design's DPLL gains and a grandmaster sending 8 Sync messages a
second. The build defines `RPD_TIMING_PATH`, which sets the `rpd_top` parameter `WITH_PORTS` to 0
and leaves out the DAC card and the SDRAM model. `WITH_PORTS` 0 removes the queues, schedulers and
resamplers. Their register windows still acknowledge every access and read zero, and the slot
strobe of port 0 that the DAC transmitter takes is rebuilt from the slot with the scheduler and
resampler latency, so the capture toggle flips in the same `dac_clk` cycle as in the full design.
No queue accepts a frame, so every payload frame that passes the FCS and header checks is counted
in `RESET_DROPS`.
The DAC transmitter stays, because it makes the capture toggle. The trace unit stays too, idle,
because a generate block around one instance would rename its hierarchy, which the floorplan,
the crossing rules and the lint waivers match by name. The default `rpd_top` synthesizes to the
same netlist as before the parameter.

The timebase, every capture and every DPLL message are compared with the model as in the full
testbench (`rpd_tb_observe.svh` without its port parts), and the model's ports run idle. Verilator runs with `-O3`,
`--x-assign fast` and `-O2` for the compiler, and `--x-initial unique` as in the other builds.

The lock targets build this bench without `--timing` (`tb/notiming`, `RPD_NO_TIMING`). Its main
is `harness/notiming_loop.cpp`, which places every edge of the board clocks, the PHY and the PLL
outputs as the clock loop of the CI simulator does, at the femtosecond where the delay statements
of the `--timing` build put them. Nothing else in the bench has a delay of its own. A model that
must act after a delay asks the loop for a call at that instant (`tb_loop_wake`), and the loop
calls its exported function back in the order the calls were asked for. The build passes
`--no-timing` and `RPD_NO_TIMING` and turns Verilator's ignored-delay warnings into errors, so an
event control or a delay left in a model fails the build. With `RPD_NO_TIMING` the delay wrapper
`rtl/wrap/rpd_io_delay.sv` passes every signal straight through and shows its tap count, and the
PHY model delays every change at the pins by the taps of the receive delay (`dut.u_rxd_delay.taps`,
which must equal those of `dut.u_rx_ctl_delay`).

| Part | File | Timed by |
|---|---|---|
| board clocks | `tb_clock.sv` (`RPD_CLOCK_LOOP`) | loop lanes |
| PHY receive side | `notiming/rgmii_phy.sv` | loop lane, each change at the pins delayed by `input_taps` |
| PLL models | `notiming/rpd_pll.sv` | loop lanes for the outputs, a call for the input-loss check |
| grandmaster | `notiming/ptp_grandmaster.sv` | calls after each delay, the PHY's mark and the monitor's frame count |
| transmit monitor | `notiming/rgmii_tx_monitor.sv` | TXC edges |
| USB bridge chip and host | `notiming/usb_host.sv` | CLKOUT edges, calls for the pin and output delays |
| test sequence | `notiming/lock_sequence.svh` | calls, `osc_clk` and `sys_clk` edges, the end of a register access |

The test sequence holds `t_ptp_lock` and `t_dpll_lock` as one state machine, with the checks,
messages and waits of `rpd_tb_tasks.svh`, `rpd_tb_tests_ptp.svh` and `rpd_tb_tests_dpll.svh` in the
same order, the frames sent for the receive eye calibration after the board reset included. The design, the observers (`rpd_tb_dut.svh`, `rpd_tb_observe.svh`) and the scoreboard
are those of the other builds. The USB host takes the answer of a command at the first CLKOUT edge
after its last byte, as the processes of the delay scheduler saw it. The firmware never uses MDIO,
so no MDIO PHY is attached. `notiming/rpd_pll.sv` repeats the behavioural model of
`rtl/wrap/rpd_pll.sv`, whose input-loss check is a delay loop, and replaces it in this build.

The logs of `make lock-path-ci` and `make dpll-lock-ci` equal those of the `--timing` bench line
for line, timestamps included, apart from the source line of `$finish`, the speed report and one
evaluation fewer in the loop's count (`runs/tb`). `LOCK_BENCH=timing` runs the lock targets on the
`--timing` bench instead. `make lock-path` and `make dpll-lock` use a profile-guided build of the
same bench (`LOCK_PGO=1`), trained on the run of `lock-path-ci`, and `make test` the plain one.

### Save and restore

The simulator is built with `--savable`. `+save_every_ms=` saves the run at every multiple of
that simulated time into a folder of its own below `+save_dir=`, and `+restore=` continues a run
from such a folder with the same checks. The restored run must be given the same plusargs, apart
from those of saving and restoring, and the same binary, or the restore is refused.

| File of a save | Contents |
|---|---|
| `model.sav` | every variable of the design and the testbench, Verilator's own serialization |
| `harness.bin` | the loop's lanes and pending calls, the random state of `$urandom`, the scoreboard image |
| `info.txt` | simulated time, commit, SHA-256 of `rtl/cpu/firmware.hex`, simulator hash, plusargs |

`<save_dir>/last` names the latest save. The scoreboard and the model behind it keep their state
in C++ containers without a serialization. Every allocation made inside a DPI call into them is
therefore placed in one mapping at a fixed address (`harness/arena.cpp`, calls wrapped by
`harness/gen_arena_wraps.py` with the linker's `--wrap`). A save writes the mapping as it stands,
and a restore writes it back under the same pointers, after the initial blocks have set up the
scoreboard in the same place. The simulator restarts itself once with address randomization off,
so that the executable and its libraries also sit at the same addresses in every run. Verilator
5.046 declares no serialization for queues and events, which `harness/savable.h` supplies.

| Make variable | Default | Effect |
|---|---|---|
| `LOCK_SAVE_MS` | 1000 | save interval of `lock-path` and `dpll-lock`, 0 for none; saves go to `build/tb/notiming/saves/<target>` |
| `LOCK_RESUME` | none | a save folder to continue from, or `last` for the latest save of the same target |
| `LOCK_PGO` | 1 | the profile-guided build for `lock-path` and `dpll-lock` |
| `LOCK_BENCH` | `notiming` | `timing` for the `--timing` bench |

A resumed run writes its log to `logs-resumed` or `dpll-logs-resumed`, and it takes the simulator
that made the save without building it again, because the make of a run can rebuild the model
library, a simulator built again can differ, and a save is restored only by its own binary. For
example, the whole lock sequence and its continuation after an interruption are

    make tb-lock LOCK_STEP=track LOCK_LIMIT_US=60000000 LOCK_TO_LIMIT=0
    make tb-lock LOCK_STEP=track LOCK_LIMIT_US=60000000 LOCK_TO_LIMIT=0 LOCK_RESUME=last

| Step | Reached when |
|---|---|
| `first_sync` | the grandmaster has answered the firmware's first Delay_Req |
| `servo_sample` | the core enters the firmware's `servo_sample`, once per 8 exchanges |
| `ptp_lock` | `PTP_LOCKED` is set by the firmware |
| `dpll_lock` | the DPLL is locked in track |
| `holdover` | the DPLL is in holdover after the grandmaster fell silent |
| `recover` | the DPLL is in recover after the grandmaster returned |
| `track` | the DPLL is back in track with lock |

`+lock_step=` names the step at which the test ends, and the test fails unless that step is
reached before its limit. The address of `servo_sample` comes from the symbol table of the
firmware, which the make target builds again and compares with `rtl/cpu/firmware.hex` first. At
every end the test checks the exchange (`check_exchange`), that `servo_sample` was entered at most
once per 8 exchanges and at least once after 9, that the testbench saw at least one DPLL
message, and, from DPLL lock on, that no ratio change exceeded `STEP_LIMIT`.

`make lock-path-ci` ends at `servo_sample`. Its grandmaster sends a Sync every 1 ms
(`+lock_sync_interval_us=1000`), so that 8 exchanges fit in the run. The firmware, the DPLL and
the capture interval keep the design's constants.

### Speed

The profile-guided build of the bench without `--timing` simulates 1,208 us per CPU second from
the first Sync to 1.4 s, 2.77 times as fast as the clock loop with `--timing` beside it, so the
whole sequence (about 55 s) needs about 13 hours and DPLL lock about 8.5 (`runs/tb`, Timing path
bench without `--timing`). The table below was measured before the clock loop, which ran 1.56 to
1.69 times as fast as that, 438 to 526 us per CPU second.

| Build | Run | Simulated time per wall second | Per CPU second |
|---|---|---|---|
| timing path, core running | `t_ptp_lock`, 19.6 ms, alone | 161.7 us | 164.1 us |
| timing path, core running | `t_ptp_lock`, 19.6 ms, beside the next row | 134.6 us | 163.2 us |
| timing path, core held (`+lock_hold_cpu`) | `t_ptp_lock`, 19.6 ms | 136.5 us | 161.4 us |
| timing path, core running | `make lock-path-ci`, 9.1 ms | 139.6 us | 140.0 us |
| timing path, core running | three 9.1 to 13.6 ms runs side by side | 178.9 to 192.8 us | 180.8 to 194.7 us |
| timing path, 1 thread | `t_ptp_lock`, 5.6 ms, beside the next row | 115.8 us | 125.2 us |
| timing path, `--threads 2` | `t_ptp_lock`, 5.6 ms | 60.0 us | 36.9 us |
| full design, CI build | `t_ptp_exchange`, 7.9 ms | 62.3 us | 62.7 us |

The figures were taken on a shared 15-core host with a load average of 12 to 21, which accounts
for the spread. Holding the core changes the speed by about 1 %, so the firmware runs on the core
and is not linked in natively. A second thread halves the speed, so the bench runs on one. A
profile of the timing path build (`perf`) puts about 60 % of the time into the trigger evaluation
and coroutine scheduling of `--timing` and about 5 % into the logic itself, because every edge of
the eleven unrelated clocks is its own time step.

At 135 to 160 us per wall second, 4 hours simulate 1.9 to 2.3 s. The design's sequence needs
about 30 s to DPLL lock (the model's `loop --lock` with the design configuration: first Sync at
0.30 s, PTP lock at 29.18 s, DPLL lock at 30.27 s, lock again 20.95 s after the grandmaster
returns) and about 52 s to track after recover with the 0.2 s silence of `t_ptp_lock`. A 4-hour
run therefore reaches `first_sync` and `servo_sample` (the first sample about 0.9 s after the
grandmaster starts, the second at about 1.9 s) and not `ptp_lock`. DPLL lock needs 53 to 62
hours and the whole sequence 90 to 107 hours. On a later machine of the same kind the bench ran
321.5 us per wall second on one core, so the speed depends mostly on the host. `make tb-lock`
defaults to 2.3 s, the servo's second sample included, which fits in 4 hours at 160 us per
second:

    make tb-lock BUILD=build JOBS=3 LOCK_STEP=servo_sample LOCK_LIMIT_US=2300000

## Host link without `--timing`

`notiming/rpd_host_tb.sv` runs `t_host_link` on the full top level at the CI capture interval,
with the DAC card and the SDRAM model, on the clock loop of the timing path bench. It is built by
`make build-host-notiming`, and `make host-test HOST_BENCH=notiming` or `make host-trace-full
HOST_BENCH=notiming` in the checkout runs the host library against it. The design, the observers,
the DAC card, the scoreboard and the host link's DPI are those of the CI simulator, and the trim
monitor of `rpd_tb_tests_trim.svh` is repeated in `notiming/host_trim_monitor.svh`.
`notiming/bench_sequence.svh` holds the bring-up of `rpd_tb_tasks.svh` and
`notiming/host_sequence.svh` the message loop of `rpd_tb_tests_host.svh`, as one state machine
with the same checks and messages. The head end's streams run as a loop call that comes back
every 200 ns while it cannot send.

| Part | File | Timed by |
|---|---|---|
| SDRAM read data | `sdram_model.sv` under `RPD_NO_TIMING` | a loop call `T_OH` after each clock edge that drives or releases DQ |
| forwarded DAC clock at the card | `notiming/bench_sequence.svh` | a loop call for each change, delayed by the taps of `u_dac_tx.u_clock_delay`, which `RPD_NO_TIMING` takes out of the design |
| host messages | `notiming/host_sequence.svh` | CLKOUT edges, the delay of a wait message, the end of a register access of the bring-up |

The following rules keep the logs equal to those of the CI simulator. Leaving out the third or
the fourth was seen to break the trace tests, and leaving out the DAC clock's delay added a pin
sample to one log. The first two rules are taken from the `--timing` scheduler and the CI
simulator's generated code, and no host-level test depends on the first, because with the host
always first the 14 logs stay equal.

- The `--timing` scheduler resumes the processes waiting for a CLKOUT edge in the order in which
  they began to wait, and the chip model waits again once its outputs have changed after the
  previous edge (`u_host.chip_settled_ns`). A host read that began to wait before that sees the
  edge first and does not count the byte stored at it. The bench runs the host's part of every
  edge in a loop call after the chip's part, and leaves that byte out of the count where the host
  came first.
- The forked stream process of the CI bench starts once its parent waits, as the CI simulator's
  generated code shows, so the first burst follows the reply to `streams start`.
- The random word that the SDRAM model shows between the old and the new read data is drawn into
  a public variable, because a draw into a dead store is dropped by the compiler and the USB
  chip's pauses would then follow another random sequence.
- A loop call writes the SDRAM's outputs in the exported function itself. A write made by a
  function of another module that the export calls does not wake the logic that reads it, and the
  controller then took every read word one clock late.

No MDIO PHY is attached, so a host session that reads a PHY sees the line's pull-up. The
simulator is built with `--savable`, which the harness needs, but a run driven through a socket
cannot be continued from a save.

## Full-length tests without `--timing`

The same top runs `t_smoke`, `t_holdover`, `t_r1_holdover_step`, `t_dac_loss`, `t_trace_capture`
and `t_trace_full`, chosen by `+test=` like `t_host_link`. `make build-full-notiming` builds it at
25,000 slots per capture into `full-notiming`, and the `host-notiming` build at 1,000 slots runs the
same tests at the CI interval. The bring-up, the register accesses, the head end's streams and the
trace commands are shared with `t_host_link` in `notiming/bench_sequence.svh`, and the tests are
in `notiming/full_sequence.svh`. Each branch of a `fork` in `rpd_tb_tests.svh` is a thread of the
sequence with its own steps and return stack, started once its parent waits. The streams are a
loop call, as for the host. A test that the bench does not hold fails as unknown.

| Command in `tb/` | Runs |
|---|---|
| `make full-notiming` | `tests/cases/full.list` on the `full-notiming` build, as `make full` does on the `--timing` one |
| `make full-notiming-ci` | `t_smoke`, `t_holdover`, `t_r1_holdover_step`, `t_dac_loss` and `t_trace_capture` of `tests/cases/ci.list` on the `host-notiming` build, each log compared with the one that `make ci` left |
| `make full-compare-ci` | `tests/cases/full_ci.list` on both simulators at the CI interval, logs compared; `FULL_COMPARE=` names fewer tests, since `t_trace_full` takes about 40 minutes on the CI simulator |

`make tb-full` in the checkout runs `make full-notiming` (`FULL_BENCH=ci` the `--timing` set), and `make test` runs
`make full-notiming-ci` after `tb-ci`. Logs are compared by `notiming/compare_host_logs.py`, which
leaves out the command line, the source line of `$finish`, the speed report and the clock loop's
counts.

Two threads of the CI bench that both use the bridge take turns through `access_pending` of
`rpd_tb_tasks.svh`. A waiting thread looks again at every CLKOUT edge. At the edge where the
pending access gets its answer it still finds it pending, because the owner resumes only after
the edge's other waiters, so it starts at the next edge unless the owner has started another access.
The bench keeps the time the last access ended and starts a waiting thread only at a later edge.
A trace command does not take part in these turns. It goes to the chip model at once, and the
chip sends a command that waits behind another at the edge where that one ends, as the CI bench's
`transact` does.

The chip model's rule was seen to matter: sending the waiting command one edge later changed
9,485 lines of the `t_trace_full` log at the CI interval. No log depends on the rule for waiting
threads, because starting them at the edge where the access ends left every log equal.

The scoreboard faults `timebase`, `dpll_message` and `capture` fail `t_smoke` on this bench with
the CI simulator's log.

| Test | Capture interval | Lines compared | CI simulator, wall / CPU | This bench, wall / CPU |
|---|---|---|---|---|
| `t_smoke` | 1,000 | 23 | 26.9 s / 26.9 s | 7.3 s / 7.3 s |
| `t_holdover` | 1,000 | 27 | 34.1 s / 34.0 s | 8.6 s / 8.5 s |
| `t_r1_holdover_step` | 1,000 | 32 | 45.4 s / 45.2 s | 11.2 s / 11.1 s |
| `t_dac_loss` | 1,000 | 42 | 80.9 s / 80.8 s | 19.7 s / 19.6 s |
| `t_trace_capture` | 1,000 | 45 | 30.7 s / 30.6 s | 7.8 s / 7.8 s |
| `t_trace_full` | 1,000 | 9,553 | 2,396.5 s / 2,397.2 s | 559.5 s / 559.5 s |
| `t_smoke` | 25,000 | 21 | 582.6 s / 582.5 s | 116.3 s / 116.3 s |
| `t_trace_full` | 25,000 | 9,438 | 3,709.1 s / 3,711.2 s | 661.4 s / 661.5 s |
| `t_holdover` | 25,000 | 25 | 846.7 s / 846.6 s | 156.1 s / 156.1 s |
| `t_r1_holdover_step` | 25,000 | 30 | 944.8 s / 944.7 s | 174.8 s / 174.7 s |
| `t_dac_loss` | 25,000 | 40 | 2,067.4 s / 2,067.2 s | 369.1 s / 369.1 s |

At 25,000 slots the CI simulator is the `--timing` build of `make full`, without the clock loop.
Every run had one core of a 15-core host with a load average of 2 to 7. The rows at 25,000 slots
and the first row ran side by side, the last three as three jobs on each simulator at once. The
other rows at 1,000 slots ran within an hour of each other. `make full-notiming` passed its five tests in 662 s of wall time
with three jobs (1,467 s of CPU), and `t_ptp_lock` is listed as not run, as in `make full`.

## USB host

The register tasks hand each access to one process, which sends it as a command through the
bridge chip model and waits for its answer, up to 100 us. After every reset of the bridge the host
sends nothing until CLKOUT has run 65,536 + 32 cycles with the chip's receive FIFO empty, the flush
of the command protocol. The host takes the reset from the design (`u_usb_bridge.usb_rst`) rather
than from the 10 ms answer timeout of the protocol, which would add tens of milliseconds to every
test. Each power-up therefore adds about 1.1 ms before the first register access.

| Check of the host | Rule |
|---|---|
| read strobe | `usb_rd_n` low only with `usb_oe_n` low at this edge and the one before |
| contention | `usb_d` never driven by the FPGA and the chip at once |
| write strobe | `usb_wr_n` low only while the FPGA drives `usb_d` |
| reset | no byte read or written while the bridge is in reset |
| answers | status 0x00 for every read and the status the test expects for every write, no answer bytes without a command, a trace answer of its stated length |

A register access through the bridge takes 0.5 to 2 us, so a test can no longer place an access in
an exact `sys_clk` cycle. The reset tests that ask for an access in the first cycle after a reset
send it in the first `usb_clk` cycle after the reset, or send a row of reads back to back across the
reset (`t_reset_sdram`).

## SDRAM model

`sdram_model.sv` stores data by page and stops the simulation with `ERROR` and `$error` at the
first violation of the figures below, which are assumed for a 256 Mb x16 part of a 143 MHz grade
and match Budgets (SDRAM timing). Times are counted in whole clocks of 10 ns, rounded up.

| Rule | Figure |
|---|---|
| tRCD, tRP | 20 ns |
| tRC | 63 ns |
| tRAS | 42 ns to 120 us |
| tWR | 14 ns |
| tRRD | 14 ns |
| tRFC | 66 ns |
| tMRD | 2 clocks |
| mode register | CAS latency 2 or 3, burst length 1 to 8 or full page, reserved bits zero, no auto precharge on a full-page burst |
| clock period | at least 7.0 ns at CAS latency 3 and 7.5 ns at 2 |
| initialization | 100 us of NOP with the clock running, PRECHARGE ALL, two refreshes and the mode register before any ACTIVE; after a reset of the controller the same sequence without the wait, and the contents are lost |
| refresh | every row within 64 ms (8,192 refreshes), and no more than 8 refreshes owed against 7.8125 us each |
| data bus | no write beat without the controller driving DQ, no controller drive during read data |

Read data follow the CAS latency of the mode register: a word read at edge `n` is clocked out by
edge `n + CL - 1` and valid 7 ns after it until 7 ns after edge `n + CL`. The model counts each
cycle after initialization as data (an unmasked beat), overhead (a command, a masked beat, or a
cycle inside tRCD, tRP, tRFC, tWR or the CAS latency) or idle, and the efficiency is data over data
plus overhead. `+sdram_commands` prints every command.

## Faults of the testbench itself

`+tb_fault=name` plants a fault in the scoreboard, so that each group of checks can be seen to
fail.

| Fault | Caught by |
|---|---|
| `pin_bit` | pins |
| `timebase` | timebase |
| `dpll_message` | DPLL |
| `lost_frame` | commit tracking and pins |
| `latency` | launch to pin |
| `counter` | counters |
| `capture` | timebase capture |
| `register` | register map (`t_registers`) |
| `dpll_unsent` | DPLL: model messages that the design never sent, counted at the end |
| `usb_log_drop`, `usb_reset_early` | `t_reset_usb`: answers against accesses, position of the reset |
| `mdio_early_start`, `mdio_drive_in_reset`, `mdio_reset_late` | `t_mdio`: start after the acknowledge, MDIO released and the transaction cut by a board reset |
| `sdram_status` | `t_reset_sdram` status bytes, and the bus error monitor of every test |
| `trim_latency`, `trim_grid_unseen`, `trim_write_late` | `t_delay_trim`: latency bound, last sample's slot, second mid-burst launch |
| `trim_no_flush` | `t_delay_trim_reset_sys`: bridge accesses after the board reset |
| `owned_no_refusal`, `owned_always_refuse`, `owned_halted` | `t_owned_registers` and `t_tod_masters`: refused writes, writes with `HOLD`, running core |
| `stale_no_reset`, `stale_kept`, `stale_words` | `t_trace_stale`: stale burst reached, none kept, the reads after it |

`+usb_fault=name` spoils what the bridge chip model sees, so that each check of the USB host can
be seen to fail: `oe_late` (read strobe), `slow_release` (contention), `drive_unseen` (write strobe)
and `reset_unseen` (reset). The SDRAM model's rules are each broken once by
`make -C tests/unit/trace model-check`.

## Netlist and Icarus

The netlist run synthesizes the design with `synth_ecp5`, keeping the clock, DDR and delay
wrappers as black boxes, because the yosys cell library has no simulation model of EHXPLLL,
ECLKSYNCB, CLKDIVF, ODDRX2F, IDDRX1F, ODDRX1F, DELAYG or DCCA. Those wrappers run as their
behavioural models, MULT18X18D runs as `netlist/mult18x18d.sv`, everything else as
`cells_sim.v`. The netlist runs beside the RTL on the same inputs, and its DAC pins and register
bus must equal the RTL's at every edge while the RTL is checked against the model.

The Icarus check compiles the testbench first, so that its timescale also holds for the RTL.
