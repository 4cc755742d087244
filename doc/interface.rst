Interface reference
===================

Payload frame
-------------

A payload frame is an Ethernet II frame with EtherType 0x88B5. Its payload starts with an
18-byte header, big-endian, followed by the samples. The header ends at byte 32 of the frame
(counted from the destination address), so every sample is one aligned 32-bit word on the
parser's bus.

.. list-table::
   :header-rows: 1

   * - Payload byte
     - Size
     - Field
     - Rule
   * - 0
     - 1
     - version
     - 1
   * - 1
     - 1
     - port
     - 0 to 3
   * - 2
     - 2
     - sequence number
     - counts per port, not checked
   * - 4
     - 2
     - sample count ``N``
     - 1 to 368
   * - 6
     - 6
     - launch seconds
     - 48 bits
   * - 12
     - 4
     - launch nanoseconds
     - below 10^9
   * - 16
     - 2
     - reserved
     - zero
   * - 18
     - 4N
     - samples
     - I then Q, 16 bits each

A frame that breaks a rule, or is shorter than its header and ``N`` samples, is dropped and
counted in ``FORMAT_ERRORS``. Padding after the samples is ignored. A frame with a bad FCS, or
cut short by ``RX_ER`` or a drop of ``RX_CTL``, is dropped and counted in ``CRC_ERRORS`` and
leaves no trace in any queue. PTP frames (EtherType 0x88F7) are kept with their receive
timestamp in the PTP receive buffer. All other frames are counted in ``OTHER_FRAMES`` and
dropped.

Register bus
------------

The register bus runs on ``sys_clk`` with a 16-bit byte address and 32-bit data. A master holds
``req``, ``we``, ``addr`` and ``wdata`` until ``ack``, which lasts one cycle and carries ``rdata``
on a read. Every unit decodes its own 256-byte window and sees an 8-bit offset. Unused addresses
read as zero and ignore writes. A counter saturates at its maximum and clears when written.
In the tables, RO is read-only, RW is read and write, WO is write-only, and RC
is such a counter, which a write of any value clears.

.. list-table::
   :header-rows: 1

   * - Window
     - Unit
   * - 0x0000
     - system: identity, control, status, soft resets
   * - 0x0100
     - 1588 clock
   * - 0x0200
     - DPLL
   * - 0x0300
     - MAC and payload parser
   * - 0x0400, 0x0500, 0x0600, 0x0700
     - ports 0 to 3: queue and launch scheduler
   * - 0x0800
     - DAC transmitter and DAC clock monitor
   * - 0x0900
     - PTP receive buffer
   * - 0x0A00
     - transmit MAC, PTP transmit buffer, PHY management
   * - 0x0B00
     - trace unit and SDRAM controller
   * - 0x0C00
     - CPU control and memory access

System, 0x0000
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x52504431
     -
   * - 0x04
     - ``CONTROL``
     - RW
     - 0
     - 0 ``PTP_VALID``, 1 ``PTP_LOCKED``, written by the PTP slave
   * - 0x08
     - ``STATUS``
     - RO
     -
     - 1:0 DPLL mode (0 acquire, 1 track, 2 holdover, 3 recover), 2 DPLL lock, 3 DAC clock
       lost, 4 ``res_clk`` and ``dac_clk`` domains running, 5 ports held
   * - 0x0C
     - ``SOFT_RESET``
     - WO
     - 0
     - writing 1 resets one domain for 16 ``sys_clk`` cycles: 0 ``rx_clk``, 1 ``res_clk`` and
       ``dac_clk``, 2 ``tx_clk``, 3 ``sdram_clk``, 4 ``usb_clk``

1588 clock, 0x0100
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``TOD_SEC_HI``
     - RW
     - 0
     - seconds 47:32 for ``TOD_SET``, snapshot on read
   * - 0x04
     - ``TOD_SEC_LO``
     - RW
     - 0
     - seconds 31:0
   * - 0x08
     - ``TOD_NS``
     - RW
     - 0
     - nanoseconds
   * - 0x0C
     - ``TOD_CTRL``
     - WO
     -
     - 0 ``TOD_SET`` loads the time from the three registers above, 1 ``SNAPSHOT`` copies the
       running time into them, 2 ``TOD_STEP`` adds ``STEP_SEC`` and ``STEP_NS``
   * - 0x10
     - ``RATE_ADJ``
     - RW
     - 0
     - signed, added to the 20 ns increment per cycle in units of 2^-32 ns
   * - 0x14
     - ``STEP_SEC``
     - RW
     - 0
     - signed seconds
   * - 0x18
     - ``STEP_NS``
     - RW
     - 0
     - signed nanoseconds, magnitude below 10^9

``TOD_SET`` and ``TOD_STEP`` are reported to the DPLL as a step of the 1588 clock.

DPLL, 0x0200
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``LATENCY_NS``
     - RW
     - 4000
     - launch-to-pin latency
   * - 0x04
     - ``CAL_NS``
     - RW
     - design constant
     - signed, capture path delay
   * - 0x08
     - ``KP``
     - RW
     - 2684
     -
   * - 0x0C
     - ``KI``
     - RW
     - 10737
     -
   * - 0x10
     - ``STEP_LIMIT``
     - RW
     - 13744
     - ratio change per update
   * - 0x14
     - ``EARLY_LIMIT``
     - RW
     - 12500
     - samples
   * - 0x18, 0x1C
     - ``RATIO_LO``, ``RATIO_HI``
     - RO
     -
     - ``r``, bits 31:0 and 39:32
   * - 0x20, 0x24
     - ``ERROR_LO``, ``ERROR_HI``
     - RO
     -
     - last ``e`` as signed 64 bits
   * - 0x28
     - ``PHASE_LOADS``
     - RO
     - 0
     - counter
   * - 0x2C
     - ``CAPTURES``
     - RO
     - 0
     - counter

MAC and parser, 0x0300
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
   * - 0x00
     - ``GOOD_FRAMES``
     - RC
     - 0
   * - 0x04
     - ``CRC_ERRORS``
     - RC
     - 0
   * - 0x08
     - ``FORMAT_ERRORS``
     - RC
     - 0
   * - 0x0C
     - ``OTHER_FRAMES``
     - RC
     - 0
   * - 0x10
     - ``PTP_FRAMES``
     - RC
     - 0
   * - 0x14
     - ``RESET_DROPS``
     - RC
     - 0

Every received frame is counted once. ``GOOD_FRAMES`` counts payload frames committed to a
queue. A payload frame that finds no room for its words and one descriptor when its sample
count arrives is counted in its port's ``FULL_DROPS`` instead, and one that arrives while the
``res_clk`` and ``dac_clk`` domains are held, or whose queue is cleared under it, in
``RESET_DROPS``. The outcomes are decided in the order CRC, other EtherType, format, reset,
full, good. ``PTP_FRAMES`` counts every PTP frame with a good FCS, stored or not.

PTP receive buffer, 0x0900
~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds two PTP frames of up to 192 bytes each with their receive timestamps. A longer
frame, or one that finds both places taken, is counted in ``PTP_DROPS``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``PTP_STATUS``
     - RO
     - 0 frame available, 2:1 frames held
   * - 0x04
     - ``PTP_LENGTH``
     - RO
     - bytes of the oldest frame, FCS removed
   * - 0x08
     - ``PTP_TS_SEC_HI``
     - RO
     - receive timestamp, seconds 47:32
   * - 0x0C
     - ``PTP_TS_SEC_LO``
     - RO
     - seconds 31:0
   * - 0x10
     - ``PTP_TS_NS``
     - RO
     - nanoseconds
   * - 0x14
     - ``PTP_RELEASE``
     - WO
     - writing 1 releases the oldest frame
   * - 0x18
     - ``PTP_DROPS``
     - RC
     -
   * - 0x40 to 0xFC
     - ``PTP_DATA``
     - RO
     - 48 words of the oldest frame, byte 0 in bits 31:24

The receive timestamp is the 1588 time latched 44 to 64 ns after the SFD passes the pins
(mean 54 ns, uniform over one ``sys_clk`` period).

DAC transmitter and clock monitor, 0x0800
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lower half of the window belongs to the DAC clock monitor and the upper half to the
transmitter.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``DAC_STATUS``
     - RO
     - 0 DAC clock lost
   * - 0x04
     - ``LOSS_COUNT``
     - RC
     - entries into the lost state
   * - 0x08
     - ``MONITOR_PERIOD``
     - RO
     - ``sys_clk`` cycles of the last window of 32 monitor edges (128 nominal)
   * - 0x80
     - ``TX_STATUS``
     - RO
     - 0 transmitter aligned to the ``res_clk`` phase
   * - 0x84
     - ``TX_REALIGNS``
     - RC
     - 15:0 alignments since reset

The clock is declared lost after 50 ``sys_clk`` cycles (1 us) without a monitor edge, or when a
window of 32 edges lasts fewer than 116 or more than 142 cycles. The monitor starts in the lost
state and leaves it after one good window.

Ports, 0x0400 + 0x100 p
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``LEVEL``
     - RO
     - 12:0 committed words, 23:16 descriptors
   * - 0x04
     - ``LATE_DROPS``
     - RC
     -
   * - 0x08
     - ``EARLY_DROPS``
     - RC
     -
   * - 0x0C
     - ``FULL_DROPS``
     - RC
     -
   * - 0x10
     - ``UNDERRUNS``
     - RC
     -
   * - 0x14
     - ``PARITY_ERRORS``
     - RC
     -
   * - 0x18
     - ``GRID_VIOLATIONS``
     - RC
     -
   * - 0x1C
     - ``LAUNCHES``
     - RC
     -

Counters in ``res_clk`` reach the bus as held copies, refreshed at least every 2 us.

Unit boundaries
---------------

These signals connect units that are written separately. All are active high.

Timebase to schedulers (``res_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``slot``
     - 1
     - first cycle of an output slot, every second cycle
   * - ``tb_time``
     - 88
     - ``T_j``, stable from ``slot`` to the next ``slot``
   * - ``tb_ratio``
     - 40
     - the increment that led into this slot, ``T_j - T_{j-1}`` less any phase step
   * - ``tb_hold``
     - 1
     - ports held in this slot
   * - ``tb_slot_count``
     - 32
     - slots since the ``res_clk`` reset

Scheduler to resampler (``res_clk``, per port)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Valid in the cycle of ``rs_slot``, which the scheduler raises a fixed number of cycles after
``slot``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rs_slot``
     - 1
     - one output is to be formed
   * - ``rs_clear``
     - 1
     - clear the delay line before this output (ports held)
   * - ``rs_advance``
     - 1
     - shift ``rs_sample`` into the delay line before this output
   * - ``rs_sample``
     - 32
     - ``{I, Q}``
   * - ``rs_frac``
     - 16
     - branch in 15:8, ``mu`` in 7:0

The resampler answers with ``out_valid``, ``out_i`` and ``out_q`` (16 bits each) exactly
``RES_LATENCY`` cycles after ``rs_slot``. ``RES_LATENCY`` is a parameter of the resampler
package and is the same for every port.

DPLL and timebase (``sys_clk`` and ``res_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The DPLL drives ``msg_ratio`` (40), ``msg_step`` (88), ``msg_hold`` (1) and ``msg_toggle`` in
``sys_clk``. It changes the held fields only after the timebase has returned ``msg_ack_toggle``
for the previous message. The timebase holds ``cap_time`` (88) and ``cap_k`` (2) in ``res_clk``
from one capture to the next, and the transmitter flips ``cap_toggle`` in ``dac_clk``.

CPU and register bus (``sys_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The CPU is the second master of the register bus, with the same ``req``, ``we``, ``addr`` (16),
``wdata``, ``ack`` and ``rdata`` as the USB bridge. It sees the bus at 0x8000_0000 plus the bus
address, with aligned word accesses only. Its memory of 32 KB starts at address 0 and holds
instructions and data. The memory image is loaded from ``rtl/cpu/firmware.hex`` at
configuration and can be rewritten by the host through window 0x0C00 while the core is held.

Trace records (``sys_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The DPLL raises ``trace_valid`` for one cycle after each capture has been processed, with
``trace_dpll`` (72) held until the next one. The trace unit adds the queue levels and stores
a 16-byte record.

.. list-table::
   :header-rows: 1

   * - Record bits
     - Field
   * - 127:112
     - capture number, counted from the ``sys_clk`` reset, wraps
   * - 111:110
     - DPLL mode
   * - 109
     - DPLL lock
   * - 108
     - ``PTP_LOCKED``
   * - 107:84
     - phase error ``e`` in units of 1/16 ns, signed, saturated
   * - 83:56
     - ``r - 2^38``, signed, saturated
   * - 55:0
     - queue levels in words, port 3 in 55:42 down to port 0 in 13:0

``trace_dpll`` is bits 127:56 of the record.

Trace samples (``res_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace unit receives every port's ``out_valid`` and ``{I, Q}`` from the resamplers, the same
signals that reach the transmitter, and records the selected port.

Resamplers to transmitter
~~~~~~~~~~~~~~~~~~~~~~~~~

``tx_valid``, four ``{I, Q}`` samples, ``tx_mark`` and ``tx_k`` (2), in ``res_clk``, one sample
per port every second cycle. ``tx_mark`` flags the sample of a capture slot.

DAC pins
~~~~~~~~

Each port sends I on one data pair and Q on the next (port ``p`` on ``dac_d[2p]`` and
``dac_d[2p+1]``), 16 bits MSB first at 400 Mb/s. ``dac_frame`` is high in the first bit time of
every sample and low in the other fifteen. ``dac_clk_out`` is a 200 MHz clock whose edges fall in
the middle of each bit time. All four ports send the samples of one slot in the same frame.

Hierarchy and observation points
--------------------------------

The top level ``rpd_top`` contains the units below. The testbench reads the listed signals by
hierarchical name to keep the model in step with decisions that depend on the phase of two
unrelated clocks, and checks every decision it takes over.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Observed signals
   * - ``u_clocks``
     - ``clock_ctrl``
     -
   * - ``u_resets``
     - ``reset_ctrl``
     -
   * - ``u_mac_rx``
     - ``rgmii_rx``
     -
   * - ``u_rx_bridge``
     - ``rx_bridge``
     -
   * - ``u_parser``
     - ``payload_parser``
     -
   * - ``g_port[p].u_queue``
     - ``symbol_queue``
     -
   * - ``g_port[p].u_sched``
     - ``launch_scheduler``
     - ``obs_desc_seen`` (a committed descriptor becomes visible in ``res_clk``), ``obs_launch``,
       ``obs_drop``
   * - ``g_port[p].u_resampler``
     - ``resampler``
     -
   * - ``u_timebase``
     - ``dac_timebase``
     - ``slot``, ``tb_time``, ``tb_ratio``, ``tb_hold``, ``tb_slot_count``, ``cap_time``, ``cap_k``
   * - ``u_ptp_clock``
     - ``ptp_clock``
     -
   * - ``u_dpll``
     - ``dpll``
     - ``msg_toggle``, ``msg_ratio``, ``msg_step``, ``msg_hold``, ``mode``, ``locked``
   * - ``u_dac_tx``
     - ``dac_tx``
     -
   * - ``u_dac_monitor``
     - ``dac_monitor``
     - ``dac_lost``
   * - ``u_regbus``
     - ``regbus``
     -
