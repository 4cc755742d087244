Clock and reset plan
====================

The design has eleven clocks in seven reset domains. Three PLLs make them from four external
sources: the 25 MHz oscillator, the PHY's receive clock, the DAC card's clock and the USB
bridge's clock. The VCO arithmetic and the range at ±100 ppm are derived in the specification
(Clocks).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Setting
     - Domain
   * - ``osc_clk``
     - oscillator on A2, a dedicated PLL input
     - 25 MHz
     -
     - none, PLL A input
   * - ``sys_clk``
     - PLL A CLKOP
     - 50 MHz
     - CLKI_DIV 1, CLKFB_DIV 2, CLKOP_DIV 10, VCO 500 MHz
     - ``sys_clk``
   * - ``tx_clk``
     - PLL A CLKOS
     - 125 MHz
     - CLKOS_DIV 4
     - ``tx_clk``
   * - ``tx_clk90``
     - PLL A CLKOS2
     - 125 MHz
     - CLKOS2_DIV 4, one VCO cycle later (90 degrees)
     - ``tx_clk``, TXC output register only
   * - ``sdram_clk``
     - PLL A CLKOS3
     - 100 MHz
     - CLKOS3_DIV 5
     - ``sdram_clk``
   * - ``rx_clk``
     - PHY, on PCLKT6_0 (H2)
     - 125 MHz
     -
     - ``rx_clk``
   * - ``dac_ref_clk``
     - DAC card, LVDS on PCLKT3_0 (H25)
     - 100 MHz
     -
     - PLL B input, monitor divider
   * - ``eclk``
     - PLL B CLKOP through ECLKSYNCB
     - 200 MHz
     - CLKI_DIV 1, CLKFB_DIV 2, CLKOP_DIV 3, VCO 600 MHz
     - ``dac_clk``
   * - ``dac_clk``
     - CLKDIVF of ``eclk``
     - 100 MHz
     - divide by 2
     - ``dac_clk``
   * - ``res_clk``
     - PLL B CLKOS through the clock divider wrapper
     - 50 MHz
     - CLKOS_DIV 12
     - ``res_clk``
   * - ``usb_clk``
     - PLL C CLKOS, from the bridge's CLKOUT (AA22) through fabric
     - 60 MHz
     - CLKI_DIV 1, CLKFB_DIV 1, CLKOP_DIV 10 (feedback), CLKOS_DIV 10, VCO 600 MHz
     - ``usb_clk``

The constraint file gives the four external clocks. ``dac_ref_clk`` is constrained at
100.01 MHz, its +100 ppm limit, so every clock derived from it is timed at its fastest.

Every PLL feeds CLKOP back to CLKFB through general routing. PLL C leads ``usb_clk`` by
``USB_CLOCK_ADVANCE`` eighths of its VCO cycle, 28 steps or 5.833 ns. Without the advance
``usb_clk`` would reach the USB I/O registers 4.53 to 5.37 ns after CLKOUT at the pin: the 0.92 to
0.97 ns input buffer, the 1.42 to 1.52 ns fabric route to the PLL, the 0.15 ns to the DCCA and the
3.0 ns insertion of the global tree, which the direct feedback does not cancel, less the 0.58 to
0.65 ns feedback route and with ±0.30 ns of variation. The buffer figure comes from the Project
Trellis ECP5 timing database (speed grade 8), the tree figure is assumed, and the rest come from
the release route of commit f631050, where seeds 1, 3 and 4 agree and seed 2 has a route to PLL C 0.1 ns shorter. An advance of 28 steps leaves
``usb_clk`` 1.30 to 0.47 ns before CLKOUT and balances the two hold margins at 2.18 and 2.14 ns. The I/O budget derives the advance again from every route and fails when the
routed one is more than a step away (Budgets, USB 245 synchronous FIFO, 60 MHz).

nextpnr-ecp5 has eight global networks that reach block RAM, multipliers and PLL inputs, and it
leaves a clock without a route and without an error once they are taken. Seven clocks need them
(``sys_clk``, ``tx_clk``, ``sdram_clk``, ``rx_clk``, ``res_clk``, ``usb_clk`` and
``dac_ref_clk``). nextpnr gives them to its own buffers in turn, the lowest free network first,
so ``tx_clk90`` and ``dac_clk``, which drive flip-flops and I/O registers only, get global buffers
placed in the RTL, which it serves last. The release route of commit 422616c had neither these
buffers nor the direct feedback of PLL C, and it left ``res_clk`` and the PLL C feedback unrouted
on every seed.

Resets
------

Each domain's reset is asserted asynchronously and released through two flops of the domain's
own clock. A soft reset lasts 16 ``sys_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Domain
     - Asserted by
     - Released
   * - ``sys_clk``
     - board reset, PLL A unlock
     - two ``sys_clk`` cycles after both clear
   * - ``tx_clk``
     - ``sys_clk`` reset, ``SOFT_RESET`` bit 2
     - after ``sys_clk``
   * - ``sdram_clk``
     - ``sys_clk`` reset, ``SOFT_RESET`` bit 3
     - after ``sys_clk``
   * - ``usb_clk``
     - ``sys_clk`` reset, ``SOFT_RESET`` bit 4, PLL C unlock
     - after ``sys_clk`` and PLL C lock
   * - ``rx_clk``
     - ``sys_clk`` reset, ``SOFT_RESET`` bit 0, PHY clock absent (1 us without an edge of
       ``rx_clk`` divided by 16)
     - after 16 edges of the divided PHY clock
   * - ``res_clk`` and ``dac_clk``
     - ``sys_clk`` reset, ``SOFT_RESET`` bit 1, DAC clock lost, PLL B unlock (directly, so that
       an unlock too short for ``sys_clk`` to see still resets them)
     - after the DAC clock has been present and PLL B locked for 100 us since the last loss or
       unlock, and the edge clock has been restarted, so after ``SOFT_RESET`` bit 1 alone a few
       cycles after the bit clears

Both sides of a crossing are cleared while either side is in reset. A reset of one domain
reaches logic of another domain through a ``clear_sync``: a flop set asynchronously by the reset,
which holds even a short pulse until it has been taken, and two plain flops of the receiving
clock, set by that clock's own reset. Every flop that samples the clear therefore sees it change
at the same edge, at the second or third edge after the reset begins, and the clear ends three
edges after the reset does. The two sides start again in any order. This holds for the
``sys_clk`` side of the receive FIFO, of the four queues and of the capture, for
``res_running``, the USB bridge and the trace unit, and ``reset_ctrl`` sees a PLL B unlock the same way. The transmit FIFO's
``sys_clk`` side clears with the ``SOFT_RESET`` bit 2 request itself, because that bit and the
``sys_clk`` reset are the only causes of a ``tx_clk`` reset.

Inside ``rx_clk`` the receive eye calibration is reset with ``sys_clk`` alone and samples the
receiver, and the block RAM of the receive FIFO, which has no reset, samples the FIFO's write
side. The receiver is therefore reset with the calibration, and it and the write side see
``rst_rx`` through a ``clear_sync`` of ``rx_clk`` each. They are cleared at the second or third
``rx_clk`` edge after ``rst_rx`` rises and run again three edges after it falls. While RXC is
stopped, they are cleared at the second edge after it returns, about 1 us before ``rst_rx`` ends,
and the FIFO's ``sys_clk`` side is held cleared from ``rst_rx`` meanwhile.

The direct asynchronous path remains where a reset of the sending domain always resets the
receiving domain too (a ``sys_clk`` reset seen in ``rx_clk``, ``tx_clk`` and ``res_clk``). In the
trace unit each FIFO is cleared at its read end first and its write end follows the read end's
clear. In the USB bridge the ``sys_clk``
ends of both FIFOs are reset by the synchronized clear, and their ``usb_clk`` ends by a reset
taken from that clear, so both ends of a FIFO go down together and neither end sees the other
jump. The bridge's own ``usb_clk`` logic is reset directly by ``rst_usb`` and held until the FIFO
ends have been released. The specification gives what a reset of each domain does at the ports
and registers.

Crossings
---------

nextpnr times no path between two clocks that it does not know to be related, so none of the
crossings below is checked by it. Each crossing path is bounded from the routed delays in the
report, with the bound in the last column. A synchronizer input must arrive within one period of
its destination clock. The bits of a Gray pointer must arrive within one period of their source
clock of each other. A held value must settle within one destination period, which is less than
the two flops that its request passes through.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Data
     - Method
     - Bound
   * - ``rx_clk``
     - ``sys_clk``
     - received frames
     - EBR FIFO with Gray pointers
     - skew 8 ns
   * - ``rx_clk``
     - ``sys_clk``
     - SFD timestamp event
     - toggle, two flops, latches the 1588 time
     - 1.87 ns, because the routed delay adds to the receive timestamp
   * - ``rx_clk``
     - ``sys_clk``
     - PHY clock presence (``rx_clk`` / 16)
     - two flops
     - 20 ns
   * - ``sys_clk``
     - ``tx_clk``
     - transmit frames
     - FIFO with a Gray-coded write pointer, the read side returns the frame-end toggle
     - skew 20 ns
   * - ``tx_clk``
     - ``sys_clk``
     - transmit timestamp event
     - toggle, two flops
     - 4 ns, because a later arrival moves the phase at which the toggle is caught
   * - ``tx_clk``
     - ``sys_clk``
     - frame-end toggle
     - two flops
     - 20 ns
   * - ``sys_clk``
     - ``res_clk``
     - queue data and descriptors
     - dual-clock EBR, read only after the commit handshake
     - ordered by the handshake
   * - ``sys_clk``
     - ``res_clk``
     - committed descriptor count, per port
     - held value with request and acknowledge toggles
     - 20 ns
   * - ``res_clk``
     - ``sys_clk``
     - released descriptor count and end address, per port
     - held value with request and acknowledge toggles
     - 20 ns
   * - ``res_clk``
     - ``sys_clk``
     - scheduler event counts, per port
     - held value with request and acknowledge toggles
     - 20 ns
   * - ``sys_clk``
     - ``res_clk``
     - ``EARLY_LIMIT``
     - held value with request and acknowledge toggles
     - 20 ns
   * - ``sys_clk``
     - ``res_clk``
     - ``DELAY_TRIM``, per port
     - held value with request and acknowledge toggles
     - 20 ns
   * - ``sys_clk``
     - ``res_clk``
     - DPLL message ``{r, phase_step, hold}``
     - held value, ``msg_toggle`` and ``msg_ack_toggle``, applied at a slot
     - 20 ns
   * - ``res_clk``
     - ``sys_clk``
     - ``cap_time`` and ``cap_k``
     - held for a whole capture interval, read after the capture event
     - 20 ns
   * - ``dac_clk``
     - ``tx_clk``
     - ``cap_toggle``
     - two flops, the edge of the first one times the capture
     - 8 ns
   * - ``tx_clk``
     - ``sys_clk``
     - capture event toggle
     - two flops, the 1588 time is read in the cycle after
     - 10 ns, because the distance table holds only below it
   * - ``tx_clk``
     - ``sys_clk``
     - phase of the catching edge and reference parity
     - held for a whole capture interval, read after the capture event
     - 20 ns
   * - ``tx_clk``
     - ``sys_clk``
     - capture phase known
     - two flops
     - 20 ns
   * - ``sys_clk``
     - ``tx_clk``
     - ``sys_clk`` parity of the capture latch
     - one sample per ``tx_clk`` cycle at the fixed phase of the common 40 ns period
     - arrival 0.5 to 3.5 ns after the ``sys_clk`` edge
   * - ``res_clk``
     - ``dac_clk``
     - samples, marker and ``k``
     - ping-pong register, each entry stable for 80 ns and read 40 to 50 ns after its write
     - 30 ns
   * - ``res_clk``
     - ``dac_clk``
     - ping-pong write select
     - two flops, phase taken once after reset
     - 10 ns
   * - ``dac_ref_clk``
     - ``sys_clk``
     - monitor divider (``dac_ref_clk`` / 16)
     - two flops
     - 20 ns
   * - ``res_clk``
     - ``sdram_clk``
     - traced samples
     - EBR FIFO with Gray pointers
     - skew 20 ns
   * - ``sys_clk``
     - ``sdram_clk``
     - DPLL records and queue levels, control
     - held record with toggle and acknowledge, toggles and ``RECORD_ENABLE`` through two flops,
       held ``SPLIT`` and ``READ_ADDRESS``
     - 10 ns
   * - ``sdram_clk``
     - ``sys_clk``
     - trace status copies, record acknowledge
     - toggle and acknowledge loop, two flops
     - 20 ns
   * - ``sdram_clk``
     - ``res_clk``
     - capture tag
     - two flops
     - 20 ns
   * - ``sys_clk``
     - ``res_clk``
     - traced port (``PORT``)
     - held value
     - 20 ns
   * - ``res_clk``
     - ``sys_clk``
     - ``LOST_SAMPLES``
     - Gray-coded counter
     - skew 20 ns
   * - ``usb_clk``
     - ``sdram_clk``
     - readout request
     - toggle with held count
     - 10 ns
   * - ``sdram_clk``
     - ``usb_clk``
     - SDRAM initialized flag
     - two flops
     - 16.7 ns
   * - ``usb_clk``
     - ``sys_clk``
     - commands
     - FIFO with Gray pointers
     - skew 16.7 ns
   * - ``sys_clk``
     - ``usb_clk``
     - responses
     - FIFO with Gray pointers
     - skew 20 ns
   * - ``sdram_clk``
     - ``usb_clk``
     - trace readout
     - EBR FIFO with Gray pointers
     - skew 10 ns
   * - every domain
     - every other
     - reset clears of crossings
     - asynchronous set, two-flop release
     - none, asynchronous

A reset clear has no bound, but what it clears is checked. A reset that can rise between
edges of the clock of the registers it clears (from another clock, a pin or a PLL lock output)
must clear every register of that clock that reads them, because a reader that is not cleared
can take the old value on some bits and the new one on others. The crossing check traces each
asynchronous set or reset to these causes and fails on every reading register that a cause does
not also clear, unless a ``reset_safe`` rule in ``flow/crossings_rules.tsv`` records why the path
is safe (``runs/crossings``, Reset clears). A synchronous clear by a flag that such a reset sets
counts in the same way.

The ping-pong crossing is the one fixed-phase crossing. ``res_clk`` and ``dac_clk`` come from one
PLL, so after the read phase is found it does not drift, and an entry that reaches its read
register within 30 ns (the 40 ns distance less a 10 ns ``dac_clk`` period of allowance) is
always read stable. The gearbox gets the ``res_clk`` phase at the boundary in this way, and the
choice of phase never depends on a sample taken at a coincident edge.

The parity sample of the capture latch is the second fixed-phase crossing. ``sys_clk`` and
``tx_clk`` come from one VCO, and one ``sys_clk`` edge in two falls on a ``tx_clk`` edge while the
other lies 4 ns from the ``tx_clk`` edges on either side. The latch finds the phase of ``tx_clk``
from the run of three equal samples that begins 4 ns after the second kind of edge, as the
specification describes (Capture). The sample must therefore reach its flop, with the skew of the
two clock trees included, after the hold time of the coincident edge and before the setup time of
the edge 4 ns later, which is the window of 0.5 to 3.5 ns in the table. A fixed arrival outside it
moves every capture time by 4 ns, which the calibration takes up, and a drifting one shows as
phase faults. The crossing check takes both ends of the window from the routed design: the
latest arrival from nextpnr's maximum delays, and the earliest from its minimum clock to output
and net delays less the capture flop's hold time (``minimum`` rule of ``flow/crossings_rules.tsv``).
nextpnr gives both clock trees as zero, so the skew between the two PLL outputs stays outside the
check (``runs/crossings``).

The run ``pnr-a`` reports the worst routed path of each pair of clocks, and every pair that
exists in that netlist is inside its bound:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst routed path (ns)
     - Bound (ns)
   * - ``res_clk``
     - ``dac_clk``
     - 1.65
     - 30
   * - ``res_clk``
     - ``sys_clk``
     - 3.10
     - 20
   * - ``sys_clk``
     - ``res_clk``
     - 3.19
     - 20
   * - ``dac_clk``
     - ``sys_clk``
     - 1.45
     - 20
   * - ``rx_clk``
     - ``sys_clk``
     - 1.44
     - 20
   * - ``dac_ref_clk``
     - ``sys_clk``
     - 0.78
     - 20

That report keeps only the worst path of each pair, so the delay of each crossing path and the
skew within the Gray-coded bus of the receive FIFO were not read, and the bound of 8 ns on that
skew is not yet checked. The crossings of ``tx_clk``, ``sdram_clk`` and ``usb_clk`` do not exist
in that netlist, because the units behind them are not built. The capture crossings through
``tx_clk`` came later and have not been routed, so none of their bounds has been read yet. The run also lists paths from
``sys_clk`` into ``rx_clk`` (3.57 ns), ``dac_clk`` (1.35 ns) and ``dac_ref_clk`` (3.88 ns). No
data crosses in those directions in the table above, so they are expected to be resets and clears
that end at asynchronous set or reset inputs, but the report does not name the paths, so this was
not confirmed.

The release run (``runs/crossings``, seed 1 of ``runs/pnr-release``) reads every crossing of the
design with every unit. All 4,862 bounded paths are inside their bounds, and the four paths with a
tighter limit above arrive within 0.9 to 1.6 ns. The CLKDIVF reset and the ECLKSYNCB stop remain
without a bound.
