Design review
=============

The architecture was reviewed from the requirements and the plan alone, by working concrete cases
through it and recomputing its budgets. Findings R1 to R9 come from the first review of the
architecture. Cases S1 to S5 come from a second review of the specification, after the queue,
reset and launch rules were written. Cases T1 to T8 come from a third review of the parts added
later: the capture latch in ``tx_clk``, the timestamps at the pins, the trace unit and the control
processor. Every finding below was shown with the failing case in its row. R1 to R9 and S1 to S5
are fixed in the architecture or the specification. T1 to T8 are fixed or left open as each row
says. Cases D1 to D5 come from a review of the per-port delay trim, the later change of the
requirements, and are likewise fixed or left open as each row says. Cases E1 to E5 come from a
review of the clock, receive-delay, USB write and register-bus changes. Cases G1 to G5 come from
the release checks: the I/O budgets with the Project Trellis timing database, the loop model's
offset runs and the routed minimum delays. Cases H1 to H17 come from a review of the host
software plan against the USB command protocol and the interface reference, and are fixed or
left open as each row says. Cases K1 to K8 come from a review of the receive eye calibration plan
(specification, Receive eye calibration), which worked tree insertions of 1.5 to 4.5 ns, a PHY at
its receive timing limits, link drops, ``rx_clk`` resets and sparse traffic through it, and are
fixed or left open as each row says.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first servo correction at boot steps the 1588 clock by about 1.7 x 10^9 s, and an
       hour of holdover on a 1 ppm oscillator ends with a 3.6 ms step. Slewing 3.6 ms at
       100 ppm takes 36 s, the boot step never clears, every burst is late meanwhile and lock
       misses 60 s.
     - high
     - Acquire waits for valid 1588 time. A phase load moves the timebase without touching
       ``r`` when PTP first locks, on every step reported by the firmware and when the error
       passes 1 us, and the ports relaunch. Only smaller errors reach the PI filter.
     - ``t_r1_boot_step``, ``t_r1_holdover_step``, run ``model-loop``, cases lock and R1
   * - R2
     - The DAC clock drops for 5 us during PTP holdover. Loss sends the DPLL to acquire, whose
       only exit needs PTP, so all four ports stay dark until PTP returns.
     - high
     - Acquire completes into holdover when PTP is lost, with the phase from the 1588 clock
       and ``r`` at its long-term average.
     - ``t_r2_loss_in_holdover``, run ``model-loop``, case R2
   * - R3
     - Ports accumulate ``r`` with 40 fraction bits and the timebase with 32. Truncation drifts
       by up to 25 x 10^6 x 2^-32 x 160 ns = 0.93 ns/s, unseen by the DPLL, and a burst that
       runs on passes 40 ns after 43 s.
     - high
     - One width of 40 fraction bits for ``r``, the timebase and launch times. Each port's phase
       equals the timebase minus its launch time.
     - assertion ``a_port_phase`` and the timebase check in every top-level test, run
       ``model-loop``, case R3 (one hour of continuous stream)
   * - R4
     - Bank 4 has no clock pin, so the USB clock reaches the I/O registers 5 to 8 ns late.
       With the bridge's data changing 1.0 to 7.15 ns after its clock (assumed), capture falls
       inside the transition, and outputs need 8 to 11 ns of the 8.67 ns available.
     - high
     - PLL C takes the USB clock and is advanced by 14 steps of 208 ps for the routed
       pin-to-PLL delay and the ``usb_clk`` tree. It feeds back from CLKOP, because nextpnr left
       feedback through the ``usb_clk`` tree unrouted, so the tree insertion is not cancelled
       and is covered by the advance for 0 to 1.82 ns. The budget uses routed delays, with
       assumed figures marked, and ``make io-budget`` checks it on every route.
     - USB budget in the I/O budgets, from the routed design at release
   * - R5
     - With the head end 1 ms ahead, 6,250 committed words and a 368-word frame before its
       commit need 6,618 words, so every other frame is dropped. The largest usable lead was
       0.94 ms.
     - medium
     - The ring uses all 6,656 words of its 13 EBR. The specification keeps the 1 ms contract
       and records the arithmetic.
     - ``t_r5_full_lead``
   * - R6
     - A commit moves the write pointer by 368 words and flips several Gray bits at once. A
       ``res_clk`` sample during the change decodes to 505, 512 or 5,843, and stale words go
       out with good parity. A dropped burst moves the read pointer the same way and can let a
       frame overwrite unread words.
     - medium
     - Both pointers cross only by handshake with held values.
     - ``t_r6_pointer_race``, queue protocol model
   * - R7
     - Each capture carries a uniform 20 ns quantization, so requiring every capture below
       10 ns for 1 s fails with probability near one (0.95^1000). Near DAC offsets that are
       multiples of 20 ppm from the oscillator the latch phase stands still and leaves a bias
       of up to 10 ns.
     - medium
     - Lock is judged on the mean of 64 captures against 10 ns, the capture instant is
       dithered, and the residual bias is in the 40 ns launch budget.
     - run ``model-loop``, case R7 at 40 ppm and at 30 ppm from the oscillator
   * - R8
     - 800 MHz is the ECP5 VCO maximum, and a DAC clock at +100 ppm drives PLL B to
       800.08 MHz.
     - medium
     - VCO at 600 MHz with CLKI_DIV 1, CLKFB_DIV 2, CLKOP_DIV 3 and CLKOS_DIV 12. The
       forwarded clock is centred by output delay.
     - PLL settings and their range at ±100 ppm in the clock plan, ``t_ppm``
   * - R9
     - CLKDIVF starts on either parity of ``eclk``, so ``dac_clk`` sits 0 or 5 ns after
       ``res_clk``. Samples leave two bit times earlier or later from one realign to the next,
       and a DPLL measuring in ``res_clk`` cannot see it.
     - medium
     - The DPLL capture is taken at the ``dac_clk`` frame, so the loop measures the parity.
     - ``t_dac_loss``, realigning with both parities
   * - S1
     - PLL B unlocks for a time too short for a declared loss. Only the read side of each queue
       is reset, the write side keeps its pointers and its toggles, and the descriptor and data
       rings fall out of step.
     - high
     - Every reset of ``sys_clk``, ``res_clk`` or ``dac_clk`` runs the whole loss sequence, and
       both sides of a queue are cleared at once.
     - ``t_pllb_glitch``, queue protocol model (planted faults 3 and 7)
   * - S2
     - One burst tagged far in the future reaches the head of its queue. The port waits for it,
       the queue fills behind it, and the port is blocked until that time.
     - medium
     - A burst more than ``EARLY_LIMIT`` ahead (2 ms by default) is dropped and counted.
     - ``t_early_burst``
   * - S3
     - In holdover the free-running 1588 clock and the DAC clock drift apart. The 1 us
       phase-load rule then mutes the ports again and again while PTP is lost.
     - high
     - No automatic phase load in holdover. The error is looked at again in recover.
     - ``t_holdover_drift``, run ``model-loop``, case holdover
   * - S4
     - The capture is latched in ``sys_clk`` (20 ns) and dithered in whole ``dac_clk`` cycles
       (10 ns), which gives only two latch phases. Near DAC offsets that are multiples of
       10 ppm from the oscillator, the residual bias is up to 5 ns instead of averaging out.
       At a multiple of 20 ppm the dither gives the two phases, and at an odd multiple of
       10 ppm the drift itself gives the same two.
     - low
     - The capture is latched in ``tx_clk`` (8 ns), and its 1588 time is that of the catching
       edge, found from the ``tx_clk`` phase in the common 40 ns period of ``sys_clk`` and
       ``tx_clk``. Dither steps of 10 ns give four latch phases 2 ns apart and a bias of 1 ns at
       most.
     - run ``model-loop``, cases R7 standing and between (residual bias +5.46 ns before and
       +1.46 ns after at 40 ppm, +0.60 ns and +0.52 ns at 30 ppm), DPLL bench (capture time at
       every capture, two ``tx_clk`` alignments), capture time check in every top-level test
   * - S5
     - An off-grid burst is launched while the previous burst's tail is still in the delay line,
       and the new fraction moves that tail.
     - medium
     - An off-grid burst must start at least 22 sample periods after the previous one ends.
       A launch that breaks this is counted in ``GRID_VIOLATIONS``.
     - ``t_grid_gap``
   * - T1
     - The capture event toggle reaches ``sys_clk`` b ns after its ``tx_clk`` edge. The distance
       table holds one value per residue modulo 40 ns between 26 and 66 ns, so for b above 12 ns
       at phase 1 (above 16 ns at phase 3) the true distance of 68 or 72 ns is read as 28 or
       32 ns and the capture is 40 ns late. One dither value in four hits phase 1, a mean bias
       of +10 ns, inside the clock plan's old bound of 20 ns.
     - medium
     - The toggle's bound is 10 ns in the clock plan, and the crossing check limits the routed
       arrival to it.
     - run ``crossings`` (1.26 and 1.38 ns on the two release routes)
   * - T2
     - The transmit timestamp's 24 to 40 ns term holds only while the SFD toggle arrives less than
       4 ns after its ``tx_clk`` edge; at 12 ns the mean moves by 12 ns. The receive toggle's
       routed delay adds directly to ``t2`` (10 ns of delay, inside the old 20 ns bound, moves the
       offset by 5 ns).
     - medium
     - Bounds of 4 ns (transmit) and 2 ns (receive) in the clock plan, checked by the crossing
       check as limits. Taking ``t3`` with the capture latch's method would remove the transmit
       condition and is not built.
     - run ``crossings`` (at most 1.55 ns and 0.94 ns on the release routes)
   * - T3
     - A START during a running capture lets the rest of a sample burst already on the SDRAM count
       towards the new capture, so the new capture's first m samples are old ones and its first
       burst lands at byte 4m. About half of all restarts are hit, m about 128 on average.
     - medium
     - A burst already on the SDRAM at a START is masked from then on, neither written nor
       counted, and the new capture's tag is issued only after the FIFO has been empty for 16
       cycles, so its first sample is stored at byte 0 (Trace and SDRAM, Start and restart).
     - ``case_restart_burst`` of the trace unit bench (fails before the fix)
   * - T4
     - A START with a changed ``PORT`` is missed about half the time, because the capture tag is 0
       for one ``sdram_clk`` cycle (10 ns) at a restart and the ``res_clk`` side takes ``PORT`` only
       while it sees tag 0 through two flops on a 20 ns clock.
     - medium
     - The capture tag stays 0 for at least 16 ``sdram_clk`` cycles at every START, so the
       ``res_clk`` side always sees it and takes ``PORT``.
     - ``case_restart_port`` (13 of 32 restarts took the old port before the fix, 0 after)
   * - T5
     - The two capture tags alternate, so three STARTs within the FIFO's drain time (about
       3.3 us) let entries of the first capture carry the third capture's tag and be stored as
       its first samples.
     - low
     - The same hold, because a tag is issued only when no entry of the earlier capture is
       left in the FIFO.
     - ``case_restart_alias`` (fails before the fix)
   * - T6
     - The snapshot of the 1588 clock and the values for ``TOD_SET`` share three registers. A host
       read of ``TOD_SEC_HI`` between the firmware's writes of a new time and its ``TOD_SET``
       replaces the staged time with the running one, so a step of +3 s is lost and still
       reported to the DPLL as a step.
     - medium
     - Each bus master has its own copy of ``TOD_SEC_HI``, ``TOD_SEC_LO``, ``TOD_NS``,
       ``STEP_SEC`` and ``STEP_NS``, selected by the master bit that the register bus sends with
       every access. A snapshot fills only the copy of the master that takes it, and ``TOD_SET``
       and ``TOD_STEP`` load from the copy of the master that writes ``TOD_CTRL``. ``RATE_ADJ``
       stays shared.
     - ``case_t6_host_read``, ``case_interleaved_snapshots``, ``case_bus_t6`` and
       ``case_bus_snapshots`` of the 1588 clock unit bench (each fails with one shared copy),
       with ``case_write_own_copy``, ``case_set_per_master``, ``case_step_per_master``,
       ``case_snapshot_ctrl``, ``case_snapshot_read`` and ``case_rate_shared``
   * - T7
     - The frame-start rotation that should make the five ``tx_clk`` phases of a transmit
       timestamp equally frequent adds ``i`` modulo 5 to a base phase of 1 or 3 that depends on the
       ``sys_clk`` parity of the copy, so five frames can give phases 1, 4, 3, 1, 0 and a mean that
       is not zero.
     - low
     - Each frame waits for the slot of its turn in a free-running count of five ``tx_clk``
       cycles, one 40 ns period, so the start phase follows the turn alone and any five
       consecutive frames take each phase once.
     - ``phase_rotation`` of the transmit MAC unit bench (30 frames, copies ending at both
       ``sys_clk`` parities, every window of five), ``t_ptp_timestamps``
   * - T8
     - The launch-error budget still carried the ``sys_clk`` capture latch (5.8 ns rms, 5 ns bias)
       and no ``t3`` bias.
     - low
     - Recomputed for the ``tx_clk`` latch with the ``t3`` bias, 25.4 ns against 40 ns.
     - ``doc/budgets.rst`` (Launch error after lock), run ``model-loop``
   * - D1
     - A lowered delay trim that reaches ``res_clk`` while a descriptor waits at the head drops
       that burst as late, for any lowering. At ``r`` = 0.25 a burst tagged 30 + 2^-16 on an idle
       port waits in slot 120 (``d`` = -2^-16) and would launch in slot 121, but ``DELAY_TRIM``
       0 to -1 first used in slot 121 gives ``L'`` = 30 and ``d`` = ``r``. Between continuing
       bursts a lowering of 0.25, below the stated ``1 - r``, drops the second burst in the same
       way. The plan called an idle port safe and said that such a descriptor sees either value.
     - medium
     - The launch rules and the description of ``DELAY_TRIM`` state the drop, idle ports
       included. A trim is lowered only when the next burst is due more than 1 us plus the
       lowering after the write. The scheduler keeps taking the trim of the slot, because binding
       it at the first look would break the 1 us rule for a waiting descriptor.
     - model test "a lowered trim that comes into use near the due slot", the scheduler bench's
       lowered trim near the due slot (1 late drop in 16 trials, none when written 40 slots
       ahead)
   * - D2
     - Bursts whose tags are exactly 22 sample periods apart are counted in ``GRID_VIOLATIONS``
       after a lowered trim, which the plan gave as a safe spacing. A trim of 0 to -1 between a
       burst ending at 22.375 and one tagged 44.375 leaves an effective gap of 22 - 2^-16.
     - low
     - The gap rule is stated on effective launch times, and a trim is changed only between
       bursts whose tags are at least 23 sample periods apart.
     - model test "the gap rule on effective launch times", the scheduler bench's tags 23 apart
   * - D3
     - ``LATENCY_NS`` is a register, and the plan bounded it only without the trim. At 3,100 ns,
       above the stated 3,060 ns, a trim of -80 ns puts the launch slot at L + 460 ns, before a
       descriptor complete at ``L`` is visible at about L + 500 ns, so it is dropped as late with
       no phase error.
     - low
     - The bound is stated for ``LATENCY_NS + t``, with 0.86 us of margin at the default and
       ``LATENCY_NS`` of at least about 3,140 ns for every trim.
     - arithmetic only, no test
   * - D4
     - The plan gave no figure for the requirement's bound on the trim, a tenth of the resampler,
       so nothing showed that it is met.
     - low
     - The specification gives about 260 LUTs and 142 flip-flops per port against about 550.
       Synthesis of the two units gave 251 LUT sites more, and placement of the scheduler alone
       877 and 1,133 ``TRELLIS_COMB`` before and after the trim, at 164.5 MHz.
     - synthesis of the scheduler and the queue and placement of the scheduler, not recorded
       under ``runs/``
   * - D5
     - Two statements still put the first sample of a burst at ``L + LATENCY_NS``. With a trim of
       0x7fff and every error term at zero, the launch-error budget as written counts 80 ns
       against 40 ns, while the scoreboard counts zero.
     - low
     - The capture rule in the specification adds the port's trim. Open for the launch-error
       budget, whose document this change does not edit.
     - none
   * - E1
     - The USB budget holds at ``USB_CLOCK_ADVANCE`` 14 only while the ``usb_clk`` tree adds 0 to
       1.82 ns beyond nextpnr's figures. The receive budget sets its 127 taps for 3.0 ns of the
       same kind of primary clock insertion and needs that insertion between 2.48 and 3.18 ns.
       At 3.0 ns, with the routed feedback of 0.58 to 0.65 ns, ``usb_clk`` reaches the USB
       registers 1.50 to 2.68 ns after CLKOUT and input hold fails by 1.18 ns. At 1.82 ns the
       receive setup margin is -0.65 ns. No one insertion meets both budgets.
     - high
     - Fixed. Both budgets take one assumed insertion of 3.0 ns, the check counts the routed
       feedback, and ``USB_CLOCK_ADVANCE`` is 28 steps (5.83 ns). With the I/O buffer and
       register figures of the Project Trellis ECP5 timing database this gives input hold
       2.18 ns, output hold 2.14 ns, input setup 6.88 ns and output setup 5.32 ns on seed 1 of
       316e1aa (26 steps, the value before the database figures, gives 1.76 ns of input hold).
       The insertion itself stays assumed.
     - ``make io-budget`` on the release route, and the self-test faults "USB clock advanced 14
       steps" and "USB feedback through a global buffer"
   * - E2
     - The seed table of the USB budget and the advance per seed in the clock unit's notes still
       follow the feedback through a global buffer, which cancelled the 0.15 ns ``usb_clk`` path.
       With that path uncancelled, seed 2 (1.310 to 1.443 ns) is best at 14 steps with 1.34 ns,
       not at 13 with 1.21 ns, and 13 steps would leave 1.13 ns. Seed 1 has 1.24 ns, the input
       hold of the same subsection, not 1.30 ns.
     - low
     - Fixed. The seed table is recomputed on the four seeds of 316e1aa with the tree and the
       feedback counted. With the database's buffer figures 28 steps is best on every seed.
     - ``make io-budget`` on the release route
   * - E3
     - ``RX_STAMP_LATENCY_NS`` takes 3.0 ns from RXC at the pin to ``rx_clk`` at the input
       registers. The receive budget has 0.25 ns of routed delay before its 3.0 ns of tree, and it
       leaves out the RXC input buffer because the data pins cancel it. The timestamp is referred
       to the RXD pins, where nothing cancels the buffer, so receive timestamps are 0.25 ns late,
       or 1.25 ns with the 1.0 ns input buffer that the USB budget assumes. The stated receive
       bound of +13 ns then reaches +14.25 ns.
     - low
     - Fixed in the constant and the crossing limit. ``RX_STAMP_LATENCY_NS`` is 52. It
       counts the RXC input buffer (0.83 to 0.88 ns, Project Trellis ECP5 timing database, speed
       grade 8) and the routed 0.25 ns beside the assumed 3.0 ns of tree, 52.08 to 52.13 ns in all.
       The rounding leaves timestamps up to 0.13 ns late, so the +13 ns bound holds only with the
       receive toggle's routed delay and skew within 1.87 ns. The crossing check limits it at
       1.87 ns, and it is 0.94 to 1.19 ns on the four seeds of the release route of f631050.
     - the receive table of the specification (Timestamp reference point), the RXC path that
       ``make io-budget`` prints for every seed, and ``t_ptp_timestamps``, whose receive mean moved
       from -5.00 to -6.00 ns by the added nanosecond only, because the simulation has no clock
       insertion, and the crossing check's 1.87 ns limit on the receive toggle
   * - E4
     - The register bus rule says that two writes to one register leave the CPU's value and that
       a CPU read which meets a bridge write returns the written value. Neither holds for the
       per-master registers of the 1588 clock. The bridge and the CPU write ``STEP_NS`` with 100
       and 200 in the same cycle, the bridge's copy keeps 100, and the bridge's next ``TOD_STEP``
       adds 100 ns. A CPU read of ``TOD_NS`` that meets a bridge write returns the CPU's own copy.
     - low
     - Fixed in the interface reference (Register bus): the rule is stated for shared registers,
       and the time and step registers of the 1588 clock are kept once per master, so the two
       masters' accesses to them never meet.
     - ``case_step_per_master`` of the 1588 clock unit bench, ``t_tod_masters``
   * - E5
     - ``TOD_CTRL`` and the step registers left the list of registers that the host writes only
       with the CPU held. With PTP locked, a host ``TOD_STEP`` of +3 s gives the servo an offset
       of 3 s, above its step threshold of 10 us, and the firmware steps the clock back and
       restarts its frequency measurement. The clock is stepped twice, the DPLL gets two step
       reports with two phase loads, PTP lock is lost and the DPLL goes to holdover until the servo
       locks again. A host ``TOD_STEP`` between the firmware's read of the time and its first
       ``TOD_SET`` is overwritten and still reported. The copies protect the staging words, not
       the time.
     - medium
     - Fixed. ``CONTROL``, ``TOD_CTRL`` and ``RATE_ADJ`` are owned by the firmware, and the bus
       refuses a host write to them while ``HOLD`` is clear, acknowledged with ``err`` and
       answered with status 0x03 (interface reference, Register bus).
     - ``t_owned_registers``, ``t_tod_masters``, the register bus cases of the ``sys`` unit bench
       and the refusal cases of the ``usb`` unit bench
   * - G1
     - ``TX_STAMP_LATENCY_NS`` took 4.0 ns from the ODDRX1F register to the pad. The database
       gives 2.58 to 2.61 ns, so every transmit timestamp was 1.39 to 1.42 ns late, beyond the
       ±1 ns that the transmit bound allows for that term, and the bound of +11 ns could reach
       +11.42 ns.
     - low
     - Fixed. The constant is 21, which leaves stamps 0.39 to 0.42 ns late, and the loop model
       uses the same constant and output delay.
     - ``t_ptp_timestamps``, the timestamp check of the ``mac_tx`` unit bench, ``loop_offset_test``
   * - G2
     - With the database's input buffer figures, an advance of 26 steps leaves the USB input
       hold at 1.76 ns against 2.55 ns of output hold, two steps from the balance.
     - low
     - Fixed. ``USB_CLOCK_ADVANCE`` is 28 steps.
     - ``make io-budget`` on the release route, self-test faults "advanced 26 steps" and
       "advanced 27 steps"
   * - G3
     - The loop model latched the slave's transmit timestamp as a receive stamp, 1.4 ns after a
       ``sys_clk`` edge at every Sync, so ``t3`` was 8.1 ns late and the 1588 clock stood 4 ns
       behind. This hid the design's own bias: on a link whose delay does not vary, the
       shortest-round-trip selection keeps the latest transmit phase and the clock stands up to
       8.65 ns behind.
     - medium
     - Fixed in the model, which now forms ``t3`` as the transmit MAC does. The design's bias is
       a term of the launch budget.
     - ``loop_offset_test``, run ``model-loop``
   * - G4
     - The servo's lock threshold of 10 ns assumes a timestamp bias of at most 5 ns. With the
       9 ns of G3 on a link without delay variation, a lock can be declared with the launch
       error up to 2 ns beyond its budget.
     - medium
     - Fixed in the firmware. The servo is given the mean offset of every exchange within 20 ns
       of the shortest round trip, so the latest transmit phase is no longer kept. Without delay
       variation the clock stands 4.40 ns behind instead of 8.65 ns, the ``t3`` row of the launch
       budget falls from 4 to 2 ns and the sum of peaks to 26.2 ns. The 2 ns came from adding the
       wander and DPLL share measured with 50 ns of delay variation to the bias of a link without
       it (budgets, Launch error after lock). The threshold of 10 ns stays.
     - loop case ``g4`` (``loop_cases_test``, ``make loop``), the selection checks of
       ``loop_firmware_test``, run ``model-loop``
   * - G5
     - The capture latch's parity sample must arrive no earlier than 0.5 ns, and only its latest
       arrival was checked on the route.
     - low
     - Fixed in the crossing check, which takes the earliest arrival from nextpnr's minimum
       delays. The skew between the clock trees of two PLL outputs stays unmodelled.
     - run ``crossings``, the crossing self-test's parity cases
   * - H1
     - A ``usb_clk`` reset comes 20,000 bytes into trace read ``k`` of a readout, with read
       ``k+1`` queued. The readout pointer stays after the last burst read, up to about 2.5 KB
       past the bytes received. Resending reads ``k`` and ``k+1`` without a ``READ_ADDRESS``
       write stores the memory from that point as if it began at ``A``, so every later byte of
       the file is offset and no error is raised. After a ``sys_clk`` reset the resent read
       returns the cleared memory from address 0 with status 0x00.
     - high
     - Fixed in the library. A trace read is never sent again. A missing answer ends the
       readout with an error, and the file keeps the good trace reads before it, with a header
       that counts them. Resuming at the first missing byte was not built, because after a
       ``sys_clk`` reset ``READ_ADDRESS`` cannot be told from a written 0.
     - ``test_h01_cut_trace_read_is_not_resent``,
       ``test_h01_trace_read_after_sys_reset_is_not_kept``, host-level
       ``test_h01_usb_reset_in_a_trace_read``
   * - H2
     - A ``usb_clk`` reset during a firmware load comes after words 100 to 107 are written, and
       the answers of 104 to 107 are lost. The resent writes of 104 to 115 land four words
       later, and every later word too, so the readback fails after any recovery. A repeated
       ``TOD_CTRL`` ``SET``, ``TRACE_COMMAND`` ``START``, ``SOFT_RESET``, ``PTP_RELEASE``,
       ``TX_START`` or ``MDIO_COMMAND`` acts twice, at least 12 ms late.
     - high
     - Fixed in the library and the plan. The writes that act when carried out, every access of
       ``MEM_DATA`` and trace reads are never resent, and the error names the access. The list
       is kept in the library, not as a key of the register map. A memory read or write writes
       ``MEM_ADDR`` with the address of the first unanswered access after a recovery and goes on
       from there.
     - ``test_h02_firmware_load_survives_lost_answers``,
       ``test_h02_firmware_readback_survives_lost_answers``,
       ``test_h02_unrepeatable_writes_are_not_resent``, ``test_h02_repeatable_write_is_resent``
   * - H3
     - Trace read ``k`` ends with the final status 0x02 after an ``sdram_clk`` reset, while the
       bridge has already parsed read ``k+1``, whose 65,538 bytes are still to come. A library
       that raises at once leaves them to be read as later answers, and the next session takes
       its ``ID`` from four SDRAM bytes. A refused write in a batch leaves the answers of the
       commands behind it in the same way.
     - high
     - Fixed in the library. An error is raised only after every answer of the batch has been
       read. A session opens by draining the line until it has been quiet for 2 ms, then reads
       ``ID`` and stops unless it is 0x52504431.
     - ``test_h03_answers_drained_after_error``, ``test_h03_refused_write_in_a_batch``,
       ``test_h03_session_opens_after_a_cut_readout``, ``test_h03_session_checks_the_identity``
   * - H4
     - With a 2 ms latency timer, answers 9 to 16 of a ``dump`` wait in the chip while a PLL C
       unlock drops reads 17 to 24. The host then sends reads 25 to 32, which arrive after the
       1.09 ms flush and are answered, and takes their answers for those of 17 to 24, printing
       eight registers with the values of eight others.
     - high
     - Fixed in the library and the plan. Commands go in closed batches of at most 16, and the
       next batch is sent only when every answer of the one before has arrived. The latency
       timer is 1 ms. The hardware transport has not been run.
     - ``test_h04_answers_held_by_the_latency_timer``,
       ``test_h04_trace_read_sent_after_a_dropped_one``, ``test_h04_latency_timer_and_purge``
   * - H5
     - In a wrapped ring readout the ``READ_ADDRESS`` write of the second part is sent behind
       the last trace reads of the first. The bus carries it out at once, so the last read of
       the first part returns the start of the ring with status 0x00, and the file repeats one
       block and lacks another.
     - medium
     - Fixed in the library and the plan. Each part is read on its own, and a batch never
       holds a ``READ_ADDRESS`` write after a trace read.
     - ``test_h05_second_part_waits_for_the_first``
   * - H6
     - PLL A unlocks after 4,000 words of a firmware load. ``HOLD`` clears, the core runs a
       mixture of the two images, the resent ``MEM_DATA`` writes are ignored but answered
       0x00, and the library still takes ``HOLD`` as set, so its next ``RATE_ADJ`` write is
       refused with 0x03.
     - medium
     - Fixed in the library. Every recovery drops the library's record of ``HOLD``. After a
       recovery a memory access reads ``CPU_CONTROL``, and a load that finds ``HOLD`` clear
       starts again from the hold.
     - ``test_h06_load_restarts_after_sys_reset``, ``test_h06_hold_forgotten_at_a_recovery``
   * - H7
     - The bridge leaves reset after the session opens. A first command at 1.09 ms falls in the
       flush of 1.0923 ms from the end of that reset, is dropped, and every session starts with
       a recovery of about 12 ms. A first command of ``TOD_STEP`` fails the session.
     - medium
     - Fixed in the library. The session waits for 2 ms of quiet and its first command is the
       read of ``ID``, which is resent harmlessly if it falls in a flush.
     - ``test_h07_first_command_after_the_flush``,
       ``test_h07_bridge_leaving_reset_during_the_drain``, host-level
       ``test_h07_first_command_after_a_bridge_reset``
   * - H8
     - ``hold`` or ``load`` while PTP is locked stops the servo but leaves ``CONTROL`` at 3, so
       the DPLL stays in track on a 1588 clock that nothing disciplines, against the rule that
       lost PTP means holdover.
     - medium
     - Fixed in the library. ``hold`` and ``load`` write ``CONTROL`` to 0 in the command after
       the write that sets ``HOLD``.
     - ``test_h08_hold_clears_ptp_locked``, ``test_h08_load_clears_ptp_locked``, host-level
       ``test_h08_hold_enters_holdover``
   * - H9
     - A field write of ``SOFT_RESET``, ``TRACE_COMMAND``, ``TOD_CTRL`` or ``PTP_RELEASE`` needs
       a read of a write-only register. A field write of ``TOD_SEC_HI.SECONDS`` reads
       ``TOD_SEC_HI``, whose snapshot overwrites the host's ``TOD_SEC_LO`` and ``TOD_NS``, so
       the ``TOD_SET`` after it loads the wrong time. ``dump`` with ``HOLD`` set reads
       ``MEM_DATA`` and moves ``MEM_ADDR``.
     - medium
     - Fixed in the library. Fields of write-only registers and of ``TOD_SEC_HI`` are written
       with the other bits zero and no read. The time is read as ``TOD_SEC_HI``, ``TOD_SEC_LO``
       and ``TOD_NS`` in one batch, a read of the last two alone gives a warning, and ``dump``
       leaves out ``MEM_DATA`` and reads the time words in that order.
     - ``test_h09_write_only_fields_need_no_read``,
       ``test_h09_time_field_write_takes_no_snapshot``, ``test_h09_time_read_in_order``,
       ``test_h09_dump_has_no_read_side_effect``, ``test_h09_time_word_read_alone_warns``
   * - H10
     - ``CAL_NS`` resets to -16 and has no fields, and ``TRIM``, ``RATE_ADJ``, ``STEP_SEC``,
       ``STEP_NS`` and the ``ERROR`` pair are signed. ``write CAL_NS -20`` and a trim of -0.25
       sample are refused as not fitting, and the status shows 4294967280 and two unsigned
       words.
     - medium
     - Fixed in the map and the library. ``format`` ``signed`` marks registers and fields,
       which are range-checked, written and shown signed, and the ``ERROR`` pair is decoded as
       one 64-bit value. The generated tables print -16. The Python map keeps the reset of
       ``CAL_NS`` as 0xFFFFFFF0, the word that a read returns, and its ``format`` shows it
       signed.
     - ``test_h10_signed_register_written_negative``, ``test_h10_command_line_writes_negative``,
       ``test_h10_trim_of_minus_a_quarter_sample``, ``test_h10_phase_error_is_one_signed_value``,
       ``test_h10_signed_reset_value``
   * - H11
     - The owner values cannot describe ``CPU_CONTROL``, which the core could write, or the
       per-master time copies, which ``either`` refuses without need. "Seen ``HOLD``" is not
       defined, so a second call of the tool after ``rpdhost hold`` does not know it.
     - medium
     - Fixed in the plan and the library, with the three owner values kept. ``CPU_CONTROL`` is
       ``host`` because the firmware never sets ``HOLD``, trace and port registers are ``host``
       because the firmware never writes them, and the per-master copies are written at any
       time. ``HOLD`` is seen by a read of ``CPU_CONTROL`` or a write of it in the same session,
       with no recovery since, and the library reads ``CPU_CONTROL`` when it does not know.
     - ``test_h11_hold_without_force``, ``test_h11_time_copies_written_while_cpu_runs``,
       ``test_h11_trace_start_while_cpu_runs``, ``test_h11_hold_seen_by_a_later_session``,
       ``test_h11_exclusive_register_refused_while_cpu_runs``
   * - H12
     - ``rpdhost --sim S trace start 0`` ends the simulation when it closes, so the following
       ``rpdhost --sim S readout samples f.trc`` finds no testbench, and a fresh run holds an
       empty capture.
     - medium
     - Fixed in the testbench and the library. ``close()`` sends ``X`` and the run waits for
       the next connection. ``Q`` is sent by ``--end-run`` or ``close(end=True)``, and by default
       by a transport that started the simulator.
     - ``test_h12_close_leaves_the_run_going``, host-level
       ``test_h12_two_sessions_on_one_run``, three sessions against one run of ``t_host_link``
       (host software guide, Verification)
   * - H13
     - The stop and the read of ``SAMPLE_POINTER`` in one batch can miss up to about 330
       samples and record ``CAPTURE`` set. Header byte 36 is ``PORT`` at readout, not at the
       ``START``. The one ``LOST_SAMPLES`` value in the header cannot show whether this capture
       lost samples.
     - low
     - Fixed in the library and the plan. The readout polls until ``CAPTURE`` clears and reads
       the pointer in a later batch. Byte 36 is specified as ``PORT`` at readout, because the
       trace unit does not report the captured port. ``trace start`` prints ``LOST_SAMPLES``
       before the start, and ``readout`` and ``decode`` warn when the header's value is not 0.
     - ``test_h13_pointer_read_after_the_stop``, ``test_h13_trace_start_shows_lost_samples``,
       ``test_h13_decode_warns_on_lost_samples``
   * - H14
     - A wrapped record readout skips 121 records (1,936 bytes) of the default ring, although
       the readout runs oldest first at about 1,250 records per ms and the writer, at one per
       ms, could reach it only below 16 kB/s.
     - low
     - Fixed in the library and the plan. Only the slot at the pointer, the next to be written,
       is skipped, and the tool reports every break of the capture numbers.
     - ``test_h14_wrapped_ring_skips_one_record``
   * - H15
     - Whether the host model takes bytes with no ``R`` waiting, what the testbench does at
       end-of-file without ``Q``, how a host failure fails the run and which ``C`` commands
       exist are not stated, so a drain could stall the bridge and CI could hang.
     - low
     - Fixed in the testbench and the plan. The model takes every byte into a queue without a
       size limit, so the chip's 1 KB limit is not modelled. End-of-file without ``X`` or ``Q``
       fails the run, ``Q`` carries the host's verdict, and the ``C`` commands are listed and
       take no simulated time.
     - ``test_h15_end_of_run_carries_the_verdict``, host-level
       ``test_h15_host_gone_without_quit_fails_the_run``, ``test_h15_host_failure_fails_the_run``
       and ``test_h15_answers_kept_during_a_wait``
   * - H16
     - ``trace status`` through the trace status command gets the one-byte answer 0x02 while
       the SDRAM is not ready and fails in the very state that the user checks.
     - low
     - Fixed in the library. The trace status is read as registers, so ``READY`` shows clear,
       and no operation uses the trace status command.
     - ``test_h16_trace_status_of_an_sdram_not_ready``, host-level
       ``test_status_while_sdram_not_ready``
   * - H17
     - The register object has no ``count`` or ``per_port``, so ``dump`` reaches one word of
       ``PTP_DATA`` and ``--port`` rests on a window name, and an overlap check on port-0
       addresses passes a DAC window at 0x0600.
     - low
     - Fixed in the map, the generator and the library. Registers carry ``count`` and
       ``meaning``, windows ``per_port``, the library takes ``NAME[i]``, and the generator counts
       the port window over all four ports.
     - ``test_h17_array_and_port_words``, ``test_h17_dump_reaches_every_word``,
       ``test_h17_word_of_an_array_by_index``, ``test_h17_window_on_a_later_port``
   * - K1
     - A PHY at the receive limits of RGMII with internal delay (TsetupR and TholdR of 1.0 ns,
       Reduced Gigabit Media Independent Interface version 2.0, Timing Specifics) gives an eye of
       1.50 ns of delay once the IDDRX1F setup and hold are taken off. With the assumed tree of
       3.0 ns, and the routed RXC path 0.20 ns longer than the data's, it lies from 2.40 to
       3.90 ns, the normal window runs from tap 96 to tap 126, and
       only its lower transition is seen. R = 96 - 1 + 140 = 235 taps places the start of the
       nibble a bit time before the end of the eye, but the nibble starts where the eye starts,
       at 156 taps. The latency is 2.0 ns too long and the stamps 2.0 ns early, while a tree of
       2.0 ns sees the upper transition and gets them right. Every tree from 2.26 to 3.43 ns takes
       the lower transition, so the stamp moves by the PHY's transition time (4 ns less TsetupR
       and TholdR), which the plan says does not appear.
     - medium
     - Fixed. The timestamp refers to the middle of the transition: the centre of a window with
       both ends in range less half a bit time, else the middle of the bad run between the window
       and a window of the other pairing, else the seen end and half an assumed transition of
       1.5 ns of delay, whose departure (±0.5 ns at the RGMII limits) is listed among the
       remaining terms (specification, Receive eye calibration). ``REFERENCE`` reports the case.
     - ``t_rx_eye_1500`` to ``t_rx_eye_4500``, which compare the latency with the PHY model's
       relation of the ``rx_clk`` edge to the middle of the transition, within 0.55 ns, or 1.05 ns
       when one end of the window is seen only
   * - K2
     - The remaining terms take the tap as 25 ps within 5 ps. At 20 ps and with the PHY of K1, the
       eyes of the two pairings leave a gap of 2.502 ns of delay (4 ns less the 1.498 ns eye)
       and the swept points span 126 x 20 ps = 2.52 ns. With a tree of 3.11 ns the swapped eye ends
       9 ps above tap 0 and the normal eye begins 9 ps below tap 126. At most one point with 9 ps
       of margin is good in each pairing, so the window is 2 taps wide at a transition, or no
       point is good and the sweeps repeat without end with every PTP frame dropped. The window
       of at least 13 taps holds at 25 ps only.
     - high
     - Open in part. The range is not widened. ``flow/io_budget.py`` runs the calibration at every
       phase of the eye of a PHY at the RGMII limits and fails when a margin is negative at 25 ps.
       It prints the tap steps over which both margins hold after 0.1 ns of drift (23 to 30 ps on
       its constructed case), and the specification states that below about 21 ps some phases
       leave no window. The tap step is assumed, so this stays a dependence of the capture.
     - ``make io-budget-selftest`` for the model at 25 ps; the simulation's tap is 25 ps only
   * - K3
     - A window cut by an end of the range is centred on its visible part, although the eye goes
       on beyond it. With the PHY of K1 and the assumed tree of 3.0 ns the window is taps 96 to
       126, the delay is set to tap 110, 0.35 ns from the lower transition, and tap 126 would
       leave 0.74 ns. With a tree of 3.43 ns the eye in range is two pieces of 14 taps, the
       swapped one at taps 0 to 12 is chosen, and tap 6 is 0.18 ns from its transition against
       0.33 ns at tap 0. A drift of 0.2 ns of the tree against the delay line after link-up then
       fails the capture, while the budget assumes 0.3 ns of variation.
     - medium
     - Fixed. A window cut by an end of the range is taken as an eye of at least 60 taps, and the
       delay is set 30 taps inside its seen end, or midway when that is nearer the seen end, and
       never past the range. With the eye of K1 the least distance to either end is 0.248 ns over
       every phase at 25 ps (budgets, RGMII receive).
     - ``t_rx_eye_*``, which require the tap to lie inside the model's eye by half the window, or
       by 30 taps when the range cuts it, less 3 taps
   * - K4
     - ``SOFT_RESET`` bit 0 in mid-traffic at the design payload rate, with the PHY of K1 and a
       tree of 1.5 ns. The new sweep starts at tap 0, outside the eye (taps 36 to 94), and 34 of
       its 64 points are bad, so 136 of the 256 frames of the sweep, about 50,000 samples or
       2 ms of every port, fail their FCS and the ports underrun after their 1 ms lead. PTP
       frames are dropped for the whole sweep, about 85 s with PTP traffic alone. A link
       that stops RXC does the same. Release 1.1 lost the frame in flight only, and the
       specification's table of domain resets still says so.
     - medium
     - Fixed in part. The unit is reset with ``sys_clk`` through its own synchronizer, so it keeps
       its result and the delay through a reset of ``rx_clk`` alone and a stop of RXC, and the
       table of domain resets says so. No request starts a sweep, because ``RX_CALIBRATION`` is
       read only.
     - ``t_rx_cal_restart``: ``RX_CALIBRATION`` unchanged in the first access after an ``rx_clk``
       reset and after RXC stops for 3 us, each in the middle of a frame, and every frame and
       timestamp after them
   * - K5
     - DELAYF has no reset, and the plan loads it to 0 only after the last point of a sweep. After
       a reset of ``rx_clk`` alone that follows a sweep which set tap 64, the new sweep counts
       from tap 0 while the delay sits at tap 64. Its points measure taps 64 to 127, the window
       found is 64 taps low in the count, and the load to 0 with the moves to the chosen count
       sets a tap outside the eye. A sweep started again by the time-out or after a sweep without
       a good point begins the same way.
     - medium
     - Fixed. Every sweep, the first after reset included, begins by loading the delay to 0 taps,
       and the unit bench checks the delay against the unit's count after resets in mid-sweep.
     - ``t_rx_cal_restart``, which requires the same result after the sweep that follows a board
       reset
   * - K6
     - A bad frame from the far end, a frame with RXER, or a frame cut by a link drop that keeps
       RXC running makes its point bad. With a tree of 1.5 ns and the PHY of K1 the eye holds
       taps 36 to 94, and one such frame at tap 66 leaves windows of 30 and 28 taps. The first is
       chosen, the tap is 50 instead of 64, 0.35 ns from the lower transition instead of 0.70 ns,
       and R = 65 instead of 95 puts the stamps 0.75 ns late. The eye of one pairing is a single
       run of points, so a bad point between good ones is not a transition.
     - low
     - Fixed. A point is good when at most one of its four frames fails. The unit bench plants a
       frame with a bad FCS inside the eye and requires the whole window.
     - unit bench ``rx_cal``, case one bad frame
   * - K7
     - The plan's simulation delays the data by exactly the taps times 25 ps. The form that
       ``rpd_io_delay`` uses for its output pins, ``z <= #(delay) a`` in ``always @(a)``, holds
       the always block for the delay in Verilator 5.046, so a change of the input within the
       delay is lost. A PHY whose data change every 2 ns, as at the RGMII limits, then reaches
       the registers with nibbles missing at every tap above 80, and a toggle every 1.7 ns
       through 127 taps came out with two of its six changes lost.
     - low
     - Fixed. A process per change keeps every change. The four RXD pins share one instance of
       ``rpd_io_delay`` (``WIDTH`` 4) bound to the whole bus, because an input port bound to one bit
       of a vector that the testbench writes from outside the scheduler never woke its process on
       the clock-loop simulator. The unit bench runs on the ``--timing`` simulator and the CI set
       on the clock loop.
     - ``t_rx_eye_1500`` to ``t_rx_eye_4500`` on the clock-loop simulator of the CI set, with the
       PHY's data changing every 2 ns, and the sweep of release 1.1 in ``runs/tb`` on the
       ``--timing`` simulator
   * - K8
     - The window rule of the specification says that a window cut by the range gets the delay
       30 taps inside its seen end, or midway when that is nearer the seen end, while its table
       and the RTL take whichever is farther from it. With the PHY of K1 and a tree of 3.5 ns the
       window is taps 100 to 126, the text gives tap 113 and the table and RTL give 126, and at
       4.0 ns the swapped window of taps 0 to 38 gets 19 by the text and 9 by the table and RTL.
     - low
     - Fixed in the text, which now says what the table and the RTL do: the farther of the
       midpoint and the tap 30 inside the seen end, kept in range, since the eye goes on past the
       cut end.
     - ``t_rx_eye_3500`` and ``t_rx_eye_4000`` (taps 126 and 9)

Three figures of the plan were corrected without a fault: the nearest-branch error is about
-53 dB at 2 MHz rather than -47 dB and still misses -60 dB, the parser has 1.6 times the line rate
rather than twice, and the fabric multipliers add 4,000 to 6,000 LUTs. Three figures of the
calibration plan were corrected in the same way. With PTP traffic alone the firmware sends no
Delay_Req while PTP frames are dropped, so no Delay_Resp comes back, and at one Sync, Follow_Up
and Announce a second the sweep takes 85 s rather than 64 s. RGMII version 2.0 allows a duty cycle
of 45 to 55 % at 1 Gb/s, which is 0.4 ns rather than 0.2 ns on the falling edge, and without it the
terms other than the rounding already reach +0.55 ns when no transition is seen. The move to the
chosen tap takes 2.0 us and spoils up to four frames of 84 bytes back to back, not one.

The tests named above are cases of the top-level testbench, and the runs are recorded under
``runs/``. The tests of rows H1 to H17 are host unit tests in ``host/tests/test_review.py``,
and those marked host-level run the library against the RTL in ``host/tests/sim``. This table
records where each finding is covered, not whether the test passes. The
queue protocol model was run in full and catches each of its planted faults.
