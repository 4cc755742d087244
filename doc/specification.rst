Timing subsystem specification
==============================

The subsystem receives four streams of complex baseband over Gigabit Ethernet, holds each in a
1 ms pending symbol queue, and launches every burst at the IEEE 1588 time in its tag. Each port
is resampled from 6.25 MS/s in the 1588 timebase to 25 MS/s in the timebase of the free-running
DAC clock and leaves on LVDS. One DPLL steers a single ratio for all four resamplers so that the
two timebases agree. The prototype is an LFE5U-85F-8 in CABGA554.

This manual is the reference for the RTL, the bit-exact model in ``model/`` and the testbench.
Where it gives an arithmetic rule, the RTL and the model follow it bit for bit.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Logic
   * - ``osc_clk``
     - oscillator, PLL A input pin
     - 25 MHz
     - PLL A only
   * - ``sys_clk``
     - PLL A
     - 50 MHz
     - 1588 clock, DPLL, parser, queue write sides, CPU, register bus
   * - ``tx_clk``
     - PLL A
     - 125 MHz
     - RGMII transmit, capture latch
   * - ``tx_clk90``
     - PLL A, 90 degrees
     - 125 MHz
     - RGMII TXC output register only
   * - ``sdram_clk``
     - PLL A
     - 100 MHz
     - SDRAM controller, trace write side
   * - ``rx_clk``
     - PHY
     - 125 MHz
     - RGMII receive
   * - ``dac_ref_clk``
     - DAC card, LVDS
     - 100 MHz
     - PLL B input, DAC clock monitor divider
   * - ``eclk``
     - PLL B
     - 200 MHz
     - ODDRX2F edge clock in bank 3
   * - ``dac_clk``
     - CLKDIVF of ``eclk``
     - 100 MHz
     - gearbox, frame counter, capture toggle
   * - ``res_clk``
     - PLL B
     - 50 MHz
     - queue read sides, schedulers, resamplers, DAC timebase
   * - ``usb_clk``
     - USB bridge CLKOUT through PLL C
     - 60 MHz
     - FIFO interface

``sys_clk``, ``tx_clk``, ``tx_clk90`` and ``sdram_clk`` come from one VCO, and so do ``eclk``,
``dac_clk`` and ``res_clk``. Their edges keep a fixed relation, but nextpnr does not time paths
between two PLL outputs, so data passes between any two of these clocks only through the
crossings of the clock and reset plan, as between unrelated clocks. The exceptions are the
sample crossing from ``res_clk`` to ``dac_clk`` and the ``sys_clk`` parity sample of the capture
latch in ``tx_clk`` (Capture), which rely on the fixed phase, and the gearing between ``dac_clk``
and ``eclk`` inside the ODDRX2F.

PLL settings
~~~~~~~~~~~~

The VCO of an ECP5 PLL runs at the input frequency divided by CLKI_DIV, times CLKFB_DIV, times
the divider of the output that closes the feedback loop. The VCO must stay between 400 and
800 MHz, the phase detector between 3.125 and 400 MHz and every output at or below 400 MHz
(ECP5 and ECP5-5G Family Data Sheet, section sysCLOCK PLL Timing).

.. list-table::
   :header-rows: 1

   * - PLL
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - Output dividers
     - Phase detector
     - VCO
   * - A
     - ``osc_clk``, 25 MHz
     - 1
     - 2
     - CLKOP 10 (``sys_clk``, feedback), CLKOS 4 (``tx_clk``), CLKOS2 4 delayed by one VCO
       cycle (``tx_clk90``), CLKOS3 5 (``sdram_clk``)
     - 25 MHz
     - 500 MHz
   * - B
     - ``dac_ref_clk``, 100 MHz
     - 1
     - 2
     - CLKOP 3 (``eclk``, feedback), CLKOS 12 (``res_clk``)
     - 100 MHz
     - 600 MHz
   * - C
     - USB CLKOUT, 60 MHz, through fabric
     - 1
     - 1
     - CLKOP 10 (feedback), CLKOS 10 (``usb_clk``, advanced in steps of 208 ps)
     - 60 MHz
     - 600 MHz

The DAC clock may be up to ±100 ppm from 100 MHz, so PLL B's VCO lies between 599.94 and
600.06 MHz, 200 MHz inside either limit. A VCO of 800 MHz (CLKOP_DIV 4, CLKOS_DIV 16) would
give the same outputs, but the DAC clock at +100 ppm would drive it to 800.08 MHz, above the
maximum, so it is not used. The oscillator and the USB bridge clock are assumed to be within
±100 ppm as well, which moves the VCOs of PLL A and PLL C by at most 0.06 MHz.

``tx_clk90`` trails ``tx_clk`` by one VCO cycle (2 ns, 90 degrees at 125 MHz). PLL C's ``usb_clk``
leads its feedback copy by the routed delay from the USB clock pin to the PLL input and the
insertion of the ``usb_clk`` tree, which CLKOP feedback does not cancel, set in eighths of a VCO
cycle (208 ps) from the routed design, so that the FIFO interface registers see the bridge's
clock edge as if it had reached them on a clock pin.

``res_clk`` stands for the silicon's divide-by-two of the DAC clock and reaches the resampler
through the clock divider wrapper. CLKDIVF can start on either parity of ``eclk``, so
``dac_clk`` settles 0 or 5 ns after ``res_clk`` at every realign. The DPLL captures at the
``dac_clk`` frame and so measures the parity together with every other fixed delay of the
transmitter.

Units and datapath widths
-------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Widths and storage
   * - RGMII receive (``rgmii_rx``)
     - ``rx_clk``
     - 4 bits per edge, bytes, CRC-32, SFD time latched as 48-bit seconds and 30-bit
       nanoseconds
   * - Receive bridge (``rx_bridge``)
     - ``rx_clk``, ``sys_clk``
     - EBR FIFO with Gray pointers, bytes in, 32-bit words out
   * - RGMII transmit (``rgmii_tx``) and transmit bridge (``tx_bridge``)
     - ``sys_clk``, ``tx_clk``
     - FIFO of 64 words of 32 bits with a Gray-coded write pointer, bytes out, CRC-32, SFD and
       end toggles
   * - Transmit MAC (``mac_tx``)
     - ``sys_clk``
     - frame buffer of 64 words of 32 bits, timestamp of 48-bit seconds and 30-bit
       nanoseconds, clause 22 MDIO master
   * - Payload parser (``payload_parser``)
     - ``sys_clk``
     - 32-bit words, 9-bit sample count, launch time converted to 88-bit sample time
   * - Symbol queue (``symbol_queue``), per port
     - ``sys_clk``, ``res_clk``
     - ring of 6,656 words of 36 bits (13 EBR), 13-bit address and a wrap bit, 128
       descriptors (88-bit launch time, 9-bit count, 13-bit start, 16-bit sequence)
   * - Launch scheduler (``launch_scheduler``), per port
     - ``res_clk``
     - 88-bit distance and port phase, 16-bit fraction to the resampler
   * - Resampler (``resampler``), per port
     - ``res_clk``
     - 16-bit samples, 18-bit ``h`` and ``d``, 8-bit ``mu``, 34-bit products, 40-bit
       accumulator, 16-bit output, 22 hard multipliers, 11 EBR, 11 fabric multipliers of
       18 x 8 bits
   * - DAC timebase (``dac_timebase``)
     - ``res_clk``
     - 88-bit ``T``, 40-bit ``r``, 32-bit ``slot_count``, 16-bit LFSR
   * - 1588 clock (``ptp_clock``)
     - ``sys_clk``
     - 48-bit seconds, 30-bit nanoseconds, 32-bit fraction, 32-bit signed ``RATE_ADJ``
   * - DPLL (``dpll``)
     - ``sys_clk``, ``tx_clk``
     - ``e`` modulo 2^88 read as 64-bit signed, 32-bit ``es``, 40-bit ``r``, ``ri`` and ``ravg``
   * - DAC transmitter (``dac_tx``)
     - ``res_clk``, ``dac_clk``, ``eclk``
     - ping-pong entries of four 32-bit samples with marker and ``k``, eight data lanes of
       four bits per ``dac_clk`` cycle
   * - DAC clock monitor (``dac_monitor``)
     - ``dac_ref_clk``, ``sys_clk``
     - divide by 16, 32-edge rate window
   * - Register bus (``regbus``)
     - ``sys_clk``
     - 16-bit byte address, 32-bit data
   * - Register slave (``reg_slave``), one in every window
     - ``sys_clk``
     - acknowledge in the cycle after the request, a cycle later for a read of ``MEM_DATA``
       or ``PTP_DATA``, which comes from block RAM
   * - Trace and SDRAM controller
     - ``sdram_clk``
     - 16-bit SDR SDRAM of 32 MB, 16-byte records
   * - USB bridge
     - ``usb_clk``
     - 8-bit synchronous FIFO
   * - RISC-V CPU
     - ``sys_clk``
     - RV32IM, 32 KB of EBR

The resampler forms 25 MS/s x 22 taps x 2 rails, which is 1.1 x 10^9 products per second. Its 22
multipliers at 50 MHz give exactly that, each forming the I product in the first cycle of a slot
and the Q product in the second. The parser takes 32 bits per ``sys_clk`` cycle, which is 1.6
times the line rate.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - Sample time
     - unsigned 88 bits, 48 integer and 40 fraction bits, in input-sample periods of 160 ns
     - wraps at 2^48 samples (about 1.43 years); differences are taken modulo 2^88 and read as signed
   * - Ratio ``r``
     - unsigned 40 bits, value ``r / 2^40`` input samples per output sample
     - nominal ``2^38`` (0.25); ±100 ppm is ±27,487,791 LSB around it
   * - Port phase
     - signed 88 bits in sample-time units
     - always equal to the timebase minus the effective launch time of the port's current burst
   * - Delay trim
     - two's complement 16 bits, in units of 2^-16 of an input sample
     - placed at fraction bits 39:24 of a sample time and sign-extended (Delay trim)
   * - Sample
     - two's complement 16 bits, I and Q
     - a queue word is ``{I, Q}`` with I in bits 31:16
   * - Coefficient
     - two's complement 18 bits, scale ``2^16``
     - a branch sums to ``2^16`` at DC
   * - 1588 time
     - 48-bit seconds, 30-bit nanoseconds, 32-bit fraction of a nanosecond
     - nanoseconds stay below 10^9

Sample time from 1588 time
~~~~~~~~~~~~~~~~~~~~~~~~~~

One second is exactly 6,250,000 samples. A 1588 time (``sec``, ``ns``) converts to sample time as::

    integer  = (sec * 6250000 + ns / 160) mod 2^48
    fraction = ((ns mod 160) * 2^40) / 160

with integer division that truncates. The fraction of a nanosecond is ignored. The parser applies
this to every launch tag and the DPLL to every latched 1588 time.

Timebase width
~~~~~~~~~~~~~~

The ratio, the timebase, the launch times and the port phases all carry 40 fraction bits, so a
port's phase is exactly the timebase minus its launch time and no port can drift from the
timebase or from another port. A narrower timebase would drift against the ports by its
truncation. With 32 fraction bits the ports would gain up to 25 x 10^6 x 2^-32 x 160 ns =
0.93 ns per second, unseen by the DPLL, and a stream that runs on would pass the 40 ns launch
limit after 43 s. One LSB of ``r`` is a frequency step of 2^-38 of nominal (3.6 x 10^-12), which
the DPLL takes up as part of the frequency error.

Sample time wraps at 2^48 samples. The seconds of the 1588 epoch (about 1.7 x 10^9 s)
convert modulo 2^48, and every comparison of two sample times is a signed difference, so the
wrap needs no handling as long as the two times are less than 2^47 samples (0.71 years) apart.

Resampler arithmetic
--------------------

Every output slot ``j`` (one output sample, two ``res_clk`` cycles, 40 ns) the timebase ``T``
advances by ``r``. A port's phase is ``phi_j = T_j - L'``, where ``L'`` is the effective launch
time of the burst being played, its tagged launch time ``L`` plus the port's delay trim. The
delay line ``D`` holds 22 samples, ``D[0]`` the newest. When ``floor(phi)`` increases from slot
``j-1`` to slot ``j`` (the advance, at most one per slot because ``r < 1``), one sample is shifted
into ``D[0]`` before output ``j`` is formed.

The 16 most significant fraction bits of ``phi_j`` give the branch ``b`` (bits 39:32 of the
fraction) and the interpolation weight ``mu`` (bits 31:24). For tap ``k`` (0 to 21) the stored
coefficient ``h_k[b]`` and its difference ``d_k[b] = h_k[b+1] - h_k[b]`` give::

    c_k = h_k[b] + ((d_k[b] * mu) >>> 8)

where ``>>>`` is an arithmetic shift (rounds toward minus infinity) and ``h_k[256]`` is
``h_{k+1}[0]`` (zero for ``k = 21``). ``c_k`` fits 18 bits by construction of the table. Each rail
is then::

    acc = sum over k of D[k] * c_k        (34-bit products, 40-bit accumulator)
    y   = saturate16((acc + 2^15) >>> 16)

The accumulator cannot overflow for any input, so the order of summation does not change the
result. The prototype filter ``h`` is symmetric about 11 input samples, so a sample shifted in at
phase 0 reaches the centre of the filter, and the output, at phase 11. The group delay is 11
input samples (1.76 us).

Delay trim
~~~~~~~~~~

Each port has a delay trim ``t`` (``DELAY_TRIM``), a 16-bit two's complement value in units of
2^-16 of an input sample, that is 160 ns / 65,536 or about 2.44 ps. Its range is -0.5 to
+0.49998 input samples (-80 to +80 ns). The scheduler sign-extends ``t`` to 88 bits and places
it at the fraction bits that weigh 2^-16, bits 39:24 of the 40 fraction bits::

    L' = (L + sext88(t) * 2^24) mod 2^88

``L'`` takes the place of ``L`` in the port phase and in every launch rule, so a positive trim
delays the port's output. A trim moves the phase by whole steps of its least significant
``mu`` bit, so a burst tagged ``L`` and played with trim ``t`` gives exactly the same slots,
events and output samples as the same burst tagged ``L'`` with no trim.

The scheduler reads its ``res_clk`` copy of the trim in the first cycle of every slot and uses
it for the descriptor that it looks at in that slot. A launched burst keeps its ``L'`` until it
ends, so a burst is never played with two trims. A write of ``DELAY_TRIM`` reaches ``res_clk``
through a held value with request and acknowledge toggles, as ``EARLY_LIMIT`` does. If the write
arrives just after the held value has been loaded, it waits for that handshake to return and
then makes its own, which takes at most 3 ``res_clk`` cycles, 3 ``sys_clk`` cycles and one
``sys_clk`` cycle for the load, then 3 ``res_clk`` cycles, about 180 ns. The slot adds up to
40 ns. A write therefore applies to every burst whose descriptor is launched or dropped 1 us or
more after the write's acknowledge on the register bus. A descriptor taken earlier than that can
see either value.

A ``sys_clk`` reset returns the trim to zero. A ``res_clk`` reset clears the scheduler's copy to
zero until the held value crosses again, which takes less than 1 us and ends long before the
DPLL releases the ports.

The trim must cost less than a tenth of the resampler, about 550 LUTs per port. Synthesis of one
port's queue and scheduler (``synth_ecp5 -nowidelut``) gives 194 LUT4 and 32 CCU2C more than
without the trim, about 260 LUTs, and 142 more flip-flops. The register, its crossing and the
three-operand sums of the scheduler's first cycle make up the difference.

Coefficient storage
~~~~~~~~~~~~~~~~~~~

Each port has 11 coefficient memories of 512 x 36. Memory ``e`` holds taps ``2e`` and ``2e+1``.
Address ``{t, b}`` (``t`` one bit, ``b`` eight bits) holds tap ``2e + t`` of branch ``b`` as
``{h[17:0], d[17:0]}`` with ``h`` in bits 35:18. The images are ``rtl/coeff/coeff_eNN.hex``
(``NN`` from ``00`` to ``10``), 512 lines of nine hex digits each, written by
``scripts/gen_coeff.py``, which also writes ``rtl/coeff/coeff_all.hex`` with the 5,632 words in
tap-major order for the model.

Accuracy
~~~~~~~~

The output of every port must be within -60 dB of an ideal resampler over DAC clock offsets of
±100 ppm. The reference is a band-limited interpolator evaluated in double precision at the exact
output instants, and the error power includes images, passband ripple, phase and arithmetic
error. The test signals are confined to the composite passband of ±2.4 MHz (77 % of the input
rate): single tones up to the band edge, multitone and band-limited noise, at -100, -50, 0, +50
and +100 ppm. The first image of a band-edge tone falls at 6.25 - 2.4 = 3.85 MHz.

Selecting the nearest of 256 stored branches, which is what six EBR per port can hold and read,
cannot meet the target. It leaves a uniform timing error of 160 ns / (256 sqrt 12) = 0.18 ns rms,
and a tone at frequency ``f`` then carries an error of 2 pi f x 0.18 ns relative to its amplitude.
That is -52.9 dB at 2 MHz and -51.3 dB at the band edge. Nearest-branch selection alone would need
0.066 ns rms at 2.4 MHz, that is 700 branches or, in practice, 1,024, which is 22 EBR per port.

The 11 EBR per port hold each coefficient with its difference to the next branch, and ``mu``
interpolates linearly between them, so the phase is used to 16 bits. The terms of the error,
at the band edge unless stated, are:

.. list-table::
   :header-rows: 1

   * - Term
     - Arithmetic
     - Level
   * - phase resolution
     - 160 ns / (65,536 sqrt 12) = 0.7 ps rms
     - -99 dB
   * - linear interpolation of the coefficients
     - (1/256)^2 (2 pi 0.384)^2 / sqrt 120
     - -102 dB
   * - coefficient quantization
     - sqrt 22 x 2^-16 / sqrt 12
     - -94 dB
   * - ``(d * mu) >>> 8`` rounding toward minus infinity
     - 22 taps x 0.5 LSB / 65,536, a gain error near DC
     - -75 dB
   * - output rounding, signal at -6 dBFS peak
     - 0.29 LSB against 16,384 / sqrt 2
     - -92 dB
   * - prototype images and passband ripple at the band edge
     - 22 taps across a transition from 0.384 to 0.616 of the input rate
     - about -70 dB

The prototype term dominates, so the design expects about -70 dB at the band edge and lower
error inside the band, a margin of about 10 dB. The run ``model-accuracy`` measures the bit-exact
model against the reference over the whole grid of signals and offsets. It gives a worst error of
-70.5 dB, at the band edge, and -52.9 dB at 2 MHz for nearest-branch selection at an offset from
nominal, in agreement with the arithmetic above.

Launch rules
------------

A port examines the head of its queue only once its current burst is exhausted, that is, once all
of its samples have been shifted in. In each slot it examines at most one descriptor, with
effective launch time ``L'`` (Delay trim) and distance ``d = T_j - L'``. Here ``r`` is the
increment that led into slot ``j`` (``T_j - T_{j-1}`` without any phase step), which is the value
of ``tb_ratio`` in that slot, so that a launch falls exactly in the slot in which ``floor(d)``
would have become zero:

.. list-table::
   :header-rows: 1

   * - Condition at slot ``j``
     - Action
   * - ``0 <= d < r``
     - launch: sample 0 of the burst is shifted in at slot ``j`` and the port phase becomes ``d``;
       an advance of the old phase in the same slot is not taken
   * - ``d >= r``
     - late: the burst is dropped, its words are released and ``LATE_DROPS`` counts it
   * - ``-d > EARLY_LIMIT``
     - early: dropped and counted in ``EARLY_DROPS`` (default limit 12,500 samples, 2 ms)
   * - otherwise
     - wait

The rules below also compare effective launch times. A burst whose effective launch time equals the
end of the previous one (``L'_prev + N_prev`` exactly) launches in the slot in which the previous
phase would have taken sample ``N_prev``, so a continued stream runs on without a seam. While a
port waits, every advance of the old phase shifts in a zero. A port that has exhausted a burst and
finds its queue empty in that slot counts one ``UNDERRUNS`` and sends zeros.

A burst that is not on the previous burst's 160 ns grid must start at least 22 sample periods
after the previous burst ends, because the tail of the previous burst is still in the delay line
and would be moved by the new fraction. A launch that breaks this rule still takes place and is
counted in ``GRID_VIOLATIONS``.

A continued stream keeps its seamless run only while the trim stays the same. A change of the trim
by ``delta`` between two bursts that would otherwise continue on one grid moves the second one off
that grid by ``delta``. It launches at its own ``L'`` with a gap below 22 samples, so the tail of
the first burst is played at the new fraction, and the launch is counted in ``GRID_VIOLATIONS``.
The gap rule is applied to effective launch times, so bursts whose tags leave a gap of exactly 22
sample periods are also counted after a lowered trim. A gap of 23 sample periods in the tags is
never counted, because a trim change is less than one sample. A raised trim lets the old phase
shift in up to one zero before the launch.

A lowered trim moves the effective launch time of the descriptor at the head earlier, and the
launch rules are applied to it in the first slot that uses the new trim. If the distance in that
slot is already ``r`` or more, the burst is dropped as late. This happens when the trim is lowered
by ``delta`` while the head descriptor is less than ``delta`` from its due slot, which includes a
waiting descriptor of an idle port. Between continuing bursts the head is first looked at in the
slot after the last sample of the first burst, so a trim lowered by more than ``1 - r`` input
samples (0.75 at the nominal ratio) can drop the second burst as late even when the trim came
into use long before. A raised trim drops no burst as late, but a descriptor that waits within
one sample of ``EARLY_LIMIT`` can then be dropped as early. To avoid a drop and a count, a trim is
lowered only when the next burst of the port is due more than 1 us plus ``delta`` after the write,
and a trim is changed only between bursts whose tags are at least 23 sample periods apart.

While the ports are held, every port sends zeros, clears its delay line and launches nothing.
Descriptors that become late while held are dropped by the rules above, so after release each
port starts at the first burst that is still in the future.

A queue word whose parity fails on read is replaced by zero and counted in ``PARITY_ERRORS``.

Launch-to-pin latency
~~~~~~~~~~~~~~~~~~~~~

The latency from a burst's launch time to its first sample at the pins is ``LATENCY_NS``
(4,000 ns) plus the port's delay trim (``t`` x 160 ns / 65,536), the same after every reset and
realign. The DPLL holds ``LATENCY_NS``, because the phase error includes it, so it does not depend
on pipeline lengths or on the CLKDIVF parity. The trim is outside the DPLL's loop and adds to
each port alone. With every trim at zero, which is the reset value, all ports have the same
latency, and equal launch times leave the pins in the same frame.

With the phase error at zero, slot ``j`` leaves the pins at 1588 time 160 ns x (``T_j`` - 11) +
``LATENCY_NS``. The slot is formed a pipeline delay ``P`` earlier, and a burst tagged ``L`` is
launched in the slot in which ``T_j`` reaches ``L'``, which is ``L`` with no trim, at 1588 time
``L + LATENCY_NS`` - 1,760 ns - ``P``. A burst whose frame is complete before its launch time
must still launch on time, so that instant must fall after ``L`` by at least the time ``C`` its
descriptor takes to become visible to the scheduler. The latency must therefore exceed:

.. list-table::
   :header-rows: 1

   * - Term
     - Delay
   * - group delay of the resampler, 11 input samples
     - 1,760 ns
   * - ``P``: scheduler (5 cycles) and resampler (``RES_LATENCY``, 30 cycles) in ``res_clk``
     - 700 ns
   * - ``P``: ping-pong read, gearbox and ODDRX2F, about 10 ``dac_clk`` cycles
     - 100 ns
   * - ``C``: FCS check, commit, descriptor write, commit handshake and descriptor fetch
     - about 500 ns
   * - sum
     - about 3,060 ns

4,000 ns is the next round figure. The remaining 0.94 us lets a burst that is complete just before
its launch time still launch while the timebase leads by up to 0.94 us, which is nearly all of the
error that the PI filter handles below the 1 us phase-load limit. The launch instant trails the
launch time by ``LATENCY_NS`` - 1,760 ns - ``P`` = 1.44 us, which adds 9 words to the occupancy of
each queue. A trim ``t`` moves the launch instant by ``t``, so the condition above holds for
``LATENCY_NS + t``. With the most negative trim (-80 ns) it leaves 0.86 us of margin at the
default, and ``LATENCY_NS`` must be at least about 3,140 ns if every trim is to be usable.

Queues
------

Each port's queue holds committed bursts in two rings, written in ``sys_clk`` and read in
``res_clk``. The data ring has 6,656 words of 36 bits, all of its 13 EBR of 512 x 36, with
``{I, Q}`` in bits 31:0 and odd parity per byte in bits 35:32. Its pointers are a 13-bit address
that wraps from 6,655 to 0 and a wrap bit. The descriptor ring has 128 entries, each holding the
launch time, the sample count, the start address and the sequence number of one burst.

Write side
~~~~~~~~~~

When the sample count of a payload frame arrives, the parser checks that the committed words
plus the count stay within 6,656 and that fewer than 128 descriptors are committed, both
counted from the last release seen in ``sys_clk``. A frame that fails the check is dropped and
counted in ``FULL_DROPS``. Otherwise its samples are written at the write pointer as they
arrive. On a good FCS the write pointer becomes the committed pointer, the descriptor is written
in the next two cycles and the descriptor count is incremented after that. A bad FCS, a format
error, a cut frame or a reset of the read side rewinds the write pointer to the committed
pointer, so the frame leaves no trace.

Crossings
~~~~~~~~~

The commit crossing carries the committed descriptor count from ``sys_clk`` to ``res_clk``. The
release crossing carries the released descriptor count and the end address of the released
words, with its wrap bit, back to ``sys_clk``. Both use a held register with a request toggle and
an acknowledge toggle, each synchronized by two flops. The source loads a new value only when
the acknowledge matches its request, and it always loads the latest value, so the commits or
releases made during a handshake travel together in the next one. A descriptor is counted only
after it has been written, so a descriptor seen in ``res_clk`` always has its words and its
contents in place.

Read side
~~~~~~~~~

The scheduler fetches visible descriptors into a head buffer of four entries and applies the
launch rules to the first. A launched burst is read from its start address. The read side
releases the words of a burst as it reads them, and the burst's descriptor at its end. A late or
early drop, or a burst cut short because the ports are held, releases the whole burst at once.
Each burst starts where the previous one ended, because the writer commits whole frames in order.

Capacity
~~~~~~~~

The requirement gives each queue as 6,250 words, which is 1 ms at 6.25 MS/s. That figure alone
cannot hold 1 ms of samples while the next frame is being written before its commit, because
6,250 + 368 = 6,618 words. The external contract, that the head end may send every burst 1 ms
ahead of its launch time, is kept, and the ring uses all 6,656 words of its 13 EBR. The occupancy
at a lead of 1 ms is:

.. list-table::
   :header-rows: 1

   * - Term
     - Words
   * - samples due in the next 1 ms
     - 6,250
   * - frame in flight, written before its commit
     - 368
   * - samples already due and not yet read, 1.44 us after their launch time
     - 9
   * - words read and not yet released, one crossing round trip of about 0.2 us
     - 2
   * - total, against 6,656
     - 6,629

If words were released only at the end of each burst, the burst being played could hold up to
367 more words, the total would reach about 6,996, and a 1 ms lead would drop frames. The
release of words during a burst is required for that reason.

The 128 descriptors hold 1 ms only for bursts of 49 samples or more on average. Shorter bursts
fill the descriptor ring first and are dropped as full. At the full payload rate the link only
has room for bursts of 56 samples or more on average (see Rates), so the descriptor ring does not
bind there.

Protocol model
~~~~~~~~~~~~~~

The commit and release protocol is model-checked in Murphi with two models, run by
``make model``. The first (``model/murphi/queue.m``) has a data ring of five words, which like
the real ring is not a power of two, two descriptors and frames of one to three words, which is
the smallest size at which a frame in flight, a committed burst and a burst being read meet in
the ring. Every step of either
side is an atomic rule, and the rules of the two sides interleave freely, so every ratio of the
two clock rates and every synchronizer delay is covered. Each word and descriptor carries the
identity of its frame and its index, and the checks compare them.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - no write over an unread word or descriptor
     - assertion at every write
   * - no read of an uncommitted or overwritten word
     - assertion at every read and at every released word of a drop or hold
   * - descriptors and data in step
     - every word read belongs to its descriptor's burst at the right index, and every burst
       starts where the previous one ended
   * - no launch or drop from a descriptor that is not yet written
     - assertion at launch and drop
   * - no release past the committed words
     - assertion where ``sys_clk`` takes the release value
   * - no unexpected message
     - an acknowledge toggle that arrives with no request outstanding is an error
   * - no deadlock
     - once resets stop, every state has a successor, and from every state both sides can
       reach agreement with the queue empty (liveness)
   * - agreement after a reset of either side
     - the same liveness property, from every state after any sequence of resets

Either side's reset clears both sides at once, and the two sides leave reset separately in
either order. The writer starts a frame only after it has seen the read side running.

The first model leaves out the sample values and parity, the launch times and the rules that decide
between launch, wait and drop (a launch, drop or hold can happen at any step), the counters and
the level register, the four ports (they are independent), the head buffer (a descriptor is read
at launch, which is equivalent because it cannot be overwritten before its release), and
metastability, except that a held value changed during its handshake may be received as any
pointer. Its sizes are 5 words and 2 descriptors rather than 6,656 and 128. With them it has
781,768 states and passes in about 30 s on two threads, and ``make model`` with both models and
all planted faults takes about two and a half minutes. The same model with three descriptors has
7,875,848 states and also passes, but it takes 313 s, past the five-minute limit, so two
descriptors are kept.

The following rules were decided with the first model. Each is checked by a planted fault that
``make model`` runs and requires to fail with the named error.

.. list-table::
   :header-rows: 1

   * - Rule
     - Planted fault
     - Error found
   * - the read side releases words only after reading them
     - a launch releases its burst before reading it
     - write over an unread word
   * - a held value changes only after its acknowledge has returned
     - the release value changes during its handshake
     - release pointer passes the committed pointer
   * - a reset of either domain clears both sides at once, asserted asynchronously in both
     - a ``res_clk`` reset clears the read side alone
     - commit acknowledge with no commit outstanding
   * - the same rule, for a clear that reaches the other side late
     - the write side is cleared through a synchronizer after a ``res_clk`` reset
     - commit acknowledge with no commit outstanding
   * - a bad FCS rewinds the write pointer
     - the write pointer is left after a bad FCS
     - descriptor and data out of step
   * - a drop releases its words with its descriptor
     - a late drop releases the descriptor alone
     - burst does not start where the previous one ended
   * - the request carries the latest value, not an event
     - a commit made during a handshake is not sent later
     - liveness property violated
   * - a descriptor is counted only after it is written
     - the count is published before the descriptor write
     - launch from an unwritten descriptor

One counterexample came from the design itself. A header whose space check falls between a
commit and the increment of the descriptor count sees one descriptor too few, and with the
descriptor ring full its frame overwrites an unread descriptor. In the RTL this cannot happen.
If the previous frame's end word is taken in cycle ``t``, its descriptor is counted from cycle
``t + 4``, while the next frame's sample count, in its fifth data word after a start word, is
taken in cycle ``t + 6`` at the earliest. The model takes this as a timing fact, and the
testbench covers it with back-to-back minimum frames to a port whose descriptor ring is one short
of full.

A second model (``model/murphi/writer.m``) checks that timing fact cycle by cycle. One rule is one
``sys_clk`` cycle of the receive bridge, which may stall in any cycle, the parser with its
registered commit, and the queue's descriptor write with the count after it, while the read side
returns releases at any time. It checks that no descriptor is written over an unread one and
that no commit comes while a descriptor is being written. The design passes with 436 states.
Checking the sample count in the first data word fails, and so does a frame that ends after two
data words. A descriptor write of four cycles still passes and one of five fails, so the present
two-cycle write has two cycles of margin. The second model leaves out the data words, their level
and the read side, which the first model covers.

Timebase and DPLL
-----------------

The timebase ``T`` lives in ``res_clk``. It resets to zero with ``r = 2^38`` and the ports held.
The DPLL in ``sys_clk`` sends it one message at a time through a held register and a toggle:
``{r, phase_step, hold}``. The message is applied at the start of the next slot after the toggle
has been synchronized, to the timebase and to all four ports together::

    T_{j+1} = T_j + r + phase_step

A phase step of zero leaves the timebase on its course. ``slot_count``, a 32-bit count of slots
since the ``res_clk`` reset, identifies each slot for the testbench.

1588 clock
~~~~~~~~~~

The 1588 clock (``ptp_clock``) runs in ``sys_clk`` and adds 20 ns plus ``RATE_ADJ`` x 2^-32 ns in
every cycle. Its registers are given in the interface reference (1588 clock, 0x0100), together
with the rules by which each master of the register bus owns a copy of the staging registers. The
RTL selects the copy with the master bit that the bus sends with every access.

The bit-exact model keeps one set of staging registers. The firmware is its only master in the
loop simulation, and the top-level testbench drives the DPLL model with the 1588 time latched in
the RTL and with the RTL's step reports, so no comparison with the model depends on the copies.
The rules for two masters are checked in the unit bench of the 1588 clock.

The PTP slave steers the clock until the mean of the offsets that it measures is zero, so a mean
error of the timestamps stands in the clock, with the opposite sign and half of the error of
``t2`` plus ``t3``. The latch keeps whole nanoseconds of the 1588 time, which leaves ``t2`` and
``t3`` 0.5 ns early on average and the clock 0.5 ns ahead. The firmware converts the correction
field with an arithmetic shift by 16 bits, so a grandmaster that sends the fraction of ``t4`` as
a negative correction has ``t4`` read 0.5 ns late on average and puts the clock another 0.25 ns
ahead. Of every 8 exchanges the firmware averages those whose round trip lies within 20 ns of the
shortest, at their mean receive time. The shortest alone would contain the quantization of ``t2``
less that of ``t3``, so it would favour early receive and late transmit timestamps, and on a link
whose delay varies by much less than the 20 ns latch it would always keep one of the latest
transmit phase and put the clock 4 ns behind (review case G4). Such a window holds all five
transmit phases, which lie within 16 ns, so all of them are averaged and ``t3`` keeps their mean
of 0 ns, or -4 ns when the coinciding phase is taken at the earlier edge, which puts the clock up
to 2 ns ahead. A standing phase of the receive latch adds up to 5 ns
of either sign. The launch budget carries these terms (budgets, Launch error after lock). The run
``model-loop`` measures the standing offset without drift in case R7 between, on commit f742b76:

.. list-table::
   :header-rows: 1

   * - Network delay each way
     - Oscillator, latch phases
     - Standing offset of the 1588 clock
   * - 2 us plus exponential, mean 50 ns
     - +20 ppm, standing
     - -1.13 ns (mean of 40 runs)
   * - 2 us plus exponential, mean 50 ns
     - +20.037 ppm, moving
     - +0.47 ns (mean of 40 runs)
   * - 2 us
     - +20 ppm, standing
     - -4.40 ns
   * - 2 us
     - +20.037 ppm, moving
     - +0.39 ns

The model's test requires the mean of ten runs of the first two rows within 2.5 ns.

Capture
~~~~~~~

Every 25,000 slots the timebase marks that slot's sample, holds
``T_cap = T_j`` and draws a dither ``k`` of 0 to 3 from a 16-bit LFSR (``x^16 + x^14 + x^13 + x^11
+ 1``, seed ``0xACE1``, advanced once per capture as
``lfsr = (lfsr >> 1) | ((lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5]) << 15)``, ``k`` its two low bits
after the advance). The marker travels with
the sample to ``dac_clk``. When the marked sample's first bit time starts, the transmitter waits
``k`` ``dac_clk`` cycles and flips a toggle. The toggle crosses to ``tx_clk`` through two flops,
and ``t_latch`` is the 1588 time of the ``tx_clk`` edge at which the first of them took the new
level. ``T_cap`` and ``k`` stay stable for the whole millisecond and are read in ``sys_clk``
after the toggle. The slots are counted by a capture counter that runs modulo 25,000 from the
``res_clk`` reset, with slot 0 a capture. The interval must not follow ``slot_count``, which
wraps every 2^32 slots (172 s) at a count that 25,000 does not divide.

The phase error is, in sample time::

    e = S(t_latch) - k/16 - S(LATENCY_NS + CAL_NS) + 11 - T_cap

where ``S()`` is the conversion above applied to a nanosecond count, ``k/16`` is ``k`` times 10 ns,
``LATENCY_NS`` is the launch-to-pin latency (default 4,000 ns) and ``CAL_NS`` is the fixed delay
from the first bit time of the marked sample at the pins to ``t_latch`` less the dither, in the
mean. With ``e`` at zero, the first sample of a burst tagged ``L`` leaves the pins at 1588 time
``L + LATENCY_NS`` plus the port's trim (Delay trim). The toggle flips at the gearbox load, 20 ns before the first bit time at the
pins (``TX_PIN_DELAY_NS``), and waits 4 ns on average for the next ``tx_clk`` edge
(``CAPTURE_SYNC_NS``), so ``CAL_NS`` resets to 4 - 20 = -16 ns.

Capture latch
"""""""""""""

The 1588 clock stays in ``sys_clk``. ``sys_clk`` and ``tx_clk`` come from the same VCO of PLL A,
and two ``sys_clk`` cycles are exactly five ``tx_clk`` cycles, so their edges repeat every 40 ns.
Of the two ``sys_clk`` edges in that period, one falls on a ``tx_clk`` edge and the other lies
4 ns from the ``tx_clk`` edges on either side. The capture latch (``capture_latch``) finds the
phase of ``tx_clk`` within the period and converts the time read in ``sys_clk`` back to the
catching edge:

1. ``sys_clk`` toggles a parity bit every cycle. ``tx_clk`` samples it and keeps the last five
   samples, which form one run of two and one run of three. The sample on the coincident edge
   sees the parity before that edge, so the run of three begins at the ``tx_clk`` edge 4 ns
   after the ``sys_clk`` edge that lies between two ``tx_clk`` edges. That edge is phase 0, and
   the parity value of the run is the reference parity.
2. The phase is known when two runs of three have started five cycles apart with the same
   parity. From then on a run of three must begin exactly every five cycles. A missed or
   misplaced run is a phase fault (``phase_faults``), which clears the phase until it is found
   again.
3. When the toggle is seen at the second flop, ``tx_clk`` flips an event toggle and holds the
   phase ``p`` of the catching edge and the reference parity with it. A toggle seen while the
   phase is not known is dropped.
4. The event toggle crosses to ``sys_clk`` through two flops. In the cycle after it is seen,
   the DPLL reads the 1588 time of the previous ``sys_clk`` edge, whose parity it knows. The
   catching edge lies 36 to 56 ns before that edge, so the phase and whether the parity equals
   the reference give the distance exactly, and ``t_latch`` is the time read less the distance.

.. list-table::
   :header-rows: 1

   * - Phase ``p`` of the catching edge
     - Distance, parity equal to the reference
     - Distance, parity different
   * - 0
     - 36 ns
     - 56 ns
   * - 1
     - 28 ns
     - 48 ns
   * - 2
     - 60 ns
     - 40 ns
   * - 3
     - 52 ns
     - 32 ns
   * - 4
     - 44 ns
     - 64 ns

Every entry is the one value from 26 to 66 ns that is congruent modulo 40 ns to -4 - 8 ``p`` ns
with the parity equal, or to 16 - 8 ``p`` ns with the parity different. The window is 10 ns
wider than the range of 36 to 56 ns on either side, so a change of the ``sys_clk`` edge that sees the event toggle, including the
one on the coincident edge, cannot give a wrong distance. ``t_latch`` keeps whole nanoseconds and
borrows a second when the time read is below the distance.

The phase is found from a sample that crosses between two PLL outputs, which nextpnr does not
time. It is correct while the parity bit reaches its ``tx_clk`` flop between 0.5 and 3.5 ns
after the ``sys_clk`` edge, with the skew of the two clock trees included, which is the bound of
that path in the clock and reset plan. Below it the coincident sample can see the new parity,
which makes the other run three long. An arrival outside the bound that stays fixed moves every
``t_latch`` by the same 4 ns, which ``CAL_NS`` absorbs. One that changes from period to period is
seen as phase faults.
The DPLL bench checks ``t_latch`` against the simulated time of the catching edge at every
capture, with the clocks aligned as the PLL aligns them and with ``tx_clk`` 3.5 ns later, and the
top-level testbench checks it in every test.

Quantization
""""""""""""

The catching edge follows the toggle by 0 to 8 ns. The dither moves the toggle in steps of
10 ns, which are 2 ns modulo 8 ns, so at any standing phase of the DAC clock against the
oscillator the four values of ``k`` give four latch phases 2 ns apart. Their mean wait lies
within 1 ns of the 4 ns in ``CAL_NS``. The phase stands still when the DAC clock is a multiple
of 8 ppm from the oscillator (8 ns per capture), and moves slowly near one. With the capture
latched in ``sys_clk`` the same dither gave two phases 10 ns apart, and the bias reached 5 ns
near every multiple of 10 ppm. Dropping the fraction of a nanosecond of the 1588 time adds
0.5 ns to the launch error on average.

The run ``model-loop`` measures the residual capture bias, the launch error less the error of
the 1588 clock, from 10 s after lock over 110 s:

.. list-table::
   :header-rows: 1

   * - DAC clock from the oscillator
     - Latched in ``sys_clk``, ``CAL_NS`` 30
     - Latched in ``tx_clk``, ``CAL_NS`` 4
   * - 40 ppm (case R7 standing)
     - +5.46 ns, rms 5.55 ns
     - +1.46 ns, rms 1.53 ns
   * - 30 ppm (case R7 between)
     - +0.60 ns, rms 3.18 ns
     - +0.52 ns, rms 0.92 ns

``CAL_NS`` is 4 in the loop model because its first bit time and its toggle coincide. At
40 ppm the standing phase of that run lies 0.06 ns from the worst case, which with the 0.5 ns of
the dropped fraction gives the +1.46 ns. At 30 ppm the latch phase advances by 30 ns per capture,
which is 6 ns modulo 8 ns, so it steps through the same four phases as the dither, and the bias is
again set by one standing offset.

Reset of tx_clk
"""""""""""""""

A reset of ``tx_clk`` alone clears the ``tx_clk`` side of the latch at once and the ``sys_clk``
side with it, through a flop set by the reset and released by two ``sys_clk`` flops. A capture
whose toggle or event toggle is in flight is lost, and the next one is taken normally once the
phase has been found again, about 20 ``tx_clk`` cycles after the reset ends. The toggle level
seen first after the reset is taken as the reference, so the reset itself never makes a
capture. The DPLL sees the capture path stop, and if acquire is measuring it starts again with
a phase load, because its frequency measurement assumes 64 consecutive captures. In track,
holdover and recover the lost capture only means one update fewer. A phase fault has the same
effect as a reset.

Filter
~~~~~~

``e`` is formed modulo 2^88. A phase load adds all of it to the timebase. The filter reads it as a
signed 64-bit value, which it always fits below the 1 us phase-load limit. The track filter uses::

    es  = clamp(e >>> 12, -2^31, 2^31 - 1)
    ri  = ri + ((es * KI) >>> 28)
    rn  = ri + ((es * KP) >>> 20)
    r   = r + clamp(rn - r, -STEP_LIMIT, STEP_LIMIT)

with ``KP = 2684``, ``KI = 10737`` and ``STEP_LIMIT = 13744`` (0.05 ppm of ``r`` per update) by
default. The long-term average is kept with 12 more fraction bits than ``r``, so that it does not
settle below ``r`` by up to 2^12 LSB (15 ppb). Every track update does::

    A    = A + r - (A >>> 12)
    ravg = A >>> 12

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Entered when
     - Ratio
   * - acquire
     - any reset of ``sys_clk``, ``res_clk`` or ``dac_clk``, DAC clock return
     - measured, ports held
   * - track
     - acquire done with PTP locked, or recover locked
     - PI filter, bounded step
   * - holdover
     - PTP lost, or acquire done with PTP lost
     - slewed to ``ravg`` by at most ``STEP_LIMIT`` per update, then held
   * - recover
     - PTP locked again from holdover
     - PI filter from the holdover ratio (``ri = r``), bounded step

Acquire waits for ``PTP_VALID`` and for the first capture, sends a phase load of ``e`` with the
ports held, takes ``e0`` at the next capture and ``e64`` sixty-four captures later, sets::

    r  = r + ((((e64 - e0) >>> 12) * KF) >>> 28)       KF = 687195
    ri = r

and sends a second phase load with the ports held. The capture after that releases the ports and
enters track or holdover. If it enters track, or if no track update has happened since the
``sys_clk`` reset, the long-term average restarts there as ``A = r << 12``. Acquire that
completes into holdover after a DAC clock return keeps the long-term average, because its own
64 ms measurement against the free-running 1588 clock can be off by 0.3 ppm. A phase load in track or recover (a step reported by the firmware
through ``TOD_SET`` or ``TOD_STEP``, or ``|e|`` at a capture above 1 us in track or above 160 ns,
``2^40``, in recover) holds the ports,
loads the ``e`` of the next capture and releases the ports at the capture after that. A reported
step is taken at once, or when the capture in progress has been processed, within 4 us of the
report. Its hold follows that capture's message, so the ports are held within 4.3 us. The
filter is not updated at these captures. No phase load happens in holdover, because the 1588
clock is then undisciplined itself. The error is looked at again in recover, with the lower limit
because the step limit keeps the filter linear only while ``|e|`` stays below about 200 ns
(``KP`` asks for 2.5 ppm of ``r`` per sample of error, to be reached within the 64 ms loop time
constant, and ``STEP_LIMIT`` allows 0.05 ppm per update). Entering recover with an error between
that and 1 us made the step-limited filter overshoot and phase-load dozens of times in the loop
model.

Lock is judged on blocks of 64 captures. A block is good when the magnitude of the sum of its 64
errors is below ``2^42`` (a mean below 10 ns), and the DPLL reports lock after 16 good blocks in a row (1.024 s). One bad block
clears it. Recover becomes track when lock is reported.

Control processor
-----------------

The control processor (``rpd_cpu``) is an RV32IM core on ``sys_clk`` that runs the PTP slave
firmware. It is little-endian, runs in machine mode only, takes no interrupts and has no trap
handler, so every exception halts it. It executes one instruction at a time from a 32 KB memory
that holds instructions and data, and it is the second master of the register bus.

Memory map
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
     - Accesses
   * - 0x0000_0000 to 0x0000_7FFF
     - memory, 8,192 words in 16 EBR
     - fetch, loads and stores of every width, naturally aligned
   * - 0x8000_0000 to 0x8000_FFFF
     - register bus, bus address in bits 15:0
     - aligned word loads and stores only
   * - every other address
     - unmapped
     - none

The memory is loaded from ``rtl/cpu/firmware.hex`` at configuration and keeps its contents
through every reset. Only the firmware's start-up code clears ``.bss``, so the firmware image
must not contain initialized writable data, and its build fails if it does. The host can
rewrite the memory through window 0x0C00 while the core is held.

Instructions
~~~~~~~~~~~~

Every instruction of RV32I and the M extension is implemented. ``FENCE`` is executed as a
no-op. ``FENCE.I``, ``MRET``, ``WFI`` and every other encoding outside RV32IM are illegal. The
only CSRs are the read-only counters below, read with ``CSRRS`` or ``CSRRC`` with ``rs1`` = x0 or
with ``CSRRSI`` or ``CSRRCI`` with a zero immediate. Any other CSR number, and any CSR
instruction that would write (``CSRRW``, ``CSRRWI``, or a set or clear with a non-zero source
field), is an illegal instruction.

.. list-table::
   :header-rows: 1

   * - CSR
     - Name
     - Contents
   * - 0xC00, 0xC80
     - ``cycle``, ``cycleh``
     - ``sys_clk`` cycles since the core last left reset or ``HOLD``, 64 bits
   * - 0xC02, 0xC82
     - ``instret``, ``instreth``
     - instructions completed since the same instant, 64 bits

Both counters stop when the core halts. An instruction that halts the core is not counted.

The core has no pipeline. Each instruction is read from memory in one cycle and executed in
the next, and the address of the next instruction goes to the memory in that second cycle.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Cycles
   * - ALU, ``LUI``, ``AUIPC``, jumps, branches taken or not, CSR reads, ``FENCE``
     - 2
   * - loads and stores to memory
     - 3
   * - ``MUL``, ``MULH``, ``MULHSU``, ``MULHU``
     - 3
   * - ``DIV``, ``DIVU``, ``REM``, ``REMU``
     - 35
   * - loads and stores to the register bus
     - 6 when the bus is free and the slave acknowledges in the cycle after its request

The multiplier is built from four 18 x 18 hard multipliers that form the partial products of
the 33-bit signed operands in one cycle, and their sum is taken in the next. The divider
produces one quotient bit per cycle.

Bus waits
~~~~~~~~~

When both masters request the register bus in the same cycle, the USB bridge is granted first
(interface reference, Register bus). After each acknowledge the bridge keeps its request low for
two cycles while it passes the answer on and takes its next command, and a waiting request of
the core is granted in the first of them. An access of the core therefore waits for at most one
access of the bridge, however many commands the host has pipelined. The longest access of the
bridge is a read of ``PTP_DATA``, which holds the bus for 5 cycles.

Both figures below are counted on ``regbus``. The wait for the grant is the number of ``sys_clk``
edges after the first edge that sees ``cpu_req`` up to the edge that loads a window's
``slave_req`` with ``slave_master`` set, so an access to a free bus waits 0 cycles. The access
counts every cycle with ``cpu_req`` high and ``cpu_ack`` low.

.. list-table::
   :header-rows: 1

   * - Traffic of the bridge
     - Wait for the grant
     - Access, ``cpu_req`` to ``cpu_ack``
   * - none
     - 0
     - 3, or 4 for a read of ``PTP_DATA``
   * - a command waiting in every cycle
     - at most 5
     - at most 10 (200 ns)

The bound holds only while the bridge leaves those two cycles. A bridge that requested again in
the cycle after its acknowledge would keep the core off the bus for as long as the host kept
commands coming.

The firmware's deadlines allow this wait at the design's PTP message rates (one Sync with its
Follow_Up and one Delay_Req every 125 ms), so the grant stays fixed. The bridge adds at most
5 cycles (100 ns) to each access of the core, summed in the table over the accesses on the path
of each deadline.

.. list-table::
   :header-rows: 1

   * - Deadline
     - Accesses of the core
     - Added by the bridge
     - Limit
   * - a PTP frame read and released before a third frame finds both places of the receive buffer
       taken
     - 21 to 26 (status, length, three stamp words, 15 to 20 data words, release)
     - 2.6 us
     - the next Sync, 125 ms later, because the Delay_Resp follows the firmware's own Delay_Req
   * - Delay_Req written, started and its transmit timestamp read
     - 24 and the status polls
     - 2.4 us
     - 1 ms time-out of each wait
   * - ``TOD_SET``, from the snapshot read of ``TOD_SEC_HI`` to the write of ``TOD_CTRL``
     - 7
     - 0.7 us later set, seen by the servo's next sample
     - 10 us, the servo's step threshold
   * - servo sample, ``RATE_ADJ``, ``CONTROL`` and a step
     - at most 5
     - 0.5 us
     - 1 s, one sample per 8 exchanges

An Announce that arrives while a Sync and its Follow_Up still fill the receive buffer is dropped
with or without the bridge. The bridge widens that window by at most 2.6 us per frame.

Exceptions
~~~~~~~~~~

An exception stops the core. It fetches nothing more and makes no further bus request, and
``CPU_STATUS`` shows the cause. No register or memory location is written by the instruction
that halts. Only a reset or ``HOLD`` restarts the core.

.. list-table::
   :header-rows: 1

   * - Cause
     - Event
     - ``CPU_PC``
   * - 0
     - taken branch or jump to an address that is not a multiple of 4
     - the branch or jump
   * - 1
     - fetch from outside the memory
     - the address fetched
   * - 2
     - illegal instruction
     - the instruction
   * - 3
     - ``EBREAK``
     - the instruction
   * - 4
     - load address not a multiple of its width
     - the instruction
   * - 5
     - load from an unmapped address, or a byte or halfword load from the register bus
     - the instruction
   * - 6
     - store address not a multiple of its width
     - the instruction
   * - 7
     - store to an unmapped address, or a byte or halfword store to the register bus
     - the instruction
   * - 11
     - ``ECALL``
     - the instruction

A misaligned access is reported as cause 4 or 6 even when its address is also unmapped.
Cause 1 covers a jump to an address above the memory and a sequential fetch past its end.

Host control
~~~~~~~~~~~~

The core leaves reset with ``rst_sys`` and starts at address 0. ``HOLD`` in ``CPU_CONTROL`` holds
it in reset: while it is set the core fetches nothing, its bus request is withdrawn, its
program counter, counters and halt cause are cleared, and the host owns the memory through
``MEM_ADDR`` and ``MEM_DATA``. When ``HOLD`` is cleared the core starts at address 0 again. The
register file is not cleared by a reset or by ``HOLD``.

The core reaches its own window 0x0C00 through the register bus like any other slave. The
window answers without waiting for the core, so such an access completes. When the core
itself sets ``HOLD``, the window sets it in the cycle of its acknowledge and the core is reset
at the end of that cycle. The bus acknowledge of that write arrives while the core is held,
and it is ignored.

Transmit MAC and timestamps
---------------------------

The CPU writes a frame into ``TX_DATA``, a RAM of 64 words in ``sys_clk``, and starts it with
``TX_START``. The accepted start copies a length word and the frame's words into a FIFO of 64
words of 32 bits, whose write pointer crosses to ``tx_clk`` in Gray code through two flops. The
transmitter (``rgmii_tx``) starts a frame only when all of its words are in the FIFO, so it never
runs dry in mid-frame. One frame is in flight at a time, so the read pointer does not cross back.
The transmitter returns a toggle at the end of the frame instead, which clears busy.

The transmitter sends one byte per ``tx_clk`` cycle: seven bytes of 0x55, the SFD 0xD5, the
frame, zero bytes up to 60 bytes, the FCS (CRC-32, least significant byte first), and then
keeps TX_EN low for at least 12 cycles. Each byte leaves through ODDRX1F cells, bits 3:0 in the
high half of ``tx_clk`` and bits 7:4 in the low half. TX_CTL carries TX_EN in both halves, so
TX_ER is never signalled. TXC leaves through an ODDRX1F on ``tx_clk90`` with constant inputs, so
its rising edge comes 2 ns after each data change, in the middle of the 4 ns bit.

``tx_clk`` and ``sys_clk`` come from one VCO and their edges repeat every 40 ns, which the
transmitter divides into five slots with a count of ``tx_clk`` cycles modulo 5, free running from
the reset of ``tx_clk``. Each frame starts in the cycle after the next slot of its turn, a turn that
advances by one slot per frame, so the wait adds 0 to 4 ``tx_clk`` cycles. A frame started at a
fixed distance from the ``sys_clk`` edge that completed its copy would reach only two of the five
phases of ``tx_clk`` against ``sys_clk``, and the transmit timestamp would carry a bias of up to
8 ns. With the slots, the five phases are equally frequent over any five frames, whatever the
``sys_clk`` edge that completed each copy.

Timestamp reference point
~~~~~~~~~~~~~~~~~~~~~~~~~

Both timestamps give the 1588 time at which the first byte after the SFD begins at the RGMII data
pins (TXD or RXD), which is the message timestamp point of IEEE 1588-2008, section 7.3.4. Each
event crosses to ``sys_clk`` as a toggle through two flops and latches the value that the 1588
clock takes at the second ``sys_clk`` edge after the toggle, the same convention as the DAC
capture. The mean latency from the reference point to that edge is a design constant, which is
subtracted from the latched time with a borrow from the seconds.

.. list-table::
   :header-rows: 1

   * - Transmit term
     - Delay (ns)
     - Source
   * - toggle at the ``tx_clk`` edge at which the output registers take the SFD, to the second
       ``sys_clk`` edge after it, over the five phases
     - 24 to 40, mean 32
     - derived
   * - less the first byte after the SFD, taken by the output registers one cycle later and
       presented in the high half of that cycle, as the output register wrapper models ODDRX1F
     - -8
     - derived
   * - less ODDRX1F clock to pad, LVCMOS25: the register's clock to output and the output
       buffer (the insertion delays of ``tx_clk`` at the I/O cells and of ``sys_clk`` at the
       synchronizer are taken as equal, which is assumed)
     - -2.58 to -2.61
     - Project Trellis ECP5 timing database, speed grade 8
   * - ``TX_STAMP_LATENCY_NS`` in ``mac_tx``
     - 21
     - the sum rounded, stamps 0.39 to 0.42 ns late

The receive latency is ``RX_STAMP_LATENCY_NS`` (46, a parameter of ``payload_parser`` that the top
level sets) plus the correction that the receive eye calibration finds, from 0 to 12 ns. Both are
derived in Receive eye calibration below, with the terms that remain. Until the calibration has
ended, PTP frames are dropped. With ``WITH_RX_CALIBRATION`` clear, as in the ingress unit bench, the
parser takes every timestamp as valid and subtracts ``RX_STAMP_LATENCY_NS`` alone, whose default of
0 leaves the latched time uncorrected.

Each crossing leaves the following error against the reference point. A toggle whose edge
meets a ``sys_clk`` edge can be taken at either edge. For the receive toggle this spreads the
error over one period, and for the transmit toggle it affects the one phase out of five in which a
``tx_clk`` edge coincides with a ``sys_clk`` edge. The bound adds the routed delay of the toggle,
the skew of the clock nets and the variation of the assumed terms, which are derived in the
budgets (Timestamp crossings).

.. list-table::
   :header-rows: 1

   * - Timestamp
     - Quantization
     - Bound
   * - transmit
     - -8, -4, 0, +4, +8 ns, equally frequent, and -12 ns instead of +8 ns if the coinciding phase
       is taken at the earlier edge
     - -15 to +11 ns
   * - receive
     - uniform from -10 to +10 ns
     - -14.1 to +14.0 ns

The simulation models of the I/O cells and clock nets have no delay, so the assumed terms do
not appear there. Against the ``tx_clk`` edge at which the output registers present the first
byte after the SFD, a transmit timestamp in simulation lies -5, -1, +3, +7 or +11 ns away (mean
+3 ns), when a rising edge of ``tx_clk`` coincides with one of ``sys_clk`` every 40 ns as PLL A
makes them. The receive timestamp in simulation is given in Receive eye calibration.

Receive eye calibration
~~~~~~~~~~~~~~~~~~~~~~~

Each RXD pin and RX_CTL pass a dynamic input delay (DELAYF, reached through ``rpd_io_delay``) on
their way to the IDDRX1F registers. The delay has 128 taps (0 to 127) of nominally 25 ps. Holding
LOADN low returns it to its load value of 0 taps, and each MOVE pulse (high for one ``rx_clk``
cycle, then low for one) moves it by one tap in the direction of DIRECTION, which is tied to 0
(longer). CFLAG rises when a move would pass the end of the range. DELAYF has no reset. This is
the behaviour of the Lattice simulation model of DELAYF, whose step of 25 ps the simulation uses as
well. The Project Trellis timing database has no figure for the tap, so the step and its
variation are assumed. nextpnr-ecp5 packs DELAYF into the input logic of the pin, as it packs
DELAYG.

After the ``sys_clk`` reset the calibration unit (``rgmii_rx_cal``) sweeps the delay, counts the
errors of the frames received at each setting, and then sets the delay inside the widest
error-free window. It also derives the receive timestamp correction from the data transitions
around that window, so neither the capture nor the timestamp depends on the insertion of the
``rx_clk`` tree or on the PHY's clock-to-data skew. A PLL that deskews RXC was considered and not
built, because its feedback path cannot be shown in simulation.

.. rubric:: Nibble pairing

Delay space repeats every bit time of 4 ns, and the delay reaches only 3.175 ns of it. A rising
edge can therefore take either the low nibble of a byte (normal pairing) or the high nibble of the
previous byte, in which case the falling edge takes the low nibble (swapped pairing). ``rgmii_rx``
forms both bytes in every cycle, ``{fall, rise}`` for the normal pairing and ``{rise, fall of the
previous cycle}`` for the swapped one, with RX_CTL formed the same way. While the unit sweeps, the
receiver accepts the SFD in either pairing and keeps the pairing of the SFD until the end of the
frame. After the sweep it accepts the SFD only in the pairing of the chosen window. A frame in the
swapped pairing reaches the byte register half a bit time later against its low nibble's capture
edge, which adds 4 ns to the receive latency.

.. rubric:: Sweep

Every sweep begins by loading the delay to 0 taps and then visits taps 0, 2, 4 and so on up to 126
(64 points). At each point it waits for four frames, where a frame is one period of RX_DV as the
receiver sees it. A frame passes when it carries a valid preamble and SFD, ends with a good FCS and
shows no RXER. A point is good in one pairing when at most one of its four frames fails and the
others pass in that pairing. One failed frame is allowed, because a bad frame from the far end or
a frame cut by the link says nothing about the eye. A frame that passes in the other pairing
counts as failed. The delay moves by two taps right after the fourth frame has ended, which takes
four cycles and falls inside the interframe gap of 12 bytes. A frame is counted only when at least
14 idle ``rx_clk`` cycles separate it from the end of the previous point's fourth frame, so at the
12-byte minimum gap the frame after every move is skipped and each point takes five frames.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Frames in the sweep
     - Sweep time
   * - design payload rate, 800 Mb/s in frames of 368 samples (67,900 frames per second)
     - 256
     - 3.8 ms
   * - PTP only, Sync, Follow_Up and Announce once per second (3 frames per second)
     - 256
     - 85 s
   * - shortest frames back to back (84 bytes each on the line)
     - 320
     - 0.22 ms

With PTP traffic alone no Delay_Resp arrives during the sweep, because the firmware sends no
Delay_Req while PTP frames are dropped. Frames received during the sweep are passed on as usual.
Those taken at a bad point fail their FCS and are counted in ``CRC_ERRORS``, or are never seen when
their SFD is lost. After the last point the delay is loaded to 0 and moved to the chosen tap,
which takes up to 254 cycles (2.0 us) and can spoil up to four short frames.

If no frame begins for 2^28 ``rx_clk`` cycles (2.15 s) during a sweep, the sweep is abandoned, its
count in ``RX_CALIBRATION`` is raised, and a new sweep starts from tap 0.

.. rubric:: Window rule

A window is a run of consecutive good points in one pairing. Its width is the number of its points
times two taps. The widest window is chosen, the one with the fewest taps when two are equally
wide. The delay is set midway between its first and last point when both ends lie inside the
range. A window that reaches tap 0 or tap 126 is cut by the range, and the eye goes on beyond it.
It is then taken as an eye of at least 60 taps (1.5 ns, the eye of a PHY at the receive limits of
RGMII once the IDDRX1F setup and hold are taken off), and the delay is set 30 taps inside its
seen end, or midway when that lies farther from the seen end:

.. list-table::
   :header-rows: 1

   * - Window
     - Delay (taps)
   * - first point above 0, last point below 126
     - (first + last) / 2
   * - first point 0, last point below 126
     - min((first + last) / 2, last + 1 - 30), at least 0
   * - first point above 0, last point 126
     - max((first + last) / 2, first - 1 + 30), at most 126
   * - the whole range
     - 63

A window narrower than 12 taps (0.3 ns) is still used, and ``NARROW`` is set in
``RX_CALIBRATION``. A sweep without any good point sets nothing and starts again at once, with its
count raised. The I/O budget runs this rule at every phase of the eye and gives the margin that it
leaves and the range of tap steps over which that margin holds (budgets, RGMII receive). Below
about 21 ps per tap some phases of the eye of a PHY at the RGMII limits leave no window at all.

.. rubric:: Receive timestamp correction

The timestamp refers to the middle of the transition into the nibble that the chosen edge takes,
where the pins change on average. As the delay grows, the sampling instant moves earlier and
crosses the transitions of the data, each of which shows as a run of bad points. Over a bad run
between a window and a window of the other pairing, the middle of the run lies where the sampling
instant meets the middle of that transition, offset by half the IDDRX1F setup less its hold. The
centre of a window with both ends in range lies half a bit time after it. The reference ``M``, in
taps of delay at which the sampling instant meets the middle of the transition, is taken from the
first case that applies:

.. list-table::
   :header-rows: 1

   * - Case
     - M (taps)
     - ``REFERENCE``
   * - both ends of the window inside the range
     - (first + last) / 2 + 80
     - 0
   * - a window of the other pairing follows the window, after a bad run or none
     - (last + first point of the next window) / 2
     - 1
   * - a window of the other pairing comes before the window
     - (last point of the previous window + first) / 2 + 160
     - 2
   * - only the end below 126 seen
     - last + 1 + 30
     - 3
   * - only the end above 0 seen
     - first - 1 - 30 + 160
     - 3
   * - no transition seen
     - (126 + 160) / 2
     - 3

The 80 and 160 taps are half a bit time and a bit time, and the 30 taps are half a transition of
1.5 ns of delay, which is 1.0 ns of data transition at the pins (the middle of the 0 to 2 ns that
RGMII allows) and the IDDRX1F setup and hold. The receive latency is then

    ``RX_STAMP_LATENCY_NS + round((36 + 2 + M + 160 x swapped) / 40)`` ns,

where ``RX_STAMP_LATENCY_NS`` (46) and the 36 taps (0.90 ns) are the fixed terms, the 2 taps are
half of the IDDRX1F setup less its hold, the sum in the bracket is counted in 25 ps taps and the
rounding is half up:

.. list-table::
   :header-rows: 1

   * - Term
     - Delay (ns)
     - Source
   * - toggle to the second ``sys_clk`` edge after it, uniform because ``rx_clk`` is unrelated
     - 20 to 40, mean 30
     - derived
   * - ``rx_clk`` edge that takes the low nibble of the first byte after the SFD to the toggle
       (normal pairing)
     - 16
     - derived
   * - RXD input buffer, LVCMOS25, pad to PADDI
     - 0.826 to 0.876
     - Project Trellis ECP5 timing database, speed grade 8
   * - pad to the input logic
     - 0.05
     - routed
   * - half of the IDDRX1F setup (0.305) less its hold (0.197)
     - 0.054
     - Project Trellis ECP5 timing database, speed grade 8
   * - sum, 46 ns and 38 taps
     - 46.93 to 46.98
     -

The unit computes the correction once, at the end of the sweep, by repeated subtraction, and it
ranges from 0 to 12 ns. The parser subtracts ``RX_STAMP_LATENCY_NS`` plus the correction from the
latched 1588 time (Timestamp reference point).

What remains of the receive timestamp's dependence on the hardware is listed below. The PHY's
clock-to-data skew and the insertion of the ``rx_clk`` tree do not appear in it.

.. list-table::
   :header-rows: 1

   * - Term
     - Range (ns)
     - Source
   * - tap step against 25 ps, at most 127 taps of ``M`` at ±5 ps
     - -0.64 to +0.64
     - assumed
   * - RXD input buffer against the 0.851 ns taken in the base
     - -0.025 to +0.025
     - database
   * - transition located between two points
     - -0.025 to +0.025
     - derived
   * - rounding to whole nanoseconds
     - -0.5 to +0.5
     - derived
   * - the PHY's data transition against the 1.0 ns taken, one end seen only (``REFERENCE`` 3)
     - -0.5 to +0.5
     - RGMII version 2.0 limits
   * - RXC duty cycle of 45 to 55 %, swapped pairing only
     - -0.4 to +0.4
     - RGMII version 2.0 limits
   * - no transition seen, the middle of the 34 taps beyond the range taken, assuming a bad run at
       least 20 taps wide as the IDDRX1F setup and hold make it
     - -0.2 to +0.2
     - derived

The tap term counts only the taps of ``M`` that come from the sweep, because the half bit times come
from the clock. With the 25 ps tap, a window with both ends in range or with a neighbour of the
other pairing leaves only the rounding and about 0.05 ns. The crossing to ``sys_clk`` keeps its
quantization of -10 to +10 ns.

In simulation the I/O cells and the clock net have no delay, and the data delay is exactly the tap
count times 25 ps. The input registers have no setup or hold there, so a bad run can be narrower
than 20 taps and the last row of the table above can reach -0.43 to +0.43 ns (17 taps). The
top-level PHY changes its data 2 ns before each edge, so the normal pairing is good from tap 0 to
tap 78 or 80 and the swapped one from tap 82 to 126. The unit chooses tap 39 or 40 and takes ``M``
from the bad run between the two windows (80 or 81 taps, ``REFERENCE`` 1), so the receive latency
becomes 49 ns. A receive timestamp then lies between -13 and +7 ns of the ``rx_clk`` edge at which
the input registers take the low nibble of the first byte after the SFD.

.. rubric:: Frames before calibration

Until a sweep has ended with a window, payload frames are received and committed on their FCS as
usual. PTP frames are dropped by the parser, because their timestamp has no valid reference, and
counted in ``PTP_DROPS``. A PTP frame whose SFD passed before the result reached ``sys_clk`` is
dropped as well. The firmware sees these frames only as missing messages and can read
``CALIBRATED`` to hold its servo. The transmit path is not affected.

.. rubric:: Link down and up, and resets

The eye at the pins depends on the PHY and the board alone, so the unit keeps its result and the
delay keeps its setting through a reset of ``rx_clk`` alone (``SOFT_RESET`` bit 0) and through a
stop of RXC. The unit is reset with ``sys_clk`` (board reset, PLL A unlock) through a synchronizer
of its own in ``rx_clk``, and a sweep follows every such reset. While RXC is stopped, the unit is
stopped with it. In-band status is not used, because it is optional in RGMII and the eye does not
depend on the link partner. A sweep that loses its frames because the link went down ends by the
time-out and starts again. No other request starts a sweep.

A link that drops in the middle of a frame cuts it, and the frame is dropped as a CRC error. During
a sweep it fails one frame of its point, which the point allows. After the sweep it has no effect
on the calibration.

A reset of ``rx_clk`` alone resets the receiver and both sides of the receive FIFO as before. The
receiver keeps the chosen pairing, and frames are received again as soon as the reset ends.
Receive timestamps stay valid. A reset of ``sys_clk`` clears the result on both sides, so
``RX_CALIBRATION`` reads 0 and PTP frames are dropped until the sweep that follows has ended.

.. rubric:: Result register and crossing

The unit keeps its result in ``rx_clk`` registers that change only at the end of a sweep, and
toggles a flag in the same cycle. The flag crosses to ``sys_clk`` through two flops, and the parser
copies the result in the cycle after the synchronized flag changes. Two sweep ends are at least
0.2 ms apart, so the result is stable for far longer than the three ``sys_clk`` cycles of the
crossing. The crossing check bounds the routed delay of every result bit to one ``sys_clk``
period, as for the other held values. The copy holds the stamp correction that the parser uses and
is read as ``RX_CALIBRATION`` in the MAC and parser window (read only, offset 0x18):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``CALIBRATED``
     - a sweep has ended with a window, receive timestamps are valid
   * - 1
     - ``NARROW``
     - the chosen window is narrower than 12 taps
   * - 2
     - ``EDGE``
     - the chosen window is in the swapped pairing (low nibble on the falling edge)
   * - 4:3
     - ``REFERENCE``
     - the case that gave ``M``, from 0 to 3 as in the table above
   * - 14:8
     - ``TAP``
     - delay taps in use
   * - 23:16
     - ``WIDTH``
     - width of the chosen window in taps
   * - 27:24
     - ``CORRECTION``
     - nanoseconds added to ``RX_STAMP_LATENCY_NS``
   * - 31:28
     - ``SWEEPS``
     - sweeps ended since the ``sys_clk`` reset, held at 15

No path inside ``rx_clk`` is a multicycle or false path. The delay controls reach DELAYF from
flops, and DELAYF has no clock of its own.

Resets of the transmit MAC
~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of ``tx_clk`` alone (``SOFT_RESET`` bit 2) resets the output registers of TXD and TX_CTL at
once, so a frame in flight is cut without its FCS and the peer discards it. TXC keeps running.
Both sides of the FIFO and both toggles are cleared. The ``sys_clk`` side clears at the edge that
sets the bit, because the bit and the ``sys_clk`` reset are the only causes of a ``tx_clk`` reset,
and stays clear through a synchronizer until that reset has ended. Busy and the timestamp valid bit clear,
``TX_FRAMES`` is not incremented, and the frame is not sent again. A frame whose end has not
reached ``sys_clk`` when the reset starts is treated as cut, even if its last byte has left. The
slot count and the turn restart at 0. ``TX_STATUS`` bit 2 reads 1 from the start of the reset until two
``sys_clk`` cycles after the reset of ``tx_clk`` ends, and a ``TX_START`` in that time is rejected
and counted. A ``TX_START`` accepted in the first cycle in which bit 2 reads 0 is sent normally.
``TX_LENGTH``, ``TX_DATA``, the timestamp registers, the counters, the PHY reset and the MDIO
master are in ``sys_clk`` and keep their state.

A reset of ``sys_clk`` resets the whole unit, and the reset controller resets ``tx_clk`` with it.
``phy_rst_n`` goes low at once and rises at the 500,000th ``sys_clk`` edge after the reset ends
(10 ms, parameter ``PHY_RESET_CYCLES`` of ``mac_tx``). An MDIO transaction in progress is cut,
and MDIO is released. Should ``rst_sys`` reach the unit without ``rst_tx``, the transmitter sees it
through the clear of the FIFO and drops TX_EN within three ``tx_clk`` cycles.

Resets and DAC clock loss
-------------------------

Every domain has its own reset, asserted asynchronously and released through two flops of its
own clock. A reset of ``sys_clk``, ``res_clk`` or ``dac_clk`` (a PLL B unlock included) and a
declared loss of the DAC clock all run one sequence: both sides of every queue are cleared, the
DPLL enters acquire with its ratio kept, and the parser accepts frames again only when both
sides are out of reset. No interface accepts a transfer while the logic behind it is in reset.

Domain resets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset by
     - Effect of its reset
   * - ``sys_clk``
     - board reset, PLL A unlock
     - Every other domain is reset with it. The 1588 clock restarts at zero and ``PTP_VALID``
       and ``PTP_LOCKED`` clear. The DPLL is reset itself, so its ratio is not kept: it waits in
       acquire with ``r = 2^38`` until the PTP slave has locked again. All registers and
       counters take their reset values.
   * - ``tx_clk``
     - ``SOFT_RESET`` bit 2, ``sys_clk`` reset
     - A frame being sent is cut without its FCS and the peer discards it. Its transmit
       timestamp is not delivered, and the PTP slave repeats the exchange (Resets of the
       transmit MAC). The capture in flight is lost, and a running acquire starts again
       (Capture).
   * - ``sdram_clk``
     - ``SOFT_RESET`` bit 3, ``sys_clk`` reset
     - The trace stops, both sides of its FIFOs are cleared, the SDRAM is initialized again and
       its contents are lost.
   * - ``rx_clk``
     - ``SOFT_RESET`` bit 0, PHY receive clock absent for 1 us, ``sys_clk`` reset
     - Both sides of the receive FIFO are cleared. A frame in progress is dropped as cut short,
       leaves no trace in any queue, and its timestamp is lost. The receive eye calibration keeps
       its result and its delay, except at a ``sys_clk`` reset, after which a new sweep runs and
       PTP frames are dropped until it ends (Receive eye calibration).
   * - ``usb_clk``
     - ``SOFT_RESET`` bit 4, PLL C unlock, ``sys_clk`` reset
     - Both sides of the bridge FIFOs are cleared and a command in progress is lost. The bridge
       starts no access from the third ``sys_clk`` edge after the reset begins. A register
       access already on the bus completes and its response is discarded.
   * - ``res_clk`` and ``dac_clk``
     - ``SOFT_RESET`` bit 1, PLL B unlock, DAC clock loss, ``sys_clk`` reset
     - The loss sequence below. Neither domain is ever reset alone, because every source
       resets both, and the transmitter's ping-pong read phase and the capture path must start
       again from the same instant on both sides. The ``sys_clk`` side (``res_running``, the
       queues' write sides, the parser and the DPLL) sees the reset at the second or third
       ``sys_clk`` edge after it begins.

A domain's reset clears both sides of every crossing that it has with another domain, because a
toggle or Gray pointer that is reset on one side only would be read as a transfer by the other.
No interface accepts a transfer while the logic behind it is in reset. The parser drops payload
frames and counts them in ``RESET_DROPS`` while a port's queue is being cleared or the ``res_clk``
domain is not running, and rewinds a frame that was being written when that began. The register
bus answers every access, so a master never waits on a unit in reset.

DAC clock loss and realign
~~~~~~~~~~~~~~~~~~~~~~~~~~

The DAC clock is declared lost after 1 us without an edge of its divided monitor (6.25 MHz) or
when that edge rate leaves a ±10 % window.

The monitor divides ``dac_ref_clk`` by 16, so its output changes every 80 ns. ``sys_clk`` samples
it through two flops and applies two tests:

.. list-table::
   :header-rows: 1

   * - Test
     - Rule
     - Detection time
   * - gap
     - 50 ``sys_clk`` cycles (1 us) without a change
     - 1.1 us after the clock stops
   * - rate
     - 32 changes must take 116 to 142 ``sys_clk`` cycles (128 nominal), which accepts -9.9 %
       to +10.3 % of the nominal rate
     - two windows, under 6 us

Both times are well inside the required 10 us. The loss is cleared only after a whole window
has passed the rate test. A loss, a PLL B unlock or a ``SOFT_RESET`` of bit 1 starts the realign
sequence, and the ports return without host action:

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Time
   * - 1
     - ``res_clk`` and ``dac_clk`` enter reset, both sides of every queue are cleared, the DPLL
       enters acquire with its ratio kept, ``STATUS`` shows the loss
     - at once
   * - 2
     - the clock returns, passes the rate test and PLL B locks
     - PLL lock time
   * - 3
     - the clock stays present and PLL B locked for 100 us, counted from the last loss or unlock, so
       after ``SOFT_RESET`` bit 1 with the clock present both domains run again a few cycles after
       its 16 ``sys_clk`` cycles
     - 100 us
   * - 4
     - the edge clock is stopped, CLKDIVF is reset and both restart
     - a few cycles
   * - 5
     - both domains leave reset through their own two flops, the timebase restarts at zero with
       ``r = 2^38`` and the ports held, and the transmitter takes its read phase
     - a few cycles
   * - 6
     - acquire sends the kept ratio, loads the phase, measures the frequency over 64 captures
       and loads the phase again
     - about 67 ms
   * - 7
     - the ports are released and each launches at its first burst still in the future
     - next capture

A loss while PTP is lost completes acquire into holdover, with the phase taken from the 1588
clock in holdover, so the ports return in holdover too. The launch-to-pin latency after a
realign is the same ``LATENCY_NS`` for both CLKDIVF parities, because the capture is taken at the
``dac_clk`` frame.

The CLKDIVF reset and the ECLKSYNCB stop are driven from ``res_clk`` flops, and their routed
delays are not bounded (1.1 to 1.5 ns on the release routes). Their timing against ``eclk``
only decides at which ``eclk`` edge the divider starts, that is the CLKDIVF parity, and no other
state depends on it. ``t_dac_loss`` forces each parity in turn and checks that the latency stays
within the launch budget and that the slot-to-pin delay moves by one ``eclk`` cycle between them.

Rates and storage
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - payload
     - 4 ports x 6.25 MS/s x 32 bits
     - 800 Mb/s
   * - line rate with full frames
     - 800 Mb/s x 1,528 / 1,472 bytes per 368-sample frame, with preamble, headers, FCS and gap
     - 830 Mb/s
   * - smallest average burst that fits the link
     - 800 Mb/s x (1 + 14 / N) <= 1,000 Mb/s
     - 56 samples
   * - parser capacity
     - 32 bits x 50 MHz
     - 1.6 Gb/s
   * - SDRAM, raw
     - 16 bits x 100 MHz
     - 200 MB/s
   * - SDRAM at 70 % efficiency
     - 0.7 x 200 MB/s
     - 140 MB/s
   * - sample trace, one port
     - 25 MS/s x 4 bytes
     - 100 MB/s
   * - SDRAM full of samples
     - 32 MB / 100 MB/s
     - 0.34 s
   * - SDRAM full of records
     - 32 MB / 16 bytes, one record per millisecond
     - 2.1 x 10^6 records, 35 minutes

The requirement gives the framed rate as about 850 Mb/s. Full 368-sample frames need 830 Mb/s,
and 850 Mb/s corresponds to bursts of 224 samples on average. The external figure is kept as the
framing allowance. The other figures of the requirement (140 MB/s against 100 MB/s, 0.3 s of
samples, half an hour of records) agree with the arithmetic. The sample capture and the record
ring share the 32 MB, so the last two figures hold when one of them has the whole memory.

Trace and SDRAM
---------------

The trace unit records two streams into a 16-bit SDR SDRAM of 32 MB: the output of one selected
resampler port, 25 MS/s of 32-bit samples, and one 16-byte DPLL record per millisecond. The
memory is read back over the USB bridge. The controller runs on ``sdram_clk`` at 100 MHz. Samples
reach it from ``res_clk`` through an EBR FIFO with Gray pointers, records from ``sys_clk`` through
a held register with a toggle handshake, and readout data leave it towards ``usb_clk`` through a
second EBR FIFO with Gray pointers. The registers are described in the interface reference
(Trace unit, 0x0B00) and the two USB trace commands under USB command protocol.

Memory layout
~~~~~~~~~~~~~

The SDRAM is addressed here in 16-bit words, 2^24 of them. A word address is split as row
(23:11), bank (10:9) and column (8:0), so consecutive 1 KB pages fall in consecutive banks. Byte
addresses, as seen in the registers and by the host, are twice the word address, and the byte at
an even address is the high byte of its word. Every value is therefore stored big-endian.

``SPLIT`` divides the memory at a page boundary into the sample area and the record ring.

.. list-table::
   :header-rows: 1

   * - Area
     - Byte addresses
     - Default size
     - Holds
   * - samples
     - 0 to ``SPLIT`` x 1024 - 1
     - 30 MB (``SPLIT`` = 30720)
     - 7,864,320 samples, 0.315 s
   * - record ring
     - ``SPLIT`` x 1024 to 2^25 - 1
     - 2 MB
     - 131,072 records, 131 s

A sample takes 4 bytes, I in the first two and Q in the last two. A record takes 16 bytes, record
bits 127:120 first. With ``SPLIT`` at 0 the ring takes the whole memory, 2,097,152 records or 35
minutes, and a sample capture ends full at once. The largest ``SPLIT``, 32767, leaves one page of
64 records for the ring. ``SPLIT`` must be written only while the sample capture is stopped and
``RECORD_ENABLE`` is 0, because the controller takes its own copy of it when a capture starts and
when the ring starts.

Sample capture
~~~~~~~~~~~~~~

A write of ``START`` starts a capture of the port in ``CONTROL.PORT`` at byte address 0. The
``res_clk`` side takes the port number when it sees the capture begin, registers the port's
``sample_valid`` and ``sample_data`` and writes every valid sample into the sample FIFO (512
entries, one EBR). The controller writes the FIFO's contents into the sample area in bursts of
256 samples, one page each. ``SAMPLE_POINTER`` gives the byte address after the last sample
handed to the SDRAM.

A capture ends in one of three ways:

.. list-table::
   :header-rows: 1

   * - End
     - Cause
     - Samples kept
     - ``STATUS``
   * - stop
     - a write of ``STOP``
     - every sample that reached the FIFO before the ``res_clk`` side saw the stop, written in
       shorter bursts as needed
     - ``CAPTURE`` clears
   * - full
     - ``SAMPLE_POINTER`` reaches the end of the sample area
     - the whole area, samples still in the FIFO are discarded
     - ``CAPTURE`` clears, ``FULL`` sets
   * - interrupted
     - a reset of ``res_clk`` or ``sdram_clk``
     - the samples written before the reset
     - ``CAPTURE`` clears, ``INTERRUPTED`` sets

The stop completes when the sample FIFO has stayed empty for 16 ``sdram_clk`` cycles after it.
``START`` and ``STOP`` written while ``READY`` is 0 have no effect.

When the FIFO is full at a valid sample of the selected port, the sample is dropped and counted in
``LOST_SAMPLES``, and the capture goes on, so a gap in the stored samples shows as a rise of that
count. With the SDRAM running this does not happen (see SDRAM bandwidth below). The count is kept
in ``res_clk`` as a Gray-coded counter and read through two ``sys_clk`` flops. It saturates at
2^32 - 1, is not cleared by a write and is cleared only by a reset of ``res_clk`` or
``sdram_clk``, so the host reads it before and after a capture.

The sample capture must be stopped before the sample area is read back. A read of the sample area
during a capture is carried out and returns the memory's contents at the time of each burst.

Start and restart
~~~~~~~~~~~~~~~~~

Every sample entry carries the tag of the capture that wrote it. Captures use tags 1 and 2 in
turn, and tag 0 stops the ``res_clk`` side, which takes ``CONTROL.PORT`` while it sees tag 0. A
``START`` sets ``CAPTURE``, clears ``FULL`` and ``INTERRUPTED``, sets ``SAMPLE_POINTER`` to 0 and
holds the tag at 0. While the tag is 0 the controller drops every entry that reaches the head of
the FIFO, and a sample burst already on the SDRAM is masked from the ``START`` on, so its
remaining words are neither written nor counted. The new tag is issued when the FIFO has stayed
empty for 16 ``sdram_clk`` cycles with no sample burst running. A ``START`` during a capture and
a ``START`` after one has ended are handled alike.

The new capture therefore holds, from byte address 0 and in order, exactly the samples of the
new port that reach the FIFO after the ``res_clk`` side has seen the new tag, and
``SAMPLE_POINTER`` counts only these. No sample of an earlier capture is stored or counted,
however many ``START`` writes follow one another, because a tag is issued only once no entry
with the other tag is left. Tag 0 lasts at least 16 ``sdram_clk`` cycles, which is eight
``res_clk`` periods, so a ``PORT`` written before the ``START`` is always taken.

Samples that arrive between the ``START`` and the new tag are not recorded and are not counted
in ``LOST_SAMPLES``. From a stopped capture this gap is about 25 cycles (0.25 us). During a
capture it is at most a masked burst (517 cycles), the drop of up to 330 entries at one per
cycle and the 16 quiet cycles, about 8.7 us or 220 samples. A ``START`` written during the gap
starts it again. A ``STOP`` written during the gap ends the capture with ``SAMPLE_POINTER`` at 0.
Words of a masked burst keep the contents that the SDRAM held before, and the new capture
overwrites them when it reaches that page.

Record ring
~~~~~~~~~~~

When the DPLL raises ``trace_valid`` with ``RECORD_ENABLE`` set, the unit forms the record of
the interface reference (Trace records) from ``trace_dpll`` and ``queue_level``, both taken in
that cycle, and hands it to ``sdram_clk`` in a held register. The controller copies it within a
few cycles and writes it as one burst of eight words at ``RECORD_POINTER``. The pointer then
moves on by 16 bytes and, past the end of the memory, returns to the first record of the ring and
sets ``WRAPPED``. The ring is never full, and the oldest record is overwritten.

The ring starts at its first record, with ``WRAPPED`` cleared, whenever ``RECORD_ENABLE`` changes
from 0 to 1, and after a reset of ``sdram_clk`` if it is set. Clearing ``RECORD_ENABLE`` stops the ring with its pointer kept. A record is counted
in ``LOST_RECORDS`` instead of being stored when ``READY`` is 0, or when the previous record has
not yet been taken by the controller, which needs a stall of 1 ms and does not happen with the
SDRAM running.

The ring can be read while it runs. The newest record lies just below ``RECORD_POINTER``. A
record that the host reads while the controller writes the same slot may mix the two records, so
the host should read records that are at least a few slots behind the pointer, and must not read
further back than the ring's size minus the records written during its read.

Readout
~~~~~~~

The trace read command of the USB bridge reads the SDRAM from the readout pointer, which a write
of ``READ_ADDRESS`` sets and each trace read advances by its length. The pointer wraps from the
end of the memory to byte address 0, whatever ``SPLIT`` is. Data cross to ``usb_clk`` through a
FIFO of 1,024 words (one EBR). The controller reads in bursts of up to 256 words, never across a
page and never more than the FIFO has room for, so the FIFO never overflows, and the bridge
sends one byte every three ``usb_clk`` cycles (20 MB/s). Reading all 32 MB takes 1.7 s.

``READ_ADDRESS`` must not be written while a trace read is in progress. A register write that the
host sends before a trace read is answered before the trace read starts, so it has reached the
controller first.

SDRAM controller
~~~~~~~~~~~~~~~~

The controller runs the part with a full-page burst length, sequential bursts and CAS latency 3
(mode register 0x037). After a reset it holds ``sdram_cke`` low, then drives it high with the
clock running, waits 200 us (20,000 cycles) with NOP commands, precharges all banks, gives two
auto refreshes and loads the mode register. ``READY`` sets tMRD after that.

Every access is one burst within one page, opened by an activate and closed by a precharge, so all
banks are idle between bursts. A write burst drives its first word with the write command and
masks every cycle after its last word with DQM until the precharge, which ends the full-page
burst tWR after the last word. A read burst of ``L`` words is ended by a precharge ``L`` cycles
after its read command, so that exactly ``L`` words come out. The next activate may follow the
precharge after one cycle if it goes to another bank and after tRP if it goes to the same bank.
After a read it waits four cycles in any case, so that the read data have left the bus before a
write drives it. The next request is registered before the controller sees it and is made only
after two idle cycles, which costs one cycle between two pages of samples. The scheduler holds
each request in flops until the controller answers with a registered taken in the cycle of the
activate, and raises the next request three cycles after taken at the earliest.

.. list-table::
   :header-rows: 1

   * - Request
     - Priority
     - Burst
   * - refresh, every 750 cycles (7.5 us)
     - 1
     - auto refresh, tRP after the last precharge
   * - record
     - 2
     - 8 words
   * - samples, when the FIFO holds a page's worth, or any during a stop
     - 3
     - up to 256 samples, never across a page
   * - readout
     - 4
     - up to 256 words, never across a page

A refresh falls due every 750 cycles and is given at the end of the burst in progress, which is at
most 520 cycles long, so 8,192 refreshes are given within 61.5 ms, inside the 64 ms of the part.
The cycle counts of the timing parameters are in Budgets (SDRAM, 100 MHz).

SDRAM bandwidth
~~~~~~~~~~~~~~~

A page of samples is written in 517 cycles: activate, tRCD of 2 cycles, 512 words, tWR of 2
cycles to the precharge and two cycles to the next activate, which goes to the next bank. A
refresh between two pages adds 7 cycles (tRP before it and tRFC after it, less the two cycles
saved). In simulation with a backlog of samples, the activate of a page of samples followed the
last one after 517 cycles, after 524 with a refresh between, and two 256-word reads were 262
cycles apart.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - sample write efficiency
     - 512 / (517 + 517 x 7 / 750)
     - 98.1 %
   * - sample write rate the controller can take
     - 0.981 x 200 MB/s
     - 196 MB/s
   * - bus time for 100 MB/s of samples
     - 517 cycles per 1,024 cycles of samples, plus refresh
     - 51.4 %
   * - records
     - 12 cycles per 100,000
     - 0.01 %
   * - read efficiency, 256-word bursts
     - 256 / (2 + 256 + 4)
     - 97.7 %
   * - readout capacity beside a running capture
     - 0.486 x 0.977 x 200 MB/s
     - 95 MB/s

The requirement asks for 140 MB/s, 70 % of the raw 200 MB/s, against the 100 MB/s of samples.
The controller reaches 196 MB/s for sample writes, so the requirement's figure is met with 56
MB/s to spare. The USB bridge limits readout to 20 MB/s.

The sample FIFO starts a burst at 256 samples. The longest wait before that burst can start is a
readout burst just begun (262 cycles), a refresh (9) and a record (12), 283 cycles in which 71
more samples arrive. The FIFO then holds at most about 330 of its 512 samples, and 182 samples
(7.3 us) of margin remain. After the burst it holds about 200.

Resets
~~~~~~

A reset of one domain clears both sides of every crossing that the domain has with the trace
unit, and no port of the unit takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect in the trace unit
   * - ``sdram_clk`` alone (``SOFT_RESET`` bit 3)
     - The controller initializes the SDRAM again (200 us), and its contents are lost. A capture
       ends as interrupted. The ring restarts at its first record, and records are counted lost
       until ``READY`` sets. A record that has not reached the SDRAM when the reset begins, or
       that is given within three ``sys_clk`` cycles after it, is lost without being counted. The sample FIFO, the readout FIFO
       and the readout pointer are cleared. A trace read in progress is finished by the bridge
       with zeros and a final status of 0x02. ``LOST_SAMPLES`` clears. The registers of window
       0x0B00 keep their values, and the window answers every access.
   * - ``res_clk`` alone (DAC clock loss, PLL B unlock, ``SOFT_RESET`` bit 1)
     - Both sides of the sample FIFO are cleared, a capture ends as interrupted, and
       ``LOST_SAMPLES`` clears. Records, readout and the SDRAM contents are not affected.
   * - ``usb_clk`` alone (``SOFT_RESET`` bit 4, PLL C unlock)
     - Both sides of the readout FIFO and the readout request are cleared, and a read burst on
       the SDRAM runs to its end with its data discarded, as does a read that waits for the
       controller at the reset. The readout pointer stays after the
       last burst read, so the host writes ``READ_ADDRESS`` again before it repeats the read.
       Capture and records are not affected.
   * - ``sys_clk``
     - Every domain is reset with it, and the unit starts as after power-up.

Silicon boundary
----------------

The RTL reaches every memory, clock cell, PLL and I/O cell through the wrappers of ``rtl/wrap``,
and nothing outside them names a cell of a library. Each wrapper holds the FPGA mapping, a
simulation model of that mapping and a silicon view. The define ``RPD_SILICON`` selects the
silicon view. With ``SYNTHESIS`` as well, a memory, PLL or pad cell becomes an instance of a
library cell of ``rtl/wrap/silicon_cells.sv``, which synthesis keeps as a black box, and the
clock gate, dividers and multiplier are synthesized as logic. Without ``SYNTHESIS`` the silicon
view is a four-state behavioural model of that cell. The FPGA build and the Verilator benches
never define ``RPD_SILICON``.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - The silicon provides
     - The FPGA mapping stands in with
   * - ``rpd_ram_1r1w``
     - two-port SRAM ``sram_1r1w``, one write port and one registered read port, each on its
       own clock
     - block RAM inferred by yosys, or distributed RAM for the small FIFOs
   * - ``rpd_ram_1rw``
     - single-port SRAM ``sram_1rw`` with a write enable per byte and a registered read
     - block RAM in read-before-write mode
   * - ``rpd_rom``
     - mask ROM ``mask_rom``, coded at tape-out from the same image file as the FPGA
     - block RAM initialized from the image file
   * - ``rpd_clock_gate``
     - integrated clock gate: a latch open while the clock is low, then an AND
     - global buffer ``DCCA`` with its enable
   * - ``rpd_eclk_sync``
     - the same clock gate with the enable ``!stop``
     - ``ECLKSYNCB``
   * - ``rpd_eclk_div``
     - flop divider by two with asynchronous reset, ``sclk`` rising on the first ``eclk`` edge
       after reset
     - ``CLKDIVF``, which starts on either parity
   * - ``rpd_clock_div``
     - flop divider by two of the DAC clock, held at 0 while PLL B is unlocked and released
       through two flops of the DAC clock
     - the 50 MHz output of PLL B
   * - ``rpd_pll``
     - PLL macro ``pll_macro`` with the same dividers, output phases and lock output
     - ``EHXPLLL``, with the route advance of PLL C, which silicon does not need
   * - ``rpd_iddr``, ``rpd_oddr``
     - DDR input and output registers of the pad ring, ``pad_ddr_in`` and ``pad_ddr_out``
     - ``IDDRX1F`` and ``ODDRX1F``
   * - ``rpd_oddr4``
     - 4:1 output serializer ``pad_serializer_4`` on both edges of ``eclk``, whose reset clears
       the output at once
     - ``ODDRX2F``
   * - ``rpd_io_delay``
     - pad delay cell ``pad_delay``, fixed or moved at run time by ``load_n`` and ``move``
     - ``DELAYG``, or ``DELAYF`` for the receive eye calibration
   * - ``rpd_mult18``
     - 18 x 18 signed multiplier synthesized as logic, with the same registers
     - ``MULT18X18D``
   * - ``rpd_delay_cell``
     - a wire, the stated minimum arrival being met by the flow's hold fixing
     - a kept ``LUT4`` buffer on the capture latch's parity sample, so that the sample cannot
       be placed as a direct connection and arrives no earlier than 0.5 ns

Memories
~~~~~~~~

A silicon memory has no contents at power-up. The model returns unknown for a word that was
never written, and the read register is unknown until the first read. A write with an unknown
enable or address spoils the word, or every word, that it may have written. A read at the clock
edge that writes the same word returns the old word, in both memories and on both targets. On
the FPGA yosys keeps this rule, with bypass logic where a block RAM on one clock does not give it
and with the read-before-write mode of the single-port memory. When the two ports of
``rpd_ram_1r1w`` run on different clocks, a read of the word being written is undefined on both
targets. Every such memory sits behind a crossing whose pointers keep a read off a word until its
write has been seen. Small arrays written in the RTL itself, such as the core's register file and
the queues' head buffers, are not wrapped and become flops in silicon, with no reset.

The CPU memory is the one memory that the FPGA loads from the bitstream. In silicon the host
loads the firmware through ``MEM_ADDR`` and ``MEM_DATA`` (Host software), so ``HOLD`` of
``CPU_CONTROL`` resets to 1 there and the core stays in reset until the host clears it. On the
FPGA ``HOLD`` resets to 0 and the core starts from the image.

Checks
~~~~~~

``make silicon-synth`` runs yosys's generic synthesis of ``rpd_top`` with ``SYNTHESIS`` and
``RPD_SILICON``, with hierarchy kept and no device library. It fails on a latch outside
``rpd_clock_gate``, on any initial value, on a cell of the ECP5 library, on a tri-state driver
below ``rpd_top`` and on a cell that is neither a generic gate, a module of the design nor a cell
of ``silicon_cells.sv``. The same checks must fail on each of four small designs with one of
these planted.

``make icarus-silicon`` runs the silicon views under Icarus with every memory unknown at the
start. The firmware is loaded through the bridge pins from the byte stream that ``rpdhost``
sends for ``load``, and every answer byte must equal the one that the library expects. The run
then releases the CPU, plays two PTP exchanges through the firmware, holds the CPU again, takes
the PTP slave's part, launches one burst on every port and reads every status register. No pin,
bidirectional pin, control output or status register may be unknown after reset, and the four
ports must place their bursts on the same sample within 40 ns of the launch-to-pin latency.

Host software
-------------

The host software controls the subsystem and reads its trace memory through the USB bridge. It
is built on one register map, from which the RTL, the firmware, the interface reference and the
host library take every register address and field. The host library ``rpdhost`` is written in
Python 3.11 and has a command-line tool. It runs the same code against the hardware, through the
bridge chip, and against the RTL, through a socket into the top-level testbench, whose USB host
model then drives the bridge pins.

Register map
~~~~~~~~~~~~

``regmap/registers.toml`` is the source of every register. It is read with the standard
``tomllib`` module. The map has two top-level keys, an array of windows and an array of
registers.

.. list-table::
   :header-rows: 1

   * - Key
     - Type
     - Meaning
   * - ``port_stride``
     - integer
     - address step from one port's window to the next, 0x100
   * - ``ports``
     - integer
     - number of ports, 4
   * - ``[[window]]``
     - table
     - ``name``, ``base`` (byte address), ``title`` and ``per_port`` (true for the port window)
   * - ``[[register]]``
     - table
     - one register, keys below
   * - ``[[register.field]]``
     - table
     - one field of the register above, keys below

.. list-table::
   :header-rows: 1

   * - Register key
     - Type
     - Meaning
   * - ``name``
     - string
     - upper-case name, unique over the whole map
   * - ``window``
     - string
     - name of its window
   * - ``offset``
     - integer
     - byte offset in the window, a multiple of 4 below 0x100
   * - ``count``
     - integer
     - number of consecutive words for an array such as ``PTP_DATA``, 1 if absent
   * - ``access``
     - string
     - ``rw``, ``ro``, ``wo`` or ``rc`` (a counter that a write of any value clears)
   * - ``reset``
     - integer
     - value after the reset of its domain, absent where the register shows state
   * - ``owner``
     - string
     - who writes it while the CPU runs: ``host``, ``firmware`` or ``either``
   * - ``format``
     - string
     - ``hex``, ``unsigned`` or ``signed``, how tables and the host show the value, ``hex`` if
       absent
   * - ``meaning``
     - string
     - one line for the tables, with signal names marked as literals
   * - ``per_master``
     - boolean
     - each master has its own copy, owner ``either`` only, false if absent
   * - ``write_acts``
     - boolean
     - a write acts when it is carried out, so the host library never resends it
   * - ``read_acts``
     - string
     - a read changes state: ``advance`` moves an address on, ``snapshot`` takes a snapshot
   * - ``snapshot_word``
     - boolean
     - a register that the snapshot fills, in the window of the one register marked ``snapshot``

.. list-table::
   :header-rows: 1

   * - Field key
     - Type
     - Meaning
   * - ``name``
     - string
     - upper-case name, unique within the register
   * - ``lsb``, ``width``
     - integer
     - position of the field
   * - ``access``
     - string
     - as for a register, the register's own if absent
   * - ``format``
     - string
     - as for a register
   * - ``meaning``
     - string
     - one line for the tables
   * - ``write_acts``
     - boolean
     - a write with the field's bits set acts when it is carried out

The byte address of a register is the window base plus the offset, and for the port window
plus 0x100 times the port number (0 to 3). A register without fields holds one 32-bit value.

An ``owner`` of ``firmware`` means that the bus refuses a write of the USB bridge while ``HOLD``
is clear, exactly the three registers of the interface reference (Register bus). ``host`` marks
a register that the firmware never accesses. ``CPU_CONTROL`` is one of them, because the
firmware never sets ``HOLD`` itself, although the core could. ``either`` marks a register that
both can reach, among them the PTP receive buffer and the transmit MAC, which the bus does not
protect but which the PTP slave uses. The host library writes those only while the CPU is held.
The exception is the set of per-master copies (``TOD_SEC_HI``, ``TOD_SEC_LO``, ``TOD_NS``,
``STEP_SEC`` and ``STEP_NS``), which the library writes at any time, because the host's copy is
never seen by the firmware and acts only through ``TOD_CTRL``.

The interface reference names three registers twice, in different windows. The map gives the
trace unit's ``CONTROL`` and ``STATUS`` as ``TRACE_CONTROL`` and ``TRACE_STATUS``, its
``COMMAND`` as ``TRACE_COMMAND``, and the DAC transmitter's ``TX_STATUS`` as ``DAC_TX_STATUS``,
so that every name is unique. The system window and the transmit MAC keep the plain names,
which the firmware uses.

Generated files
~~~~~~~~~~~~~~~

``scripts/gen_regmap.py`` reads the map, checks it and writes every output. It fails on an
overlap of two windows (the port window counted over all four ports), two registers or two
fields, a field outside 32 bits, a reset value with bits outside the fields, a duplicate name, a
name that an output would define twice, an unknown or missing key, a host library key that does
not fit the register's access or owner, and a window of the interface reference without its pair
of markers. It reads the map and the interface reference from the
checkout that holds the script, or from the one given with ``--root FOLDER``, and writes the
outputs into that checkout. With ``--check --out FOLDER`` it writes them into that folder
instead, compares them with the files of the checkout and fails on any difference, printing it.
``make regmap-check`` runs it so in CI. Each output says in its first line that it is generated
and by which script, the interface reference in a comment above its title.

.. list-table::
   :header-rows: 1

   * - Output
     - Contents
   * - ``rtl/rpd_regs_pkg.sv``
     - package ``rpd_regs_pkg`` with, as localparams, the window bases, the 8-bit offset of each
       register in its window, the 16-bit byte address of each register (port 0 for the port
       window), and the lsb and width of each field, and the function ``firmware_owned``
   * - ``firmware/src/regs.h``
     - a ``REG_`` macro with the byte address of each register, a mask macro for each one-bit
       field and shift and mask macros for wider fields, with the names and values of the
       hand-written header it replaces
   * - ``doc/interface.rst``
     - the register table of each window, between the marker comments
       ``.. regmap-begin window`` and ``.. regmap-end window``. The prose around the tables is
       written by hand.
   * - ``host/rpdhost/regmap.py``
     - ``REGISTERS``, a dict from name to a register object, ``WINDOWS``, a dict from window
       name to a window object, ``PORT_STRIDE`` and ``PORTS``, and the library's sets of
       register names: ``UNREPEATABLE`` and ``UNREPEATABLE_BITS`` (``write_acts``),
       ``READ_SIDE_EFFECTS``, ``MOVES_ON_READ`` and ``SNAPSHOT_WORDS``, and ``PER_MASTER``
   * - ``tb/rpd_regs.svh``
     - localparams for the testbench, ``REG_<NAME>`` with the byte address of each register,
       ``REG_<WINDOW>_BASE`` and ``REG_PORT_STRIDE``, included in the module ``rpd_tb``

.. list-table::
   :header-rows: 1

   * - Name in ``rpd_regs_pkg``
     - Value
   * - ``<WINDOW>_BASE``
     - byte address of the window, for example ``TRACE_BASE``
   * - ``<NAME>_OFFSET``
     - offset in the window, 8 bits
   * - ``<NAME>_ADDRESS``
     - byte address, 16 bits
   * - ``<NAME>_COUNT``
     - words of an array register
   * - ``<NAME>_<FIELD>_LSB``, ``<NAME>_<FIELD>_WIDTH``
     - position of a field
   * - ``PORT_STRIDE``
     - 0x100
   * - ``firmware_owned(address)``
     - true for the byte address of a register whose ``owner`` is ``firmware``

The package leaves out the number of ports, which ``rpd_pkg`` already holds as ``PORTS``, so
that a module can import both packages. Every decoder takes its offsets and field positions from
the package, and the register bus refuses host writes through ``firmware_owned``.
A change of an offset or a field in the map therefore reaches the RTL through the package, and
a hand edit of the package fails ``make regmap-check``. Three decoders also depend on the layout
itself: the counters of the parser and port windows are selected by offset bits 4:2, the bus
splits window 0x0800 at offset 0x80, and it numbers the units from the window base. Moving one
of those registers or windows needs a change of the RTL as well.

.. list-table::
   :header-rows: 1

   * - Macro in ``regs.h``
     - Value
   * - ``REG_<NAME>``
     - byte address, for example ``REG_TX_DATA`` is 0x0A40u
   * - ``<NAME>_COUNT``
     - words of an array register
   * - ``REG_PORT_STRIDE``
     - 0x0100u
   * - ``<NAME>_<FIELD>``
     - mask of a one-bit field, for example ``TX_STATUS_BUSY`` is ``(1u << 0)``
   * - ``<NAME>_<FIELD>_SHIFT``, ``<NAME>_<FIELD>_MASK``
     - position and unshifted mask of a wider field

A register object of ``regmap.py`` has the attributes ``name``, ``window``, ``offset``,
``address``, ``access``, ``reset``, ``owner``, ``fields``, ``count``, ``format`` and
``meaning``. ``reset`` is the 32-bit word that a read returns after reset, also for a signed
register (0xFFFFFFF0 for ``CAL_NS``), and ``None`` for a register without a reset value.
``fields`` is a dict from field name to a field object with ``name``, ``lsb``, ``width``,
``access``, ``meaning`` and ``format``. A window object has ``name``, ``base``, ``title`` and
``per_port``. The address of a port register is that of port 0, and the library adds
``PORT_STRIDE`` times the port. Meanings lose their literal marks.

Library layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Layer
     - Contents
   * - ``rpdhost.transport``
     - transport
     - the simulation and hardware transports, both with ``write``, ``read``, ``wait`` and
       ``close``
   * - ``rpdhost.protocol``
     - command protocol
     - encoding of the four commands, batching, answer parsing, time-out and recovery
   * - ``rpdhost.registers``
     - registers
     - reads and writes by register name, port and field, with the checks below
   * - ``rpdhost.device``
     - operations
     - status summary, CPU hold and release, firmware load, delay trim, lab settings, trace
       control and readout
   * - ``rpdhost.tracefile``
     - trace files
     - the trace file format and its decoder to CSV
   * - ``rpdhost.cli``
     - command line
     - the ``rpdhost`` tool, also run as ``python3 -m rpdhost``
   * - ``rpdhost.regmap``
     - register map
     - generated, see above

Transport
~~~~~~~~~

Every transport has the same four methods.

.. list-table::
   :header-rows: 1

   * - Method
     - Action
   * - ``write(data: bytes)``
     - sends the bytes to the FPGA as one write, so that a command never pauses inside
   * - ``read(count: int, timeout: float) -> bytes``
     - returns ``count`` bytes from the FPGA, or fewer when ``timeout`` seconds pass first
   * - ``wait(seconds: float)``
     - lets time pass, real time on the hardware and simulated time in the simulator
   * - ``close()``
     - ends the session

The simulation transport connects to a Unix socket on which the top-level testbench listens in
test ``t_host_link``. The testbench passes the bytes to its USB host model at the pins and runs
the simulation only while the host asks it to, so every time-out is counted in simulated time.
Each message is a type byte, a payload length of 4 bytes, little-endian, and the payload.

A run serves one session after another. ``close()`` sends ``X`` and leaves the run waiting,
with simulated time stopped, for the next connection on the same socket, so that separate
calls of the command-line tool act on one run. ``close(end=True)`` sends ``Q`` instead and ends
the run, and it is the default for a transport that started the simulator itself. The
testbench fails the run when the host goes away without ``X`` or ``Q``, when ``Q`` carries the
host's failure, and when nobody connects within 600 s of wall time after an ``X``
(``+host_reconnect_s``).

.. list-table::
   :header-rows: 1

   * - Type
     - Direction
     - Payload
     - Action
   * - ``D``
     - host to simulator
     - bytes
     - queued for the FPGA in the host model
   * - ``R``
     - host to simulator
     - count (u32), time-out in ns (u64)
     - runs until ``count`` bytes have come from the FPGA or the time-out of simulated time has
       passed, then answers ``D`` with the bytes
   * - ``W``
     - host to simulator
     - time in ns (u64)
     - advances simulated time, then answers ``K``
   * - ``C``
     - host to simulator
     - text
     - a testbench command, answered ``K``, or ``E`` with a text
   * - ``X``
     - host to simulator
     - none
     - ends the session, the run waits for the next one
   * - ``Q``
     - host to simulator
     - none, or one byte, 0 when the host passed and 1 when it failed
     - ends the run
   * - ``D``, ``K``, ``E``
     - simulator to host
     - bytes, none, text
     - answers as above

The numbers in ``R`` and ``W`` are little-endian. ``read`` sends ``R`` with its time-out
converted to nanoseconds, and ``wait`` sends ``W``. The host model takes every byte that the
bridge writes, whether an ``R`` is waiting or not, into a queue without a size limit, and ``R``
returns the oldest bytes first. The chip's 1 KB limit is therefore not modelled. A ``C`` command
takes no simulated time.

.. list-table::
   :header-rows: 1

   * - ``C`` command
     - Action
   * - ``streams start``, ``streams stop``
     - starts or pauses the head-end streams on all four ports, 150 us ahead
   * - ``observe P``, ``observe stop``
     - records the resampler output of port ``P`` as the testbench sees it, or stops
   * - ``dump samples PATH``, ``dump records PATH``
     - writes the observed samples or trace records as hex lines
   * - ``dac_ppm X``
     - sets the DAC clock offset, within ±200 ppm
   * - ``sdram hold``, ``sdram release``
     - holds the ``sdram_clk`` domain in reset or releases it
   * - ``status``
     - answers with the simulated time and the testbench's error and comparison counts

The testbench follows the host's writes on the register bus. A ``DELAY_TRIM`` write is
announced to the scoreboard at its request and its acknowledge, as the testbench's own
writes are. A write that changes ``LATENCY_NS`` or ``EARLY_LIMIT``, or sets ``SOFT_RESET`` bit
0, 1 or 2, fails the run at its request, because the scoreboard does not follow the latency, the
early limit or a reset of a data path in this test.

The hardware transport uses the bridge chip's synchronous 245 FIFO mode through the ``pyftdi``
package. It opens the chip by its ``pyftdi`` URL, sets the synchronous FIFO bit mode and a
latency timer of 1 ms, purges both of the chip's FIFOs, and reads and writes through them. The
chip's EEPROM must select FIFO mode for the channel. This transport cannot run on the machines of
the project, which have no bridge chip, so it is not tested.

Command protocol
~~~~~~~~~~~~~~~~

The protocol layer forms the commands of the USB command protocol and reads their answers. It
sends commands in closed batches of at most 16, the depth of the bridge's command FIFO, each in
one ``write``, and sends the next batch only when every answer of the batch before has arrived.
A register dump or a firmware load therefore waits one round trip per 16 accesses. Answers
arrive in command order, and their lengths follow from the commands: one byte for a write, five
for a read and a trace status, and ``N`` + 2 for a trace read of ``N`` bytes. A trace command
that gets the status 0x02 has a one-byte answer. A batch holds at most two trace reads, and a
write of ``READ_ADDRESS`` never follows a trace read in the same batch, because the bridge
carries out a command that follows a trace read while the read is still waiting or streaming.

Batches are closed because the bridge carries out every command that reaches it after a reset's
flush. With commands sent as answers arrive, a command sent after the flush would be answered,
and its answer, of the same length, taken for that of a command dropped by the reset. With a
closed batch nothing new is sent while an answer is missing.

A status other than 0x00 is raised as an error that names the command and its register, after
every answer of the batch has been read, so that no answer is left to be taken for a later one.

When a session opens, the layer reads and drops bytes until nothing has arrived for 2 ms, which
covers the bridge's flush after a reset and the rest of an answer left by an earlier session.
Its first command is then a read of ``ID``, which must return 0x52504431. A bridge that left
reset during the drain drops that read, which is then sent again after the recovery below, at no
harm.

When an answer is missing for 10 ms, the layer follows the recovery of the USB command protocol
(Resets and partial commands). It reads and drops bytes until nothing has arrived for 2 ms and
sends again the commands of the batch that were not answered, twice at most. It raises an error
instead when one of them acts when it is carried out, so that a repeat would act twice:

.. list-table::
   :header-rows: 1

   * - Access
     - Effect of a repeat
   * - write of ``TOD_CTRL`` with ``SET`` or ``STEP``
     - the 1588 clock is set back to the same time, or stepped twice
   * - write of ``TRACE_COMMAND`` with ``START``
     - the capture restarts and its samples are lost
   * - write of ``SOFT_RESET``
     - the domain is reset again
   * - write of ``MDIO_COMMAND``
     - the MDIO transaction is repeated
   * - write of ``PTP_RELEASE`` or ``TX_START``
     - a second frame is released or sent
   * - any access of ``MEM_DATA``
     - ``MEM_ADDR`` has moved on, so the words land at other addresses
   * - trace read
     - the readout pointer has moved on, and after a ``sys_clk`` reset the SDRAM has been cleared

A trace read is never sent twice. The memory accesses are resumed by the operations instead
(Operations, below). A write of ``SOFT_RESET`` bit 4 is sent only after every earlier answer has
arrived, is never answered, and is followed by a wait of 1.2 ms and a drain.

Every recovery counts, and the register layer drops what it knows of ``HOLD`` at each one,
because a ``sys_clk`` reset clears ``HOLD`` and shows to the host only as missing answers.

Registers
~~~~~~~~~

The register layer reads and writes registers by name, a port register by name and port, and
a word of an array by index, also written ``NAME[i]``. A field is read from its register, and
written by a read, a change of its bits and a write back, which is not atomic against the
firmware (interface reference, Register bus). A field of a ``wo`` register, or of a register
whose read has a side effect, is written with every other bit zero and without a read. Two
reads have side effects: ``MEM_DATA`` moves ``MEM_ADDR`` on, and ``TOD_SEC_HI`` takes a snapshot
into the host's copies of ``TOD_SEC_LO`` and ``TOD_NS``. The running time is therefore read as
``TOD_SEC_HI``, ``TOD_SEC_LO`` and ``TOD_NS`` in that order in one batch, and a read of
``TOD_SEC_LO`` or ``TOD_NS`` alone is given with a warning by the command line.

The layer refuses to write a register or field whose access is ``ro``, to read one that is
``wo``, and to write a register of ``owner`` ``firmware`` or ``either`` while it has not seen
``HOLD`` set, unless asked to. ``HOLD`` counts as seen when this session has read
``CPU_CONTROL`` with ``HOLD`` set, or has written it so, with no recovery since. Without that,
the layer reads ``CPU_CONTROL`` before the write. A value that does not fit its field is an
error. A register or field of ``format`` ``signed`` takes a negative value, checked against its
signed range and written in two's complement, and is shown signed. ``ERROR_HI`` and
``ERROR_LO`` form one signed 64-bit phase error.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Operation
     - Registers
     - Action
   * - status summary
     - ``ID``, ``STATUS``, ``CONTROL``, the DPLL window, ``DAC_STATUS``, ``DAC_TX_STATUS``,
       ``CPU_STATUS``, ``TRACE_STATUS``, the 1588 time, the counters
     - one batched read of each, printed by name with the fields decoded
   * - 1588 time
     - ``TOD_SEC_HI``, ``TOD_SEC_LO``, ``TOD_NS``
     - reads the three in that order in one batch, one snapshot
   * - CPU hold
     - ``CPU_CONTROL``, ``CONTROL``
     - sets ``HOLD`` and writes ``CONTROL`` to 0 in the next command, then reads ``CPU_STATUS``
   * - CPU release
     - ``CPU_CONTROL``
     - clears ``HOLD``, then reads ``CPU_STATUS``
   * - memory read and write
     - ``CPU_CONTROL``, ``MEM_ADDR``, ``MEM_DATA``
     - reads or writes words from a byte address while the CPU is held
   * - firmware load
     - ``CPU_CONTROL``, ``CONTROL``, ``MEM_ADDR``, ``MEM_DATA``
     - holds the CPU, writes the 8,192 words of a ``firmware.hex`` image from address 0, reads
       them back from address 0 and compares every word, checks that ``MEM_ADDR`` has wrapped to
       0, then clears ``HOLD`` if asked
   * - delay trim
     - ``DELAY_TRIM``
     - takes the trim in input samples or in ns (160 ns per sample), rounds it to 2^-16 sample
       and refuses values outside -0.5 to +0.49998 samples
   * - lab settings
     - ``LATENCY_NS``, ``CAL_NS``, ``KP``, ``KI``, ``STEP_LIMIT``, ``EARLY_LIMIT``, ``SPLIT``,
       ``PHY_CONTROL``, ``SOFT_RESET``
     - writes by name, with the range of each field
   * - trace control
     - ``TRACE_CONTROL``, ``TRACE_COMMAND``, ``TRACE_STATUS``, ``LOST_SAMPLES``
     - selects the port, starts and stops the sample capture, and switches the record ring on
       and off
   * - trace status
     - ``TRACE_STATUS``, ``TRACE_CONTROL``, ``SPLIT``, the pointers, the loss counters
     - one batched register read, so a trace unit that is not ready shows ``READY`` clear
   * - readout
     - ``READ_ADDRESS``, ``SPLIT``, the pointers, the trace read command
     - writes a trace file of the sample area or the record ring
   * - queue levels
     - ``LEVEL`` of every port
     - reads the committed words and descriptors of every queue

The DPLL enters holdover only when PTP is lost, and the PTP slave stops when the CPU is held, so
the hold clears ``PTP_VALID`` and ``PTP_LOCKED`` itself. The write of ``CONTROL`` follows the
write that sets ``HOLD`` in the same batch, where the bus always takes it. No operation uses the
trace status command 0x10, whose one-byte answer 0x02 would make a status read fail in the very
state that it is meant to show.

Every memory access moves ``MEM_ADDR`` on. When an answer is missing, the memory read or write
therefore writes ``MEM_ADDR`` with the address of the first unanswered access, after the
recovery, and sends the rest from there, four times at most. Before it does, it reads
``CPU_CONTROL``. A clear ``HOLD`` shows a ``sys_clk`` reset, which also let the core run from
address 0, and the firmware load then starts again from the hold, three times at most.

The readout of the sample area stops a running capture first, polls ``TRACE_STATUS`` until
``CAPTURE`` clears, and then reads ``SAMPLE_POINTER`` in a later batch and the area from byte
address 0 up to it. The readout of the record ring reads the records written, oldest first, up
to the ``RECORD_POINTER`` read at its start. When ``WRAPPED`` is set it starts one record after
the pointer, skipping the slot that is written next. The readout moves on at about 1,250 records
per ms and the controller writes one record per ms behind it, so the controller could reach a
slot before the readout only if the host read more slowly than 16 kB/s. A wrapped ring is read
in two parts where the ring ends, since the readout pointer wraps at the end of the memory and
not at the end of the ring, and the ``READ_ADDRESS`` write of the second part is sent only after
every answer of the first has arrived. The tool reports each place where the capture number of a
record does not follow the one before.

Each part is read in trace reads of 64 KB, two to a batch. A trace read is kept only when its
final status is 0x00. A final status of 0x02, a trace unit that is not ready or a missing answer
ends the readout with an error, and the trace file keeps the data of the good trace reads before
it, with a header that counts them, so it stays a valid, shorter trace file.

Trace file
~~~~~~~~~~

A trace file holds one readout. It starts with a header of 64 bytes, big-endian like the trace
memory, followed by the bytes read, oldest first.

.. list-table::
   :header-rows: 1

   * - Byte
     - Size
     - Field
   * - 0
     - 8
     - ``RPDTRACE`` in ASCII
   * - 8
     - 2
     - format version, 1
   * - 10
     - 2
     - contents, 1 for samples and 2 for records
   * - 12
     - 4
     - byte count of the data
   * - 16
     - 4
     - byte address of the first byte of the data
   * - 20
     - 4
     - ``SPLIT``
   * - 24
     - 4
     - ``TRACE_STATUS``
   * - 28
     - 4
     - ``SAMPLE_POINTER`` for samples, ``RECORD_POINTER`` for records
   * - 32
     - 4
     - ``LOST_SAMPLES`` for samples, ``LOST_RECORDS`` for records
   * - 36
     - 1
     - ``TRACE_CONTROL.PORT`` for samples, 0xFF for records
   * - 37
     - 27
     - zero

The header's values are read at the start of the readout. The trace unit does not report the
port of the capture, so byte 36 is the port of the last capture only if ``PORT`` was not written
after its ``START``. ``LOST_SAMPLES`` is never cleared by a write, so ``trace start`` prints its
value before the start, and the command line warns when a sample file's header gives a value
other than zero.

The decoder writes CSV with one line per sample or record. A sample is 4 bytes, I then Q, each a
signed 16-bit value. A record is 16 bytes in the layout of the interface reference (Trace
records), and its ratio column gives ``r - 2^38`` in units of 2^-38, so that 1 ppm is 2^38 x
10^-6, about 274,878.

.. list-table::
   :header-rows: 1

   * - Contents
     - Columns
   * - samples
     - ``index``, ``time_ns`` (40 ns per sample from the first), ``i``, ``q``
   * - records
     - ``capture``, ``mode`` (``acquire``, ``track``, ``holdover`` or ``recover``), ``locked``,
       ``ptp_locked``, ``phase_error_ns``, ``ratio_offset``, ``ratio_ppm``, ``level0`` to
       ``level3``

Command line
~~~~~~~~~~~~

``rpdhost`` takes the transport first, ``--sim PATH`` for the testbench socket or ``--ftdi URL``
for the bridge chip, then one command. With ``--simulator BINARY`` it first starts that testbench
in ``t_host_link`` on the socket, with ``--plusarg`` for each plusarg. A call with ``--sim``
leaves the run waiting for the next call, and ``--end-run`` ends it after the command.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``status``
     - status summary
   * - ``read NAME [--port P] [--index I]``
     - reads a register, a word written as ``NAME[I]``, or a field written as ``NAME.FIELD``
   * - ``time``
     - reads the 1588 time as one snapshot
   * - ``memory ADDRESS [COUNT]``
     - reads words of the CPU memory, the CPU held
   * - ``write NAME VALUE [--port P] [--force]``
     - writes a register or field, ``--force`` past the owner check
   * - ``dump``
     - reads every readable register
   * - ``hold``, ``release``
     - CPU hold and release
   * - ``load IMAGE [--release]``
     - firmware load with readback
   * - ``trim PORT VALUE [--ns]``
     - delay trim
   * - ``trace start PORT``, ``trace stop``, ``trace records on|off``, ``trace status``
     - trace control
   * - ``readout samples|records FILE``
     - readout to a trace file
   * - ``decode FILE CSV``
     - decoder, needs no transport
   * - ``levels``
     - queue levels of every port
   * - ``wait SECONDS``
     - lets time pass
   * - ``batch FILE``
     - runs the commands of a file in one session

Every command exits with a non-zero status and a message on a refused write, a status other
than 0x00, a readback mismatch or a time-out.
