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
is such a counter, which a write of any value clears. Every register name is unique on the bus,
so the control, command and status registers of the trace unit are ``TRACE_CONTROL``,
``TRACE_COMMAND`` and ``TRACE_STATUS``, and the transmitter's status in window 0x0800 is
``DAC_TX_STATUS``. The register tables are generated from the register map (specification,
Host software).

Every window receives its own registered copy of ``req``, ``we``, the offset, ``wdata`` and
``master``, which is 1 for an access of the CPU and 0 for one of the USB bridge.

The bus has two masters, the USB bridge and the CPU, and carries one access at a time. When both
request in the same cycle the bridge is granted first and the CPU's access follows as soon as the
bridge's has been acknowledged, so two writes to one shared register leave the CPU's value, and
a read that meets a write to the same register returns the value before the write if the read is
the bridge's and after it if the read is the CPU's. The 1588 clock's time and step registers are
kept once per master (1588 clock, below), so the two masters' accesses to them never meet. An
access is never split or retried, and a master's request is never granted twice. A sequence of
accesses is not atomic against the other master, so a read-modify-write of a shared register
(for example a trace or port register written by both) can lose the other master's update.

The firmware owns three registers: ``CONTROL`` of the system window (0x0004), and ``TOD_CTRL``
(0x010C) and ``RATE_ADJ`` (0x0110) of the 1588 clock, because a set, step or rate change of the
host would move the clock under the firmware's servo and reach the DPLL as a step. While
``HOLD`` of ``CPU_CONTROL`` is clear, the bus refuses a write of the USB bridge to any of these
three addresses. The refused write never reaches the unit, the register keeps its value, and
the bus acknowledges the access with ``err`` set, which the bridge answers with status 0x03.
Reads of them are never refused, and neither is any access of the CPU. While ``HOLD`` is set the
host writes them as any other register, and a write that follows the write setting ``HOLD`` in
the host's command order is always accepted, because the bus carries one access at a time.
A master's ``err`` is valid only in the cycle of its ``ack`` and is clear on every other
acknowledged access.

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

.. regmap-begin system

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x52504431
     - identity, RPD1 in ASCII
   * - 0x04
     - ``CONTROL``
     - RW
     - 0
     - PTP state, written by the PTP slave

       - 0 ``PTP_VALID``, the 1588 time is valid
       - 1 ``PTP_LOCKED``, the PTP servo is locked
   * - 0x08
     - ``STATUS``
     - RO
     -
     - DPLL and DAC clock state

       - 1:0 ``DPLL_MODE``, 0 acquire, 1 track, 2 holdover, 3 recover
       - 2 ``DPLL_LOCKED``, DPLL lock
       - 3 ``DAC_LOST``, DAC clock lost
       - 4 ``RES_RUNNING``, ``res_clk`` and ``dac_clk`` domains running
       - 5 ``PORTS_HELD``, ports held
   * - 0x0C
     - ``SOFT_RESET``
     - WO
     -
     - a 1 resets its domain for 16 ``sys_clk`` cycles

       - 0 ``RX``, ``rx_clk``
       - 1 ``RES``, ``res_clk`` and ``dac_clk``
       - 2 ``TX``, ``tx_clk``
       - 3 ``SDRAM``, ``sdram_clk``
       - 4 ``USB``, ``usb_clk``, never answered

.. regmap-end system

1588 clock, 0x0100
~~~~~~~~~~~~~~~~~~

.. regmap-begin ptp_clock

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``TOD_SEC_HI``
     - RW
     - 0
     - one copy per master, written for ``TOD_SET``, a read returns the running time and takes a
       snapshot

       - 15:0 ``SECONDS``, seconds 47:32
   * - 0x04
     - ``TOD_SEC_LO``
     - RW
     - 0
     - seconds 31:0, one copy per master
   * - 0x08
     - ``TOD_NS``
     - RW
     - 0
     - one copy per master

       - 29:0 ``NANOSECONDS``, nanoseconds
   * - 0x0C
     - ``TOD_CTRL``
     - WO
     -
     - acts on the copies of the master that writes it

       - 0 ``SET``, ``TOD_SET``, loads the time from the three registers above
       - 1 ``SNAPSHOT``, copies the running time into them
       - 2 ``STEP``, ``TOD_STEP``, adds ``STEP_SEC`` and ``STEP_NS``, ignored together with ``SET``
   * - 0x10
     - ``RATE_ADJ``
     - RW
     - 0
     - signed, added to the 20 ns increment per cycle in units of 2^-32 ns
   * - 0x14
     - ``STEP_SEC``
     - RW
     - 0
     - signed, seconds of ``TOD_STEP``, one copy per master
   * - 0x18
     - ``STEP_NS``
     - RW
     - 0
     - signed, nanoseconds of ``TOD_STEP``, magnitude below 10^9, one copy per master

.. regmap-end ptp_clock

``TOD_SET`` and ``TOD_STEP`` are reported to the DPLL as a step of the 1588 clock.

Each master of the bus has its own copy of ``TOD_SEC_HI``, ``TOD_SEC_LO``, ``TOD_NS``,
``STEP_SEC`` and ``STEP_NS``. A write or a read reaches the copy of the master that made it, and a
``TOD_SET``, ``SNAPSHOT`` or ``TOD_STEP`` uses the copy of the master that wrote ``TOD_CTRL``, so
a host read of the time never disturbs a set or step of the firmware, and the words of one
snapshot always belong together. ``RATE_ADJ`` and ``TOD_CTRL`` are single registers, which the
host writes only while the CPU is held (Register bus, above).

DPLL, 0x0200
~~~~~~~~~~~~

.. regmap-begin dpll

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``LATENCY_NS``
     - RW
     - 4000
     - launch-to-pin latency in ns
   * - 0x04
     - ``CAL_NS``
     - RW
     - -16
     - signed, capture path delay in ns
   * - 0x08
     - ``KP``
     - RW
     - 2684
     - proportional gain
   * - 0x0C
     - ``KI``
     - RW
     - 10737
     - integral gain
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
   * - 0x18
     - ``RATIO_LO``
     - RO
     -
     - ratio ``r``, bits 31:0
   * - 0x1C
     - ``RATIO_HI``
     - RO
     -
     - ratio ``r``

       - 7:0 ``RATIO``, bits 39:32
   * - 0x20
     - ``ERROR_LO``
     - RO
     -
     - last phase error ``e``, bits 31:0 of a signed 64-bit value
   * - 0x24
     - ``ERROR_HI``
     - RO
     -
     - bits 63:32 of ``e``
   * - 0x28
     - ``PHASE_LOADS``
     - RC
     - 0
     - phase loads
   * - 0x2C
     - ``CAPTURES``
     - RC
     - 0
     - captures

.. regmap-end dpll

MAC and parser, 0x0300
~~~~~~~~~~~~~~~~~~~~~~

.. regmap-begin parser

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``GOOD_FRAMES``
     - RC
     - 0
     - payload frames committed to a queue
   * - 0x04
     - ``CRC_ERRORS``
     - RC
     - 0
     - frames with a bad FCS or cut short
   * - 0x08
     - ``FORMAT_ERRORS``
     - RC
     - 0
     - payload frames that break a rule of the header
   * - 0x0C
     - ``OTHER_FRAMES``
     - RC
     - 0
     - frames of any other EtherType
   * - 0x10
     - ``PTP_FRAMES``
     - RC
     - 0
     - PTP frames with a good FCS
   * - 0x14
     - ``RESET_DROPS``
     - RC
     - 0
     - payload frames dropped while the ports were held or their queue cleared

.. regmap-end parser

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

.. regmap-begin ptp_rx

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``PTP_STATUS``
     - RO
     - 0
     - frames held

       - 0 ``AVAILABLE``, a frame is available
       - 2:1 ``HELD``, frames held
   * - 0x04
     - ``PTP_LENGTH``
     - RO
     - 0
     - oldest frame

       - 7:0 ``BYTES``, bytes of the oldest frame, FCS removed
   * - 0x08
     - ``PTP_TS_SEC_HI``
     - RO
     - 0
     - receive timestamp of the oldest frame

       - 15:0 ``SECONDS``, seconds 47:32
   * - 0x0C
     - ``PTP_TS_SEC_LO``
     - RO
     - 0
     - receive timestamp, seconds 31:0
   * - 0x10
     - ``PTP_TS_NS``
     - RO
     - 0
     - receive timestamp

       - 29:0 ``NANOSECONDS``, nanoseconds
   * - 0x14
     - ``PTP_RELEASE``
     - WO
     -
     - frame release

       - 0 ``RELEASE``, a 1 releases the oldest frame
   * - 0x18
     - ``PTP_DROPS``
     - RC
     - 0
     - PTP frames too long or finding both places taken
   * - 0x40 to 0xFC
     - ``PTP_DATA``
     - RO
     -
     - words of the oldest frame, byte 0 in bits 31:24

.. regmap-end ptp_rx

The receive timestamp is the 1588 time at which the first byte after the SFD began at the
pins, by the calibration given in the specification (Transmit MAC and timestamps).

DAC transmitter and clock monitor, 0x0800
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lower half of the window belongs to the DAC clock monitor and the upper half to the
transmitter.

.. regmap-begin dac

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``DAC_STATUS``
     - RO
     - 1
     - clock monitor state

       - 0 ``LOST``, DAC clock lost
   * - 0x04
     - ``LOSS_COUNT``
     - RC
     - 0
     - entries into the lost state
   * - 0x08
     - ``MONITOR_PERIOD``
     - RO
     - 0
     - ``sys_clk`` cycles of the last window of 32 monitor edges (128 nominal)
   * - 0x80
     - ``DAC_TX_STATUS``
     - RO
     -
     - transmitter state

       - 0 ``ALIGNED``, transmitter aligned to the ``res_clk`` phase
   * - 0x84
     - ``TX_REALIGNS``
     - RC
     - 0
     - realigns of the transmitter

       - 15:0 ``COUNT``, alignments since reset, saturating

.. regmap-end dac

The clock is declared lost after 50 ``sys_clk`` cycles (1 us) without a monitor edge, or when a
window of 32 edges lasts fewer than 116 or more than 142 cycles. The monitor starts in the lost
state and leaves it after one good window.

Ports, 0x0400 + 0x100 p
~~~~~~~~~~~~~~~~~~~~~~~

.. regmap-begin port

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``LEVEL``
     - RO
     - 0
     - committed contents of the queue

       - 12:0 ``WORDS``, committed words
       - 23:16 ``DESCRIPTORS``, descriptors
   * - 0x04
     - ``LATE_DROPS``
     - RC
     - 0
     - bursts dropped as late
   * - 0x08
     - ``EARLY_DROPS``
     - RC
     - 0
     - bursts dropped as too early
   * - 0x0C
     - ``FULL_DROPS``
     - RC
     - 0
     - payload frames dropped at a full queue
   * - 0x10
     - ``UNDERRUNS``
     - RC
     - 0
     - due samples with the queue empty
   * - 0x14
     - ``PARITY_ERRORS``
     - RC
     - 0
     - words read with a parity error
   * - 0x18
     - ``GRID_VIOLATIONS``
     - RC
     - 0
     - continuing bursts off the grid of the one before
   * - 0x1C
     - ``LAUNCHES``
     - RC
     - 0
     - bursts launched
   * - 0x20
     - ``DELAY_TRIM``
     - RW
     - 0
     - output delay of the port

       - 15:0 ``TRIM``, signed, 2^-16 input sample (about 2.44 ps) per LSB

.. regmap-end port

Counters in ``res_clk`` reach the bus as held copies, refreshed at least every 2 us.

``DELAY_TRIM`` delays the port's output by its value, from -0.5 to +0.49998 input samples (-80 to
+80 ns). Bits 31:16 read as zero and ignore writes. The scheduler adds the trim to the launch
time of every burst of the port, and the rules of the specification (Delay trim, Launch rules)
then apply to that sum. A write applies to every burst whose descriptor is launched or dropped
1 us or more after the write has been acknowledged, and a burst is never played with two trims.
The launch-to-pin latency of the port becomes ``LATENCY_NS`` plus the trim. A change of the trim
between two bursts that continue one another moves the second off the first one's grid, so it is
counted in ``GRID_VIOLATIONS``. A lowered trim can make the burst at the head of the queue late,
whether the port is playing or idle. A trim is therefore lowered only when the next burst of the
port is due more than about 1.2 us after the write, and changed only between bursts whose tags
are at least 23 sample periods apart.

Transmit MAC and PHY management, 0x0A00
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmit buffer holds one frame from the destination address to the end of the payload,
14 to 192 bytes. The MAC adds the preamble and SFD, pads the frame with zero bytes to 60 bytes,
appends the FCS and leaves at least 12 bytes of inter-frame gap before the next preamble. One
frame is in flight at a time.

.. regmap-begin mac_tx

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``TX_STATUS``
     - RO
     - 4
     - transmitter state

       - 0 ``BUSY``, a frame is in flight
       - 1 ``TIMESTAMP``, timestamp valid
       - 2 ``IN_RESET``, transmitter in reset
   * - 0x04
     - ``TX_LENGTH``
     - RW
     - 0
     - frame length

       - 7:0 ``BYTES``, frame bytes without FCS
   * - 0x08
     - ``TX_START``
     - WO
     -
     - frame start

       - 0 ``START``, a 1 sends the buffer
   * - 0x0C
     - ``TX_TS_SEC_HI``
     - RO
     - 0
     - transmit timestamp

       - 15:0 ``SECONDS``, seconds 47:32
   * - 0x10
     - ``TX_TS_SEC_LO``
     - RO
     - 0
     - transmit timestamp, seconds 31:0
   * - 0x14
     - ``TX_TS_NS``
     - RO
     - 0
     - transmit timestamp

       - 29:0 ``NANOSECONDS``, nanoseconds
   * - 0x18
     - ``TX_FRAMES``
     - RC
     - 0
     - frames sent to the end of their FCS
   * - 0x1C
     - ``PHY_CONTROL``
     - RW
     - 0x100
     - PHY reset and interrupt

       - 0 ``PHY_RESET``, holds ``phy_rst_n`` low
       - 8 ``RESET_LOW`` (RO), ``phy_rst_n`` is low
       - 9 ``INTERRUPT_LOW`` (RO), ``phy_int_n`` is low
   * - 0x20
     - ``MDIO_COMMAND``
     - RW
     - 0
     - a write starts a clause 22 transaction

       - 15:0 ``DATA``, write data
       - 20:16 ``REGISTER``, register
       - 25:21 ``PHY_ADDRESS``, PHY address
       - 26 ``READ``, read
   * - 0x24
     - ``MDIO_STATUS``
     - RO
     - 0
     - state of the last transaction

       - 15:0 ``DATA``, read data
       - 16 ``BUSY``, busy
       - 17 ``REJECTED``, the last command was rejected
   * - 0x28
     - ``TX_REJECTS``
     - RC
     - 0
     - ``TX_START`` writes that were not accepted
   * - 0x40 to 0xFC
     - ``TX_DATA``
     - WO
     -
     - words of the frame, byte 0 in bits 31:24

.. regmap-end mac_tx

A write of 1 to ``TX_START`` is accepted when the unit is not busy, the transmitter is not in
reset and ``TX_LENGTH`` is between 14 and 192. It sets busy, clears the timestamp valid bit and
sends the first ``TX_LENGTH`` bytes of ``TX_DATA``. A write of 1 that is not accepted changes
nothing else and is counted in ``TX_REJECTS``. Writing 0 has no effect. Busy reads as 1 from the
acknowledge of the accepted ``TX_START`` until two or three ``sys_clk`` cycles after the last FCS
byte has left the output registers. ``TX_FRAMES`` is incremented and busy cleared in the same
cycle. While busy is set, writes to ``TX_LENGTH`` and ``TX_DATA`` are ignored, so the buffer
cannot change under a frame in flight. ``TX_DATA`` reads as zero, and ``TX_LENGTH`` keeps bits
7:0 of a write. The preamble starts at the pins between 0.15 and 1.2 us after the acknowledge of
the accepted ``TX_START``.

The timestamp is valid before busy clears and stays until the next accepted ``TX_START`` or a
reset of ``tx_clk``. It is
the 1588 time at which the first byte after the SFD began at the pins, by the calibration given
in the specification (Transmit MAC and timestamps). The receive timestamp of the PTP receive
buffer refers to the same point of a received frame.

``phy_rst_n`` is low while ``sys_clk`` is in reset and for a further 500,000 cycles (10 ms), and
while ``PHY_RESET`` is set. ``PHY_CONTROL`` bit 8 reads the pin, and bit 9 reads ``phy_int_n``
through two flops.

A write of ``MDIO_COMMAND`` starts a clause 22 transaction (a read when bit 26 is set) unless
``MDIO_STATUS`` shows busy or ``phy_rst_n`` is low. Such a write is stored but starts nothing and
sets the rejected bit, which the next accepted command clears. MDC is ``sys_clk`` divided by 24
(2.08 MHz) and stays low while idle. The station drives MDIO from the falling edge of MDC, and
a read takes MDIO through two flops at each rising edge. A transaction sends 32 bits of
preamble, then ``01``, the operation (``10`` read, ``01`` write), the PHY address, the register
address, the turnaround and 16 data bits, MSB first, and lasts 64 MDC periods (30.72 us). On a
write the turnaround is ``10``. On a read the station releases MDIO from the turnaround to the
end and ignores the turnaround bits. Busy clears at the end of the transaction, and a read
places its data in ``MDIO_STATUS`` in the same cycle.

CPU control and memory access, 0x0C00
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. regmap-begin cpu

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``CPU_CONTROL``
     - RW
     - 0
     - core control

       - 0 ``HOLD``, holds the core in reset, which starts at address 0 when it is cleared
   * - 0x04
     - ``CPU_STATUS``
     - RO
     - 1
     - core state

       - 0 ``RUNNING``, running
       - 1 ``HALTED``, halted
       - 7:4 ``CAUSE``, halt cause
   * - 0x08
     - ``CPU_PC``
     - RO
     - 0
     - address of the instruction being executed, or of the one that halted
   * - 0x0C
     - ``MEM_ADDR``
     - RW
     - 0
     - memory address of ``MEM_DATA``, bits 1:0 zero

       - 14:2 ``ADDRESS``, byte address bits 14:2
   * - 0x10
     - ``MEM_DATA``
     - RW
     -
     - the memory word at ``MEM_ADDR`` while ``HOLD`` is set, which then steps by 4

.. regmap-end cpu

``CPU_STATUS`` reads 0 while ``HOLD`` is set, 0x1 while the core runs and ``(cause << 4) | 0x2``
once it has halted (the causes are listed in the specification's section on the control
processor). Every read or write of ``MEM_DATA`` while ``HOLD`` is set accesses the word at
``MEM_ADDR`` and then adds 4 to ``MEM_ADDR``, wrapping from 0x7FFC to 0. While ``HOLD`` is clear
``MEM_DATA`` reads as zero, ignores writes and leaves ``MEM_ADDR`` unchanged. ``MEM_ADDR`` keeps
bits 14:2 of a write and ignores the others. A read of ``MEM_DATA`` is acknowledged two cycles
after its request, every other access in the cycle after it. The window never waits for the
core, so the core can read and write it through the bus.

Trace unit, 0x0B00
~~~~~~~~~~~~~~~~~~

.. regmap-begin trace

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``TRACE_CONTROL``
     - RW
     - 0
     - record ring and capture port

       - 0 ``RECORD_ENABLE``, the record ring runs
       - 5:4 ``PORT``, the port of the next sample capture
   * - 0x04
     - ``TRACE_COMMAND``
     - WO
     -
     - sample capture start and stop

       - 0 ``START``, starts a capture, wins when both are written
       - 1 ``STOP``, stops the capture
   * - 0x08
     - ``TRACE_STATUS``
     - RO
     - 0
     - trace unit state

       - 0 ``READY``, SDRAM initialized and not in reset
       - 1 ``CAPTURE``, a sample capture runs
       - 2 ``FULL``, the last capture ended full
       - 3 ``INTERRUPTED``, the last capture ended by a reset
       - 4 ``WRAPPED``, the record ring has wrapped
       - 5 ``RECORDING``, the controller writes records
   * - 0x0C
     - ``SPLIT``
     - RW
     - 0x7800
     - division of the SDRAM

       - 14:0 ``PAGE``, first 1 KB page of the record ring
   * - 0x10
     - ``SAMPLE_POINTER``
     - RO
     - 0
     - byte address after the last sample written, bits 1:0 zero

       - 25:2 ``ADDRESS``, byte address bits 25:2
   * - 0x14
     - ``RECORD_POINTER``
     - RO
     - 0
     - byte address of the next record slot, bit 0 zero

       - 24:1 ``ADDRESS``, byte address bits 24:1
   * - 0x18
     - ``LOST_SAMPLES``
     - RO
     - 0
     - samples dropped at a full FIFO, saturating, cleared only by a reset of ``res_clk`` or
       ``sdram_clk``
   * - 0x1C
     - ``LOST_RECORDS``
     - RC
     - 0
     - records not stored
   * - 0x20
     - ``READ_ADDRESS``
     - RW
     - 0
     - byte address of the next trace read, bits 1:0 zero

       - 24:2 ``ADDRESS``, byte address bits 24:2

.. regmap-end trace

``READY`` is set while the SDRAM is initialized and neither ``sdram_clk`` nor the unit's side of it
is in reset. ``CAPTURE`` is set from ``START`` until the capture has ended, ``RECORDING`` while the
controller writes records. ``TRACE_STATUS``, ``SAMPLE_POINTER`` and ``RECORD_POINTER`` are held
copies of ``sdram_clk`` state, refreshed at least every 300 ns, and read as zero while the
``sdram_clk`` side is in reset. A write of ``READ_ADDRESS`` sets the readout pointer, which each
trace read then advances. The register keeps the value written and does not follow the pointer. A
write that clears ``LOST_RECORDS`` in the cycle in which a record is lost wins, and that record is
not counted. A ``START`` during a capture restarts it, and ``SAMPLE_POINTER`` then counts only
samples of the new capture, none of which was taken before the ``START`` or from another port. The
memory layout, the ends and restarts of a capture and the effect of each reset are in the
specification (Trace and SDRAM).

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

Trace readout (``usb_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The USB bridge reads the trace unit through this port.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``readout_ready``
     - 1
     - to the bridge
     - the SDRAM is initialized and neither side of the readout crossing is in reset
   * - ``readout_start``
     - 1
     - to the trace unit
     - one cycle, starts a read at the readout pointer
   * - ``readout_count``
     - 30
     - to the trace unit
     - length of the read in units of 4 bytes, valid with ``readout_start``
   * - ``readout_valid``
     - 1
     - to the bridge
     - ``readout_data`` holds the next word
   * - ``readout_data``
     - 16
     - to the bridge
     - the next word, its first byte in 15:8
   * - ``readout_pop``
     - 1
     - to the trace unit
     - takes the word, only while ``readout_valid`` is high

``readout_start`` is ignored while ``readout_ready`` is low. The trace unit delivers exactly
2 x ``readout_count`` words for each start unless ``readout_ready`` falls, and the bridge starts
the next read only after it has taken every word of the last. When ``readout_ready`` falls, the
words not yet delivered never come.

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
   * - ``u_mac_tx``
     - ``mac_tx``
     -
   * - ``g_port[p].u_port``
     - ``rpd_port``
     -
   * - ``g_port[p].u_port.u_queue``
     - ``symbol_queue``
     -
   * - ``g_port[p].u_port.u_sched``
     - ``launch_scheduler``
     - ``obs_desc_seen`` (a committed descriptor becomes visible in ``res_clk``), ``obs_launch``,
       ``obs_drop``, ``delay_trim`` (the trim that the slot starting in this cycle uses)
   * - ``g_port[p].u_port.u_resampler``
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
   * - ``u_trace``
     - ``trace_unit``
     -
   * - ``u_cpu``
     - ``rpd_cpu``
     -
