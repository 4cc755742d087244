Floorplan
=========

The floorplan follows the pins and the hard blocks. The LFE5U-85F is a grid of 127 columns by 96
rows of tiles, with logic tiles of four slices in columns 2 to 124 and in 85 of the rows, which
gives 41,820 slices (83,640 LUTs). Its 156 multipliers lie in three DSP rows (tile rows 10, 34
and 58) of 52 each, grouped in DSP blocks of four at columns x, x+1, x+4 and x+5, and its 208
EBR in four EBR rows (tile rows 22, 46, 70 and 82) of 52 each, all spanning columns 4 to 120.
The I/O banks place the PHY at the lower left (bank 6, rows 47 to 92), the DAC card at the
lower right (bank 3, rows 47 to 92), the SDRAM along the top right (bank 1), the USB bridge at
the bottom right (bank 4) and the oscillator at the top left (bank 0).

Pinned hard blocks
------------------

Each resampler is a systolic chain of 22 taps, and each pair of taps is served by one
coefficient memory. ``flow/floorplan.py`` pins the hard blocks of every port before placement:
the 22 multipliers in tap order on 22 consecutive sites of half a DSP row, each of the 11
coefficient memories on the free EBR site nearest to its two taps, and the 13 data memories
and 2 descriptor memories of the queue on 15 consecutive sites of an EBR row of their own.
Everything else, including all fabric, is left to the placer, which pulls each tap's logic to
its multiplier, each interpolator to its memory and the queue logic to its blocks.

The fabric of the trace unit is the one exception. It is held to columns 66 to 126 and rows 1
to 24, beside the SDRAM pins on the top edge (columns 69 to 121), because its scheduler and
controller exchange their request and taken flags in one ``sdram_clk`` cycle each way. Left free,
the placer spread the unit over rows 2 to 47, and that loop crossed the distance twice
(``runs/pnr-release``).

.. list-table::
   :header-rows: 1

   * - Port
     - DSP row
     - Multiplier columns
     - Coefficient EBR row
     - Queue EBR row and columns
   * - 0
     - 34
     - 8 to 54
     - 22
     - 46, 8 to 40
   * - 1
     - 34
     - 69 to 115
     - 22
     - 46, 69 to 100
   * - 2
     - 58
     - 8 to 54
     - 70
     - 82, 8 to 40
   * - 3
     - 58
     - 69 to 115
     - 70
     - 82, 69 to 100

The resamplers of ports 0 and 1 occupy the band between EBR row 22 and DSP row 34, and those of
ports 2 and 3 the band between DSP row 58 and EBR row 70. The output end of each chain (tap 21)
is at the right of its half row, so ports 1 and 3 end next to the DAC bank. Each queue sits
12 rows below its resampler's DSP row (ports 0 and 1) or 24 rows below it (ports 2 and 3), with
its first block under the head of the tap chain. The top rows and the centre and right end of
EBR rows 46 and 82 stay free for the DPLL, the parser and the units still to come.

A queue's read side selects one of its 13 blocks for every word, so the 468 data outputs of its
blocks converge on one multiplexer. When the placer chose the queue sites itself, the router's
congestion map showed the read data of the four queues and the parser's write data as the
main overuse, in rows 36 to 56 around EBR row 46, and no seed routed. One queue per half of two
EBR rows spreads that load four ways.

Pinning only hard blocks leaves the placer free to legalise the fabric, which the column bands
of an earlier attempt (each port's queue, scheduler and resampler confined to a quarter of the
columns by region constraints) did not: the static placer's strict legalisation did not
finish in 25 minutes, and the heap placer stalled in its initial placement. Without any
constraint the static placer packed the design into the columns next to the DAC bank and
placed some multipliers up to 90 columns from their taps, which congested the routing (run
``pnr-final``).

Resource budget
---------------

The pinned blocks take a fixed share of each resource type, and what is left must hold the
rest of the design with margin. The multipliers of a DSP block share four clock enables, so a
tap's multiplier uses no enable of its own and every site of a block can be filled.

.. list-table::
   :header-rows: 1

   * - Resource
     - Device
     - Pinned
     - Placed freely now
     - Still to come (estimate)
     - Left
   * - MULT18X18D
     - 156
     - 88
     - 1 (DPLL)
     - 4 (CPU), up to 7 more for the DPLL
     - 56
   * - DP16KD
     - 208
     - 104 (44 coefficient, 60 queue)
     - 2 (MAC and parser)
     - 16 (CPU), 12 (trace), 4 (USB bridge)
     - 70
   * - slices
     - 41,820
     -
     - 25,792
     - about 4,400 (7,000 LUTs)
     - about 11,600

The slice figure is that of the placement in run ``pnr-route`` (seed 1), counted by
``flow/slices.py``. That netlist packs 40,793 LUTs and 24,997 flip-flops into 25,792 slices,
1.58 LUTs per slice, and the units still to come are converted at the same ratio. Each
resampler takes about 3,600 slices, which its half of the band between its DSP row and its
coefficient EBR row (62 columns by 11 rows, 2,728 slices) cannot hold alone, so each spreads
over the rows on both sides of its DSP row. The four queues take 1,000 to 2,200 slices each and
the DPLL about 2,500.

Placement
---------

``runs/pnr-route/placement.png`` shows the routed placement of that run, one colour per unit.
The resamplers of ports 0 and 1 fill rows 14 to 40 and those of ports 2 and 3 rows 50 to 78,
and each queue lies along its EBR row (46 or 82) with its scheduler beside it. The 1588 clock,
the MAC and the parser sit in the centre between rows 29 and 47, the DPLL spreads over the top
centre and the lower centre, and the timebase lies at the bottom centre. The DAC transmitter
sits at the right edge next to bank 3 and the USB bridge in the bottom right corner next to
bank 4. The rows above 14 and the bottom corners are nearly empty.

Units not yet placed
--------------------

The CPU with its 16 EBR and 4 multipliers, the trace unit with its SDRAM controller and 12 EBR,
and the transmit MAC are still to come, about 7,000 LUTs together. After that run 102 EBR sites
are free: 30 in each coefficient row (between the pinned memories and at columns 58 to 64), 20
in row 46 and 22 in row 82 (columns 42 to 64 and 102 to 120). DSP row 10 is entirely free, and
the DPLL's multiplier sits in DSP row 58 at column 63. The SDRAM controller belongs at the top
right next to bank 1, the CPU at the top left near PLL A, and the transmit MAC at the left next
to the PHY, where the rows above 14 are free. A working-tree netlist with the CPU, the transmit
MAC and part of the trace unit (47,381 LUTs, 126 EBR, 93 multipliers) placed on 29,331 slices
(70.1 %) with this floorplan and met every clock on seed 1 (``runs/pnr-route``).
