Budgets
=======

Each budget below is derived term by term from the specification. Figures that come from a
part's data sheet or the board are not known yet, and every such figure is marked as assumed. The
I/O budgets take their routed terms from the release route of commit 422616c, seed 1, except the
USB budget, which takes them from the release route of commit 316e1aa, and mark them as routed.
``make io-budget`` recomputed every interface on all four seeds of 316e1aa with no finding. Where a
run has measured a figure, the run is named.

Launch error after lock
-----------------------

After lock, the first sample of a burst tagged ``L`` must leave the pins within 40 ns of true
time ``L + LATENCY_NS`` plus the port's delay trim (specification, Delay trim). True time is the grandmaster's, so the budget includes the error of the
local 1588 clock as well as the DPLL's own error. The launch itself adds no quantization, because
a port starts at the exact fraction ``d`` and not at the next slot.

.. list-table::
   :header-rows: 1

   * - Term
     - Arithmetic
     - Peak (ns)
     - Source
   * - PTP timestamp quantization, random part
     - slave stamps ``t2`` and ``t3`` latched in ``sys_clk``, (q2 + q3) / 2 with 4.1 ns rms per
       exchange, averaged by the servo over about 100 exchanges
     - 1
     - servo bandwidth assumed
   * - PTP timestamp quantization, bias of ``t2``
     - the latch phase of the sync arrivals can stand still against the grandmaster's sync
       interval and leave 10 ns in ``t2``, of which the offset takes half
     - 5
     - derived
   * - PTP timestamp quantization, bias of ``t3``
     - a frame start whose ``tx_clk`` edge meets a ``sys_clk`` edge is caught one ``sys_clk``
       cycle later, which leaves a mean of -4 ns in ``t3`` (Timestamp crossings), of which the
       offset takes half
     - 2
     - derived
   * - PTP servo tracking of oscillator drift
     - the servo's drift term removes the standing error of a ramp, and lock is reported only
       with every 8-sample mean of the filtered offset below 10 ns
     - 10
     - derived from the lock test
   * - network delay variation left after the servo
     - direct link
     - 2
     - assumed
   * - capture quantization, random part
     - 2.3 ns rms per capture on the 8 ns ``tx_clk`` grid, averaged over about 64 captures by
       the PI filter, 3 sigma
     - 0.9
     - derived
   * - capture quantization, residual bias
     - four latch phases 2 ns apart near offsets where the capture instant stands still, 1 ns
       at most, plus 0.5 ns from the dropped fraction of a nanosecond
     - 1.5
     - derived, +1.46 ns measured at 40 ppm in ``model-loop``
   * - calibration of ``CAL_NS`` and the LVDS output delay over temperature and voltage
     -
     - 2
     - assumed
   * - nanosecond truncation in ``S()`` and whole-nanosecond ``CAL_NS``
     - at most 1 ns
     - 1
     - derived
   * - DPLL tracking of DAC clock drift
     - 0.5 ppb/s of drift over the DPLL's integral gain of 244 s^-2
     - 0.002
     - drift assumed
   * - resampler phase quantization
     - half of 2^-16 input samples
     - 0.001
     - derived
   * - CLKDIVF parity, pipeline lengths
     - measured by the capture at the ``dac_clk`` frame
     - 0
     - derived
   * - sum of peaks
     -
     - 25.4
     -

The margin is 14.6 ns against 40 ns. The largest term is the 1588 clock's own error at the time
the PTP slave reports lock. The servo's lock test bounds the filtered offset by 10 ns and loses
lock above 30 ns, and its drift term follows an oscillator ramp, so this term no longer grows
with the drift rate as a plain PI servo's would. The DPLL's own loop is almost 90 times faster
than the servo and makes its drift term negligible.

The run ``model-loop`` measured a worst launch error after lock of 22.43 ns with both clocks
drifting by 0.5 ppb/s, 10.36 ns after relock, and 24.72 ns and 23.09 ns at fixed offsets, all
below this budget, with the ``sys_clk`` latch. With the ``tx_clk`` latch the same cases gave
19.81 ns after lock, 9.90 ns in R1 and 24.03 ns in R3. The DPLL's share of the launch error, the launch error less the 1588 clock's
own error, stayed between -10.0 and +9.1 ns in every locked capture of that run.

The bias of ``t2`` comes from a 20 ns latch whose phase can stand still, and latching the
receive timestamp in a 125 MHz clock would cut it to 2 ns. The bias of ``t3`` comes from the
coincident edge of ``tx_clk`` and ``sys_clk``, and the capture latch's method (the 1588 time of
the catching ``tx_clk`` edge) would remove it; neither change is built.

The DAC capture is latched in ``tx_clk``. Its residual bias appears where the capture interval,
1 ms, moves the capture instant by a whole multiple of 8 ns against ``tx_clk``, so that the
instant stands still and the dither of whole 10 ns steps gives four phases 2 ns apart. The mean
wait for the catching edge then lies between 3 and 5 ns against the calibrated 4 ns, so the bias
is at most 1 ns. The run ``model-loop`` measured +1.46 ns at 40 ppm (+5.46 ns with the earlier
``sys_clk`` latch) and +0.52 ns at 30 ppm.

The sum was recomputed for the ``tx_clk`` latch. The runs named measure the launch error
itself, not the terms one by one.

Timestamp crossings
-------------------

The PTP slave's receive and transmit timestamps (``t2`` and ``t3``) both reach the 1588 clock
through a toggle, two ``sys_clk`` flops and a latch, and the mean latency from the reference
point at the pins is subtracted (specification, Transmit MAC and timestamps). The error left in
one timestamp is:

.. list-table::
   :header-rows: 1

   * - Term
     - Transmit (ns)
     - Receive (ns)
     - Source
   * - latch quantization, one ``sys_clk`` period
     - -8 to +8 in five equally frequent phases
     - -10 to +10, uniform
     - derived
   * - a toggle edge that coincides with a ``sys_clk`` edge taken at the earlier edge
     - -12 instead of +8, one phase in five
     - inside the uniform term
     - derived
   * - routed delay of the toggle to the first synchronizer flop, skew of the clock nets
     - ±2
     - ±2
     - assumed, routed value at release
   * - variation of the output delay taken as 4.0 ns in ``TX_STAMP_LATENCY_NS``
     - ±1
     -
     - assumed
   * - variation of the RXC insertion (3.0 ns) and the PHY receive delay (2.0 ns) taken in
       ``RX_STAMP_LATENCY_NS``
     -
     - ±1
     - assumed
   * - bound
     - -15 to +11
     - -13 to +13
     -

Both constants are whole nanoseconds and exact for the assumed figures, so rounding adds nothing.
The transmit quantization averages to zero over any five frames only if the coinciding phase is
taken at the later edge. Which edge takes it depends on the routed delays of the build, so the
transmit timestamp can carry a mean bias of up to -4 ns, which enters the clock offset at half,
2 ns. The launch error budget above does not list this term yet. The receive timestamp has no
such bias from the crossing itself, because ``rx_clk`` is unrelated to ``sys_clk``.

Lock time
---------

The loop must lock within 60 s of PTP sync from a DAC clock 50 ppm off. The PI filter's gains
per 1 ms update are:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - proportional gain
     - ``KP`` x 2^8 x 25,000 / 2^40, phase corrected per update per unit of error
     - 0.0156
   * - integral gain
     - ``KI`` x 25,000 / 2^40
     - 2.44 x 10^-4
   * - natural frequency
     - sqrt(2.44 x 10^-4) per update
     - 15.6 rad/s (2.5 Hz)
   * - damping
     - 0.0156 / (2 sqrt(2.44 x 10^-4))
     - 0.5
   * - decay time constant
     - 1 / (0.5 x 15.6 rad/s)
     - 0.128 s

Acquire measures the frequency over 64 captures. At 50 ppm the error grows by 3.2 us in that
time, which the 64-bit error holds easily. Each capture's quantization is within ±10 ns of its
mean, so the difference of two captures is good to 20 ns and the frequency to 20 ns / 64 ms =
0.31 ppm. With the 1588 clock's own frequency still settling just after PTP sync (assumed 0.5
ppm at most), the residual frequency error entering track is at most 0.8 ppm.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - wait for the first capture
     - 1 ms
   * - first phase load, first capture after it
     - 2 ms
   * - frequency measurement, ``e0`` to ``e64``
     - 64 ms
   * - second phase load, ports released at the capture after it
     - 2 ms
   * - PI settling of 0.8 ppm: the error peaks at 28 ns after 78 ms and its envelope falls
       below 5 ns after 0.32 s
     - 0.32 s
   * - alignment to the next block of 64 captures
     - 64 ms at most
   * - 16 good blocks in a row
     - 1.024 s
   * - total from PTP sync
     - 1.5 s

The run ``model-loop`` measured 1.090 s from PTP sync to DPLL lock in every case, with the DAC
clock 50 to 60 ppm off and with the step limit described below in place. The margin against 60 s
is large, so the budget is set by the PTP slave's own time to reach ``PTP_VALID``, which lies
before the 60 s start (14.2 s after power-up in that run). Once locked, the mean of 64 captures
has a random part of 0.7 ns rms, far below the 10 ns lock threshold. The bias terms of the launch
budget do not reach the lock test, because the integral path drives the mean error to zero.

``STEP_LIMIT`` binds on capture noise. A 20 ns step of the error moves the proportional term by
0.31 ppm, against a limit of 0.05 ppm per update. The ratio then follows the filter output at a
slew of 50 ppm/s, which is fast against the 2.5 Hz loop, so it acts as a low-pass filter on the
noise. The settling figures above are for the linear loop.

Relock after holdover is not covered by this budget. Recover loads the phase above 160 ns, which
removed the limit cycle of phase loads that the run ``model-loop`` first showed, and that run
now relocks about 1 s after recover is entered. It still misses the launch limit for 1.6 s after
the relock, with a worst of +48.51 ns, because the PTP slave reports lock while the 1588 clock is
still 46 ns from the grandmaster, and the DPLL measures against the 1588 clock and cannot see
that error.

DAC clock loss detection
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Arithmetic
     - Detection
   * - clock stops
     - 50 ``sys_clk`` cycles after the last monitor edge, plus the two-flop synchronizer
     - 1.1 us
   * - clock 11 % slow
     - at most two rate windows of 32 edges of 90 ns each, plus the synchronizer
     - 5.8 us
   * - clock 11 % fast
     - at most two rate windows of 32 edges of 72 ns each, plus the synchronizer
     - 4.7 us
   * - required
     -
     - 10 us

The rate test accepts -9.9 % to +10.3 % of the nominal rate, so a clock between 10 % and
10.3 % fast is not declared lost. One cycle of quantization in a window of 128 is 0.8 %, so the
boundary is fuzzy by that much in any case. A PLL B unlock resets the DAC domains at once and
does not wait for the monitor.

SDRAM timing
------------

The trace writes one port's resampler output, 25 MS/s of 32 bits, which is 100 MB/s or half the
raw 200 MB/s of a 16-bit SDRAM at 100 MHz. The part is assumed to be a common 256 Mb x16 SDR
SDRAM of a 143 MHz grade, with four banks of 8,192 rows of 512 columns. The controller counts
every parameter in whole ``sdram_clk`` cycles of 10 ns, rounded up.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Part
     - Cycles used
     - Source
   * - tRCD, activate to read or write
     - 20 ns
     - 2
     - assumed
   * - tRP, precharge to activate or refresh
     - 20 ns
     - 2
     - assumed
   * - tRAS, activate to precharge, minimum
     - 42 ns
     - 5
     - assumed
   * - tRC, activate to activate in one bank
     - 63 ns
     - 7
     - assumed
   * - tRRD, activate to activate in another bank
     - 14 ns
     - 2
     - assumed
   * - tWR, last write word to precharge
     - 14 ns
     - 2
     - assumed
   * - tRFC, refresh to any command
     - 66 ns
     - 7
     - assumed
   * - tMRD, mode register to any command
     - 2 cycles
     - 2
     - assumed
   * - CAS latency at 100 MHz
     - 3
     - 3
     - assumed
   * - tREFI, 8,192 refreshes per 64 ms
     - 7.8 us
     - 750
     - assumed
   * - power-up wait before the first command
     - 100 us
     - 20,000
     - assumed

The controller's own spacing meets tRC and tRRD without a counter of its own: every burst holds
its row for at least tRAS, and the next activate follows the precharge by at least one cycle, or
by tRP in the same bank. The efficiency that follows from these figures, 98.1 % for sample
writes against the requirement's 70 %, is derived in the specification (Trace and SDRAM, SDRAM
bandwidth), together with the depth of the sample FIFO.

I/O timing
----------

nextpnr does not time paths to and from the pins against the external parts, so each interface
is budgeted here. ``flow/io_budget.py`` follows every pin of the constraint file to its first or
last register, and each of those registers' clocks back to a PLL or a pin, in the routed design and
its SDF. It prints a table per interface with the budgets of this section and fails when a margin
is negative, a pin or path is missing, a register is not where its budget puts it, a net on these
paths has no route, a PLL has no CLKFB connection in the text configuration, or a line that it
needs cannot be read. ``make io-budget`` runs it on every seed after ``make pnr-seeds`` and writes
``pnr-N/io_budget.txt``. The routed figures below are
from commit 422616c, seed 1, except those of the USB subsection, which are from commit 316e1aa.

The ECP5 timing model of nextpnr holds only part of what these budgets need. It gives the I/O
buffers no delay, and the I/O registers no clock to output towards the pad and no setup or hold
from it. It gives a fixed 0.05 ns from a pad to its I/O logic and 0.10 ns back, 0.25 ns from a
clock pin to its DCCA or PLL, 0.15 ns from a PLL output to its DCCA, and no delay from a DCCA to
any sink of its global net. The routed design therefore fixes the structure of every interface,
the delay settings and PLL phases written into it, and the fabric routes. The buffer, I/O
register and clock tree terms stay assumed until the ECP5 data sheet's figures for the -8 grade
replace them, and the fixed pad connections, which are part of those figures, are not added to
them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Registers in the routed design
     - Clock
     - Routed figures, seed 1
   * - RGMII receive
     - IDDRX1F in the I/O cell, behind an input delay of 127 taps
     - ``rx_clk`` from PCLKT6_0 on the primary clock net
     - RXC pad to the registers 0.25 ns, data pads 0.05 ns
   * - RGMII transmit
     - ODDRX1F in the I/O cell
     - ``tx_clk``, TXC on ``tx_clk90``
     - TXC 2.00 ns after the data from the PLL A phases, skew 0
   * - MDIO and MDC
     - fabric flops, MDIO input through two flops
     - ``sys_clk``
     - MDC 1.61 to 1.92 ns, MDIO out 1.33 to 1.59 ns and in 3.49 to 3.84 ns
   * - DAC LVDS
     - ODDRX2F in the I/O cell
     - ``eclk`` and ``dac_clk``
     - clock output delay 50 taps, data and frame 0 taps, skew 0
   * - SDRAM
     - output and input registers in the I/O cell, output enable in the fabric
     - ``sdram_clk``
     - output enable 3.73 ns after the data registers' clock, skew 0
   * - USB bridge
     - output and input registers in the I/O cell, output enable in the fabric
     - ``usb_clk`` from PLL C
     - CLKOUT to PLL C 1.42 to 1.52 ns on general routing, output enable 5.78 ns
   * - PHY reset and interrupt, board reset
     - fabric flops, the interrupt through two flops
     - ``sys_clk``
     - 1.78 to 2.12 ns, 3.69 to 4.07 ns and 2.32 to 2.80 ns

Skew is the routed difference between the clock and pad paths of the pins of one interface. It is
zero wherever every register of the interface sits in an I/O cell, because nextpnr models both
paths by the fixed figures above, so the output skew terms below stay assumed.

The route of commit 422616c had no input delay on RXD and RX_CTL, left the PLL C feedback net
without a route, and raised the ``usb_d`` enable with the first write strobe. A route of seed 1
made on commit 3df91f4 with the changes described below has an input delay of 127 taps on all
five receive pins, PLL C fed back from CLKOP (its tile in the text configuration holds the CLKFB
arc, as those of PLL A and PLL B do), every global clock net routed, and an enable path of
4.08 ns. Its fabric paths of MDIO, MDC and the resets differ from the table by up to 1.2 ns, and
every MDIO margin stays above 43 ns.

RGMII receive, 1 Gb/s
~~~~~~~~~~~~~~~~~~~~~

The PHY adds the receive clock delay itself, so RXD and RX_CTL are centred on both edges of
RXC. ``rx_clk`` enters on a PCLK pin and reaches the IDDRX1F registers through a primary clock
net. Each bit lasts 4 ns, and the PHY centres the data on it. The clock insertion beyond the
routed 0.25 ns is not in the timing model and is taken as 3 ns, and the input delay of each data
pin's I/O cell (DELAYG, ``rpd_io_delay``) matches it with 127 taps, the largest setting.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - PHY data valid before and after RXC at its pins
     - 1.2
     - 1.2
     - assumed
   * - RXC to RXD board skew
     - -0.1
     - -0.1
     - assumed
   * - RXC pad to the registers less data pad to the registers (0.25 - 0.05)
     - 0.2
     - -0.2
     - routed
   * - primary clock tree insertion beyond the routed part
     - 3.0
     - -3.0
     - assumed
   * - data input delay, 127 taps of 25 ps
     - -3.175
     - 3.175
     - routed (setting)
   * - variation of the insertion against the input delay
     - -0.3
     - -0.3
     - assumed
   * - IDDRX1F setup and hold
     - -0.3
     - -0.6
     - assumed
   * - margin
     - 0.53
     - 0.18
     -

Without the input delay the hold side fails by 3.0 ns, because the capture edge then falls after
the next data change. The two sides would balance at 134 taps, beyond the DELAYG range, so the
hold margin stays the thinner one. Both margins rest on the assumed insertion of 3 ns and the tap
size of 25 ps, which the data sheet must confirm. At 127 taps neither margin is negative for an
insertion of 2.475 to 3.175 ns. The USB budget takes the same 3 ns for the ``usb_clk`` tree, so a
data sheet figure moves both budgets at once. With the delay in place each ``rx_clk`` edge
takes the bit that the PHY centred on it, as in simulation, which is what the 3 ns insertion in
``RX_STAMP_LATENCY_NS`` assumes (specification, Timestamp reference point).

RGMII transmit, 1 Gb/s
~~~~~~~~~~~~~~~~~~~~~~

TXD and TX_CTL leave through ODDRX1F on ``tx_clk``, and TXC through ODDRX1F on ``tx_clk90``. The
routed PLL A settings put CLKOS2 one VCO cycle (2 ns) after CLKOS, so TXC rises 2 ns after each
data change and the clock is centred in the 4 ns bit at the pins. The PHY's own transmit delay
must therefore be off. The PHY figures are assumed from the receive timing of RGMII version 2.0.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - TXC after the data change, and the next change after TXC
     - 2.0
     - 2.0
     - routed
   * - routed skew between TXC and the data pins
     - 0
     - 0
     - routed
   * - output skew between TXC and the data pins of bank 6
     - -0.2
     - -0.2
     - assumed
   * - PLL A phase error between CLKOS and CLKOS2, jitter
     - -0.1
     - -0.1
     - assumed
   * - DDR duty cycle distortion
     - -0.2
     - -0.2
     - assumed
   * - board skew between TXC and TXD
     - -0.1
     - -0.1
     - assumed
   * - PHY setup and hold at TXC
     - -1.0
     - -1.0
     - assumed
   * - margin
     - 0.4
     - 0.4
     -

Both sides have the same margin because the clock is centred. The data and the forwarded clock
come from the same kind of output register on two global nets of PLL A, and nextpnr gives both
nets the same delay, so the whole skew between them stays in the assumed output skew term.

MDIO and MDC
~~~~~~~~~~~~

MDC is ``sys_clk`` divided by 24 (480 ns), and MDC and MDIO leave from fabric flops. MDIO
changes at the falling edge of MDC, so it is valid for 240 ns on each side of the rising edge.
A read bit is taken at the ``sys_clk`` edge that raises MDC, from the second of two flops, so the
pin is sampled 40 ns before that edge. The PHY figures are those of IEEE 802.3, clause 22 (MDIO
timing relationship to MDC): 10 ns setup and hold, and 0 to 300 ns from MDC to its MDIO output.

.. list-table::
   :header-rows: 1

   * - Path
     - Arithmetic
     - Margin (ns)
   * - write setup
     - 240 - 0.04 (routed MDIO late against MDC early) - 1.0 (buffers, assumed) - 10
     - 229.0
   * - write hold
     - 240 - 0.66 (routed MDC late against MDIO early) - 1.0 (buffers, assumed) - 10
     - 228.3
   * - read setup
     - 440 - 2.47 (routed MDC launch) - 3.84 (routed MDIO input) + 0.15 (routed clock of the
       first flop) - 6.0 (buffers and board, assumed) - 300 - 0.5
     - 127.3
   * - read hold
     - 40 + 2.09 (routed MDC launch) + 3.49 (routed MDIO input) - 0.15 - 0 - 0.5
     - 44.9

PHY reset is static, and the PHY interrupt and the board reset pass a synchronizer, so they have
no budget beyond their routed paths.

DAC LVDS, 400 Mb/s
~~~~~~~~~~~~~~~~~~

Data and frame leave through ODDRX2F on ``eclk``, and the forwarded 200 MHz clock leaves through
the same kind of register. The routed design delays the clock by 50 output delay taps and the data
by none, half a bit time at about 25 ps a tap, so that the clock edges fall in the middle of each
bit.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup side (ns)
     - Hold side (ns)
     - Source
   * - clock output delay after the data change, and the next change after it
     - 1.25
     - 1.25
     - routed, 50 taps
   * - routed skew between the clock and the data pins
     - 0
     - 0
     - routed
   * - output skew between pairs of bank 3
     - -0.2
     - -0.2
     - assumed
   * - PLL B output jitter and DDR duty cycle distortion
     - -0.1
     - -0.1
     - assumed
   * - output delay tap variation, ±20 % of 1.25 ns
     - -0.25
     - -0.25
     - assumed
   * - board skew between pairs
     - -0.05
     - -0.05
     - assumed
   * - DAC receiver setup and hold
     - -0.3
     - -0.3
     - assumed
   * - margin
     - 0.35
     - 0.35
     -

Both sides have the same margin because the clock is centred. The DAC clock input reaches PLL B
through its DCCA in 0.25 ns, and nothing has to cancel it, because the outputs are
source-synchronous to the forwarded clock. The samples cross from ``res_clk`` to ``dac_clk``
inside the FPGA through the ping-pong register, read 40 to 50 ns after each write in an 80 ns
window, and that path is bounded in the clock and reset plan.

SDRAM, 100 MHz
~~~~~~~~~~~~~~

Every SDRAM signal is registered in its I/O cell on ``sdram_clk``, and the SDRAM clock is
forwarded inverted, so commands and write data are sampled half a period after they leave. A read
word is captured at the first ``sdram_clk`` edge after the SDRAM edge at which it is valid. The
part is assumed to be a 143 MHz grade run at 100 MHz with CAS latency 3. In the routed design
every SDRAM pin has its registers in its I/O cell on one global net, and the clocks of the
``sdram_ck`` register and of the read data registers differ by 0 ns in it.

.. list-table::
   :header-rows: 1

   * - Term
     - Value (ns)
     - Source
   * - clock to output of an I/O register, minimum and maximum
     - 2.5, 4.5
     - assumed
   * - board delay
     - 0.5
     - assumed
   * - SDRAM input setup and hold, tIS and tIH
     - 1.5, 0.8
     - assumed
   * - SDRAM access time and output hold, tAC and tOH
     - 5.4, 2.7
     - assumed
   * - FPGA input setup and hold
     - 0.5, 0.5
     - assumed
   * - clock of the read data registers less clock of the ``sdram_ck`` register
     - 0
     - routed
   * - ``sdram_clk`` edge to the tristate control of ``sdram_dq``, clock, clock to Q and route
     - 3.73
     - routed

For writes and commands, data and clock leave through the same kind of register, so their
skew is at most 2.0 ns. The setup margin is 5.0 - 2.0 - 1.5 = 1.5 ns and the hold margin
5.0 - 2.0 - 0.8 = 2.2 ns. For reads, the SDRAM sees its clock 5.0 + 4.5 + 0.5 = 10.0 ns after
the FPGA's edge at the latest. Data are valid at the FPGA pins from 10.0 + 5.4 + 0.5 = 15.9 ns
to, at the earliest, 5.0 + 2.5 + 0.5 + 10.0 + 2.7 + 0.5 = 21.2 ns, and are captured at 20 ns.
The read setup margin is 20 - 15.9 - 0.5 = 3.6 ns and the hold margin 21.2 - 20 - 0.5 = 0.7 ns.

A read command in the output registers from edge ``t`` therefore puts its first word into the
input registers at edge ``t + 4``, that is CL plus one. A simulation model with no pin delays
must change its output to the word that is valid at ``sdram_ck`` edge ``k`` between 5 and 15 ns
after edge ``k - 1`` (tAC and tOH of 7 ns are used), so that the controller sees each word at the
edge that the budget gives.

The output enable of ``sdram_dq`` stays in the fabric, because the tristate buffer takes it
through an inverter. It rises one cycle before the first word of a write burst and falls one
cycle after the precharge, and a read's data reach the pins no sooner than three cycles later.
Its routed 3.73 ns, with the buffer's enable taken as the longest clock to output, leaves
10 + 2.5 - 3.73 - 4.5 = 4.3 ns before the first word of a burst reaches the pins. After a read
burst the next write drives the bus no sooner than six cycles after the precharge, when the SDRAM
has released it.

The read hold margin of 0.7 ns is the thinnest of this budget, and the routed design does not
change it. Its terms are the minimum clock to output of the I/O registers, the FPGA input hold and
the skew of one global net across bank 1, and the timing model holds none of them, so the margin
rests on the assumed figures until the data sheet gives them.

USB 245 synchronous FIFO, 60 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge drives CLKOUT, which reaches PLL C through fabric because bank 4 has no clock pin.
PLL C feeds CLKOP straight back to CLKFB through general routing, and ``usb_clk`` leads CLKOP by
``USB_CLOCK_ADVANCE`` eighths of the 600 MHz VCO cycle (0.208 ns each). The feedback passes no
global buffer, so it cancels none of the ``usb_clk`` global tree. The insertion of that tree
beyond the routed part is taken as 3.0 ns, the figure that the RGMII receive budget assumes for
its primary clock net, and the I/O budget check uses one constant for both. The advance must
cover the clock's input buffer, its route to the PLL and the ``usb_clk`` path with its tree, less
the feedback route, and it is set to balance the two hold paths below. The routed figures of this
subsection come from the release route of commit 316e1aa, seed 1, and the column for 14 steps
applies that setting to the same route.

.. list-table::
   :header-rows: 1

   * - Term
     - Value (ns)
     - Source
   * - period
     - 16.67
     - specification
   * - bridge outputs (data, RXF#, TXE#) change after CLKOUT
     - 1.0 to 7.15
     - assumed
   * - bridge input setup before CLKOUT, hold after it
     - 8.0, 0
     - assumed
   * - input buffer of CLKOUT and of each data pin
     - 1.0
     - assumed
   * - CLKOUT pin to the PLL C input
     - 1.417 to 1.520
     - routed
   * - ``usb_clk`` from CLKOS to the I/O registers, through its DCCA
     - 0.15
     - routed
   * - insertion of the ``usb_clk`` global tree beyond the routed part
     - 3.0
     - assumed
   * - feedback route from CLKOP to CLKFB
     - 0.577 to 0.651
     - routed
   * - variation not cancelled by PLL C, ±20 % of buffer and pin route
     - ±0.504
     - assumed
   * - setup and hold of the input register
     - 0.5, 0.5
     - assumed
   * - FPGA clock to output of an I/O register, minimum and maximum, with board
     - 2.3, 4.8
     - assumed
   * - clock edge to the tristate control of ``usb_d``, clock to Q and route
     - 6.32
     - routed

``usb_clk`` reaches the I/O registers 1.0 + 1.417 + 0.15 + 3.0 - 0.651 - 0.504 = 4.412 ns to
1.0 + 1.520 + 0.15 + 3.0 - 0.577 + 0.504 = 5.597 ns after CLKOUT at the pin, less the advance.
``USB_CLOCK_ADVANCE`` of 26 steps (5.417 ns) gives the largest least setup or hold margin, with
``usb_clk`` at the registers from -1.005 to +0.180 ns, and ``rpd_top`` sets 26.

.. list-table::
   :header-rows: 1

   * - Path
     - Arithmetic, advance 26
     - Margin, advance 26 (ns)
     - Margin, advance 14 (ns)
   * - input setup
     - 16.667 - 1.005 - 7.15 - 1.0 - 0.5
     - 7.01
     - 9.51
   * - input hold
     - 1.0 + 1.0 - 0.180 - 0.5
     - 1.32
     - -1.18
   * - output setup
     - 16.667 - 0.180 - 4.8 - 8.0
     - 3.69
     - 1.19
   * - output hold
     - -1.005 + 2.3 - 0
     - 1.30
     - 3.80
   * - output enable
     - 2 x 16.667 - 0.180 - 6.320 - 4.8 - 8.0
     - 14.03
     - 11.53

This is the tightest of the I/O budgets. The earlier setting of 14 steps was derived while PLL C
fed back through a global buffer of its own, which cancelled the tree. With the direct feedback
it leaves ``usb_clk`` 1.50 to 2.68 ns after CLKOUT, and input hold fails by 1.18 ns because the
capture edge falls after the bridge's earliest change. The output enable of ``usb_d`` rises one
cycle before the edge that lowers ``usb_wr_n``, so the first byte of a write leaves two periods,
less the bridge's setup, for the route to the tristate control and the buffer's enable, which is
taken as the longest clock to output. The routed enable path comes mostly from the distance
between the enable register and bank 4, and it lay between 5.45 and 6.32 ns on the four seeds
below.

Both hold margins rest on the assumed tree insertion. At 26 steps no setup or hold margin is
negative for an insertion of 1.71 to 4.31 ns, which contains the 2.475 to 3.175 ns over which the
RGMII receive margins hold, so one insertion inside the receive budget's range meets both
budgets. At 14 steps the USB budget held only from 0 to 1.81 ns, and no insertion met both. The
data sheet's clock tree figures must confirm the 3.0 ns. The tree insertion has no variation
term of its own here, and the range above is what covers it.

The constraints do not fix the CLKOUT or feedback routes, so ``make io-budget`` derives the
advance again on every seed of a release. It prints the advance that gives the largest least
margin and fails when the routed advance lies more than one step from it, as well as on any
negative margin. On the release route of commit 316e1aa the four seeds gave the figures below,
with the same CLKOUT and feedback routes on every seed, and the check reported no finding on any
of them.

.. list-table::
   :header-rows: 1

   * - Seed
     - CLKOUT to PLL C (ns)
     - CLKOP to CLKFB (ns)
     - Best advance
     - Least setup or hold margin at advance 26 (ns)
     - Output enable route (ns)
     - Output enable margin at advance 26 (ns)
   * - 1
     - 1.417 to 1.520
     - 0.577 to 0.651
     - 26
     - 1.30
     - 6.32
     - 14.03
   * - 2
     - 1.417 to 1.520
     - 0.577 to 0.651
     - 26
     - 1.30
     - 5.90
     - 14.45
   * - 3
     - 1.417 to 1.520
     - 0.577 to 0.651
     - 26
     - 1.30
     - 5.45
     - 14.91
   * - 4
     - 1.417 to 1.520
     - 0.577 to 0.651
     - 26
     - 1.30
     - 5.99
     - 14.37

Not derived from the routed design
----------------------------------

The following terms of the I/O budgets are not in nextpnr's timing model and stay assumed: the
input and output buffer delays, the clock to output, setup and hold of the I/O registers, the
insertion and skew of the global and primary clock nets, the PLL phase error and jitter, the
output delay tap variation, and every board and part figure. The routed delays of the timestamp
crossings come from the crossing check of the release route (Timestamp crossings, and the clock
and reset plan).
