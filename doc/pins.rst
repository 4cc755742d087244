Pin and bank plan
=================

The design uses 93 balls of the LFE5U-85F in CABGA554 for 82 ports, of which 11 are LVDS pairs.
Each external part sits on the side of the package that the board gives it: the PHY on the left
at 2.5 V, the DAC card on the right at 2.5 V, the SDRAM on the top at 3.3 V and the USB bridge on
the bottom at 3.3 V. The placement of every port is in ``constr/rpd_top.lpf``, and the tables
below are taken from it. An LVDS port is listed by its true ball.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Standards
     - Interface
     - Pins used
   * - 0
     - top
     - 3.3 V
     - LVCMOS33
     - oscillator, board reset
     - 2 of 32
   * - 1
     - top
     - 3.3 V
     - LVCMOS33
     - SDRAM
     - 39 of 40
   * - 2
     - right
     - 2.5 V
     -
     - unused
     - 0 of 32
   * - 3
     - right
     - 2.5 V
     - LVDS
     - DAC card
     - 22 of 48
   * - 4
     - bottom
     - 3.3 V
     - LVCMOS33
     - USB bridge
     - 14 of 14
   * - 6
     - left
     - 2.5 V
     - LVCMOS25
     - RGMII PHY
     - 16 of 48
   * - 7
     - left
     - 2.5 V
     -
     - unused
     - 0 of 32
   * - 8
     -
     -
     -
     - configuration
     -

The constraint file was checked against the ECP5 device database of the open flow (Project
Trellis) for this package. Every port has a ball and an I/O standard, no ball is used twice, and
every bank carries the standards of one VCCIO only. The LVDS outputs sit on the A pins of true
LVDS pairs, which exist only in the left and right banks and need a VCCIO of 2.5 V. Bank 3 bonds
12 such pairs, of which 10 are used, so one ECLKSYNCB and one CLKDIVF serve every DAC output. The
DAC clock input uses the C/D pair on PCLKT3_0 with on-die termination. ``rx_clk`` is on PCLKT6_0,
and the oscillator is on A2, a dedicated input of the upper-left PLL. Bank 4 has no clock
function on any of its 14 pins, so the bridge's CLKOUT reaches PLL C through fabric, and the
board ties SIWU inactive.

Two pins deserve a note. The SDRAM clock output takes A24, the dedicated input of the upper-right
PLL, which gives up that pin as a PLL input but not the PLL. The DAC clock could instead enter on
W25, the dedicated input of the lower-right PLL in the same bank, which would feed PLL B without
the primary clock net. On PCLKT3_0 it reaches both PLL B and the monitor divider in fabric over
the primary clock net.

Pins
----

Board
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Ball
     - Bank
     - Standard
     - Site function
   * - ``board_rst_n``
     - B4
     - 0
     - LVCMOS33 PULLMODE=UP
     -
   * - ``osc_clk``
     - A2
     - 0
     - LVCMOS33
     - ULC_GPLL1T_IN

SDRAM
~~~~~

Every SDRAM output and the ``sdram_dq`` inputs are registered in their I/O cells on
``sdram_clk``, and ``sdram_ck`` leaves through an ODDRX1F as the inverse of ``sdram_clk``. Only the
output enable of ``sdram_dq`` is driven from the fabric. The timing is derived in Budgets (SDRAM,
100 MHz).

.. list-table::
   :header-rows: 1

   * - Port
     - Ball
     - Bank
     - Standard
     - Site function
   * - ``sdram_a[0]``
     - D17
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_a[1]``
     - E17
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_a[2]``
     - C18
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_a[3]``
     - D18
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_a[4]``
     - E19
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_a[5]``
     - D19
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_a[6]``
     - C19
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_a[7]``
     - B19
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_a[8]``
     - A18
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_a[9]``
     - A19
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_a[10]``
     - A21
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_a[11]``
     - A22
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_a[12]``
     - B21
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_ba[0]``
     - C21
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_ba[1]``
     - D21
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_cas_n``
     - D22
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_ck``
     - A24
     - 1
     - LVCMOS33 SLEWRATE=FAST
     - URC_GPLL1T_IN
   * - ``sdram_cke``
     - B23
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_cs_n``
     - E21
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_dq[0]``
     - E13
     - 1
     - LVCMOS33 SLEWRATE=FAST PULLMODE=UP
     - PCLKT1_1
   * - ``sdram_dq[1]``
     - E14
     - 1
     - LVCMOS33 SLEWRATE=FAST PULLMODE=UP
     - PCLKC1_1
   * - ``sdram_dq[2]``
     - D13
     - 1
     - LVCMOS33 SLEWRATE=FAST PULLMODE=UP
     - PCLKT1_0
   * - ``sdram_dq[3]``
     - D14
     - 1
     - LVCMOS33 SLEWRATE=FAST PULLMODE=UP
     - PCLKC1_0
   * - ``sdram_dq[4]``
     - C13
     - 1
     - LVCMOS33 SLEWRATE=FAST PULLMODE=UP
     - GR_PCLK1_0
   * - ``sdram_dq[5]``
     - C14
     - 1
     - LVCMOS33 SLEWRATE=FAST PULLMODE=UP
     - GR_PCLK1_1
   * - ``sdram_dq[6]``
     - B13
     - 1
     - LVCMOS33 SLEWRATE=FAST PULLMODE=UP
     -
   * - ``sdram_dq[7]``
     - B14
     - 1
     - LVCMOS33 SLEWRATE=FAST PULLMODE=UP
     -
   * - ``sdram_dq[8]``
     - A14
     - 1
     - LVCMOS33 SLEWRATE=FAST PULLMODE=UP
     -
   * - ``sdram_dq[9]``
     - A15
     - 1
     - LVCMOS33 SLEWRATE=FAST PULLMODE=UP
     -
   * - ``sdram_dq[10]``
     - D16
     - 1
     - LVCMOS33 SLEWRATE=FAST PULLMODE=UP
     -
   * - ``sdram_dq[11]``
     - E16
     - 1
     - LVCMOS33 SLEWRATE=FAST PULLMODE=UP
     -
   * - ``sdram_dq[12]``
     - B16
     - 1
     - LVCMOS33 SLEWRATE=FAST PULLMODE=UP
     -
   * - ``sdram_dq[13]``
     - C16
     - 1
     - LVCMOS33 SLEWRATE=FAST PULLMODE=UP
     -
   * - ``sdram_dq[14]``
     - A16
     - 1
     - LVCMOS33 SLEWRATE=FAST PULLMODE=UP
     -
   * - ``sdram_dq[15]``
     - A17
     - 1
     - LVCMOS33 SLEWRATE=FAST PULLMODE=UP
     -
   * - ``sdram_dqm[0]``
     - B17
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_dqm[1]``
     - C17
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_ras_n``
     - C22
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -
   * - ``sdram_we_n``
     - A23
     - 1
     - LVCMOS33 SLEWRATE=FAST
     -

USB bridge
~~~~~~~~~~

Every USB input and output is registered in its I/O cell on ``usb_clk``, which PLL C makes from
``usb_clkout``. Only the output enable of ``usb_d`` is driven from the fabric, and it rises one
cycle before the first write strobe. The timing is derived in Budgets (USB 245 synchronous FIFO,
60 MHz).

.. list-table::
   :header-rows: 1

   * - Port
     - Ball
     - Bank
     - Standard
     - Site function
   * - ``usb_clkout``
     - AA22
     - 4
     - LVCMOS33
     -
   * - ``usb_d[0]``
     - AA23
     - 4
     - LVCMOS33
     -
   * - ``usb_d[1]``
     - AB24
     - 4
     - LVCMOS33
     -
   * - ``usb_d[2]``
     - AA24
     - 4
     - LVCMOS33
     -
   * - ``usb_d[3]``
     - AB25
     - 4
     - LVCMOS33
     -
   * - ``usb_d[4]``
     - AA25
     - 4
     - LVCMOS33
     -
   * - ``usb_d[5]``
     - AE25
     - 4
     - LVCMOS33
     -
   * - ``usb_d[6]``
     - AD25
     - 4
     - LVCMOS33
     -
   * - ``usb_d[7]``
     - AF25
     - 4
     - LVCMOS33
     -
   * - ``usb_oe_n``
     - AA26
     - 4
     - LVCMOS33
     -
   * - ``usb_rd_n``
     - AC26
     - 4
     - LVCMOS33
     -
   * - ``usb_rxf_n``
     - AE26
     - 4
     - LVCMOS33 PULLMODE=UP
     -
   * - ``usb_txe_n``
     - AD26
     - 4
     - LVCMOS33 PULLMODE=UP
     -
   * - ``usb_wr_n``
     - AB26
     - 4
     - LVCMOS33
     -

RGMII PHY
~~~~~~~~~

RXD and RX_CTL pass the input delay of their I/O cell, set to 127 taps, before the IDDRX1F
registers on ``rx_clk``, so that the data match the insertion of the primary clock net. TXD,
TX_CTL and TXC leave through ODDRX1F registers. The timing is derived in Budgets (RGMII receive,
1 Gb/s, and RGMII transmit, 1 Gb/s).

.. list-table::
   :header-rows: 1

   * - Port
     - Ball
     - Bank
     - Standard
     - Site function
   * - ``mdc``
     - M3
     - 6
     - LVCMOS25
     -
   * - ``mdio``
     - P4
     - 6
     - LVCMOS25 PULLMODE=UP
     -
   * - ``phy_int_n``
     - P6
     - 6
     - LVCMOS25 PULLMODE=UP
     -
   * - ``phy_rst_n``
     - P5
     - 6
     - LVCMOS25
     -
   * - ``rx_clk``
     - H2
     - 6
     - LVCMOS25
     - PCLKT6_0
   * - ``rx_ctl``
     - L3
     - 6
     - LVCMOS25
     -
   * - ``rxd[0]``
     - H1
     - 6
     - LVCMOS25
     - PCLKC6_0
   * - ``rxd[1]``
     - K2
     - 6
     - LVCMOS25
     - GR_PCLK6_0
   * - ``rxd[2]``
     - J1
     - 6
     - LVCMOS25
     -
   * - ``rxd[3]``
     - K3
     - 6
     - LVCMOS25
     - GR_PCLK6_1
   * - ``tx_ctl``
     - N3
     - 6
     - LVCMOS25
     -
   * - ``txc``
     - L2
     - 6
     - LVCMOS25
     -
   * - ``txd[0]``
     - M1
     - 6
     - LVCMOS25
     -
   * - ``txd[1]``
     - K1
     - 6
     - LVCMOS25
     -
   * - ``txd[2]``
     - L1
     - 6
     - LVCMOS25
     -
   * - ``txd[3]``
     - N1
     - 6
     - LVCMOS25
     -

DAC card
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Ball
     - Bank
     - Standard
     - Site function
   * - ``dac_clk_out``
     - R23
     - 3
     - LVDS
     - pair A/B
   * - ``dac_d[0]``
     - K25
     - 3
     - LVDS
     - GR_PCLK3_0, pair A/B
   * - ``dac_d[1]``
     - L25
     - 3
     - LVDS
     - pair A/B
   * - ``dac_d[2]``
     - N26
     - 3
     - LVDS
     - pair A/B
   * - ``dac_d[3]``
     - P23
     - 3
     - LVDS
     - pair A/B
   * - ``dac_d[4]``
     - W23
     - 3
     - LVDS
     - pair A/B
   * - ``dac_d[5]``
     - T24
     - 3
     - LVDS
     - pair A/B
   * - ``dac_d[6]``
     - P25
     - 3
     - LVDS
     - pair A/B
   * - ``dac_d[7]``
     - V26
     - 3
     - LVDS
     - pair A/B
   * - ``dac_frame``
     - V23
     - 3
     - LVDS
     - pair A/B
   * - ``dac_ref_clk``
     - H25
     - 3
     - LVDS DIFFRESISTOR=100
     - PCLKT3_0, pair C/D
