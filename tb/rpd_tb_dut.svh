  // board side of the pins
  wire        sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [1:0]  sdram_dqm;
  tri  [15:0] sdram_dq;
  tri  [7:0]  usb_d;
  wire        usb_rd_n, usb_wr_n, usb_oe_n, usb_rxf_n, usb_txe_n;
  wire        txc, tx_ctl, mdc, phy_rst_n;
  wire [3:0]  txd;
  tri1        mdio;

  // the timing path alone leaves out the ports and the board models that only they feed
`ifdef RPD_TIMING_PATH
  localparam bit WITH_PORTS = 1'b0;
`else
  localparam bit WITH_PORTS = 1'b1;
`endif

  rpd_top #(
    .SLOTS_PER_CAPTURE(SLOTS_PER_CAPTURE),
    .WITH_PORTS(WITH_PORTS)
  ) dut (
    .osc_clk     (osc_clk),
    .board_rst_n (board_rst_n),
    .sdram_ck    (sdram_ck),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq),
    .usb_clkout  (usb_clkout),
    .usb_d       (usb_d),
    .usb_rxf_n   (usb_rxf_n),
    .usb_txe_n   (usb_txe_n),
    .usb_rd_n    (usb_rd_n),
    .usb_wr_n    (usb_wr_n),
    .usb_oe_n    (usb_oe_n),
    .rx_clk      (rx_clk),
    .rxd         (rxd),
    .rx_ctl      (rx_ctl),
    .txc         (txc),
    .txd         (txd),
    .tx_ctl      (tx_ctl),
    .mdc         (mdc),
    .mdio        (mdio),
    .phy_rst_n   (phy_rst_n),
    .phy_int_n   (1'b1),
    .dac_ref_clk (dac_ref_clk),
    .dac_d       (dac_d),
    .dac_frame   (dac_frame),
    .dac_clk_out (dac_clk_out)
  );

`ifndef RPD_TIMING_PATH
  // read data 7 ns after the clock edge, the delay that Budgets (SDRAM, 100 MHz) gives a model without pin delays
  sdram_model #(
    .T_AC (7.0),
    .T_OH (7.0)
  ) u_sdram (
    .ck               (sdram_ck),
    .cke              (sdram_cke),
    .cs_n             (sdram_cs_n),
    .ras_n            (sdram_ras_n),
    .cas_n            (sdram_cas_n),
    .we_n             (sdram_we_n),
    .ba               (sdram_ba),
    .a                (sdram_a),
    .dqm              (sdram_dqm),
    .dq               (sdram_dq),
    .controller_drive (dut.sdram_dq_enable),
    .controller_reset (dut.u_resets.rst_sdram)
  );
`endif

  usb_host u_host (
    .usb_clkout   (usb_clkout),
    .usb_d        (usb_d),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .fpga_drive   (dut.usb_d_enable),
    .bridge_reset (dut.u_usb_bridge.usb_rst)
  );

`ifdef RPD_NETLIST
  // synthesized netlist beside the RTL, on the same inputs; its pins must equal the RTL's
  wire        nl_sdram_ck, nl_sdram_cke, nl_sdram_cs_n, nl_sdram_ras_n, nl_sdram_cas_n, nl_sdram_we_n;
  wire [1:0]  nl_sdram_ba;
  wire [12:0] nl_sdram_a;
  wire [1:0]  nl_sdram_dqm;
  tri  [15:0] nl_sdram_dq;
  tri  [7:0]  nl_usb_d;
  wire        nl_usb_rd_n, nl_usb_wr_n, nl_usb_oe_n;
  wire        nl_txc, nl_tx_ctl, nl_mdc, nl_phy_rst_n;
  wire [3:0]  nl_txd;
  tri1        nl_mdio;
  wire [7:0]  nl_dac_d;
  wire        nl_dac_frame, nl_dac_clk_out;

  rpd_top_netlist netlist (
    .osc_clk     (osc_clk),
    .board_rst_n (board_rst_n),
    .sdram_ck    (nl_sdram_ck),
    .sdram_cke   (nl_sdram_cke),
    .sdram_cs_n  (nl_sdram_cs_n),
    .sdram_ras_n (nl_sdram_ras_n),
    .sdram_cas_n (nl_sdram_cas_n),
    .sdram_we_n  (nl_sdram_we_n),
    .sdram_ba    (nl_sdram_ba),
    .sdram_a     (nl_sdram_a),
    .sdram_dqm   (nl_sdram_dqm),
    .sdram_dq    (nl_sdram_dq),
    .usb_clkout  (usb_clkout),
    .usb_d       (nl_usb_d),
    .usb_rxf_n   (usb_rxf_n),
    .usb_txe_n   (usb_txe_n),
    .usb_rd_n    (nl_usb_rd_n),
    .usb_wr_n    (nl_usb_wr_n),
    .usb_oe_n    (nl_usb_oe_n),
    .rx_clk      (rx_clk),
    .rxd         (rxd),
    .rx_ctl      (rx_ctl),
    .txc         (nl_txc),
    .txd         (nl_txd),
    .tx_ctl      (nl_tx_ctl),
    .mdc         (nl_mdc),
    .mdio        (nl_mdio),
    .phy_rst_n   (nl_phy_rst_n),
    .phy_int_n   (1'b1),
    .dac_ref_clk (dac_ref_clk),
    .dac_d       (nl_dac_d),
    .dac_frame   (nl_dac_frame),
    .dac_clk_out (nl_dac_clk_out)
  );

  // the chip drives the netlist's data pins as it drives the RTL's
  assign nl_usb_d = u_host.chip_drive ? u_host.chip_data : 8'hzz;

  longint unsigned netlist_compared = 0;
  longint unsigned netlist_differ = 0;

  task automatic netlist_compare(input string what, input logic [63:0] rtl_value, input logic [63:0] netlist_value);
    netlist_compared++;
    if (rtl_value !== netlist_value) begin
      netlist_differ++;
      if (netlist_differ <= 8)
        fail($sformatf("netlist %s %h, RTL %h", what, netlist_value, rtl_value));
    end
  endtask

  // resets and locks inside the netlist, for the log
  initial begin
    #15000;
    note($sformatf("netlist: rst_sys %b rst_res %b rst_dac %b sys_locked %b dac_locked %b", netlist.\u_resets.rst_sys ,
                   netlist.\u_resets.rst_res , netlist.\u_resets.rst_dac , netlist.\u_clocks.sys_locked ,
                   netlist.\u_clocks.dac_locked ));
  end

  // the SDRAM answers the netlist's reads as it answers the RTL's
  assign nl_sdram_dq = u_sdram.dq_drive ? u_sdram.dq_value : 16'hzzzz;

  // Both designs switch their pins at the same instants, in an order between the two that the
  // simulator leaves open, so every group is compared 0.3 ns after any of its pins changes.
  wire [63:0] rtl_dac = 64'({dac_d, dac_frame, dac_clk_out});
  wire [63:0] netlist_dac = 64'({nl_dac_d, nl_dac_frame, nl_dac_clk_out});
  wire [63:0] rtl_usb = 64'({usb_rd_n, usb_wr_n, usb_oe_n, dut.usb_d_enable, dut.usb_d_enable ? usb_d : 8'h00});
  wire [63:0] netlist_usb = 64'({nl_usb_rd_n, nl_usb_wr_n, nl_usb_oe_n, netlist.usb_d_enable,
                                 netlist.usb_d_enable ? nl_usb_d : 8'h00});
  wire [63:0] rtl_sdram = 64'({sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba,
                               sdram_a, sdram_dqm, dut.sdram_dq_enable, dut.sdram_dq_enable ? sdram_dq : 16'h0000});
  wire [63:0] netlist_sdram = 64'({nl_sdram_ck, nl_sdram_cke, nl_sdram_cs_n, nl_sdram_ras_n, nl_sdram_cas_n,
                                   nl_sdram_we_n, nl_sdram_ba, nl_sdram_a, nl_sdram_dqm, netlist.sdram_dq_enable,
                                   netlist.sdram_dq_enable ? nl_sdram_dq : 16'h0000});
  wire [63:0] rtl_phy = 64'({txc, txd, tx_ctl, mdc, mdio, phy_rst_n});
  wire [63:0] netlist_phy = 64'({nl_txc, nl_txd, nl_tx_ctl, nl_mdc, nl_mdio, nl_phy_rst_n});

  always begin
    @(rtl_dac or netlist_dac);
    #0.3;
    if (board_rst_n)
      netlist_compare("DAC pins", rtl_dac, netlist_dac);
  end

  always begin
    @(rtl_usb or netlist_usb);
    #0.3;
    if (board_rst_n)
      netlist_compare("USB pins", rtl_usb, netlist_usb);
  end

  always begin
    @(rtl_sdram or netlist_sdram);
    #0.3;
    if (board_rst_n)
      netlist_compare("SDRAM pins", rtl_sdram, netlist_sdram);
  end

  always begin
    @(rtl_phy or netlist_phy);
    #0.3;
    if (board_rst_n)
      netlist_compare("PHY pins", rtl_phy, netlist_phy);
  end
`endif
