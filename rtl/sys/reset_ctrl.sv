module reset_ctrl #(
  // 100 us of sys_clk with the DAC clock present and PLL B locked
  parameter int STABLE_CYCLES      = 5000,
  // 1 us of sys_clk without an edge of the divided PHY clock
  parameter int PHY_TIMEOUT_CYCLES = 50,
  parameter int PHY_PRESENT_EDGES  = 16
) (
  input  logic       board_reset,
  input  logic       plla_locked,
  input  logic       pllb_locked,
  input  logic       pllc_locked,

  input  logic       sys_clk,
  input  logic       tx_clk,
  input  logic       sdram_clk,
  input  logic       rx_clk,
  input  logic       usb_clk,
  input  logic       res_clk,
  input  logic       dac_clk,
  input  logic       dac_ref_clk,

  input  logic       dac_lost,
  input  logic [4:0] soft_reset,

  output logic       rst_sys,
  output logic       rst_tx,
  output logic       rst_sdram,
  output logic       rst_rx,
  output logic       rst_usb,
  output logic       rst_res,
  output logic       rst_dac,
  output logic       rst_ref,
  output logic       res_running,
  output logic       phy_clk_present
);

  // PLL A domains
  reset_sync u_sys (
    .clk         (sys_clk),
    .async_reset (board_reset | ~plla_locked),
    .rst         (rst_sys)
  );

  reset_sync u_tx (
    .clk         (tx_clk),
    .async_reset (rst_sys | soft_reset[2]),
    .rst         (rst_tx)
  );

  reset_sync u_sdram (
    .clk         (sdram_clk),
    .async_reset (rst_sys | soft_reset[3]),
    .rst         (rst_sdram)
  );

  // USB bridge clock through PLL C
  reset_sync u_usb (
    .clk         (usb_clk),
    .async_reset (rst_sys | soft_reset[4] | ~pllc_locked),
    .rst         (rst_usb)
  );

  // PHY receive clock presence, watched from sys_clk through a divide by 16
  localparam int GAP_W      = $clog2(PHY_TIMEOUT_CYCLES + 1);
  localparam int PRESENCE_W = $clog2(PHY_PRESENT_EDGES + 1);

  logic                  rst_rx_divider;
  logic [3:0]            rx_divider;
  (* async_reg = "true" *) logic [1:0] rx_monitor_sync;
  logic                  rx_monitor_seen;
  logic                  rx_edge;
  logic [GAP_W-1:0]      rx_gap;
  logic [PRESENCE_W-1:0] rx_edges;

  reset_sync u_rx_divider (
    .clk         (rx_clk),
    .async_reset (rst_sys),
    .rst         (rst_rx_divider)
  );

  always_ff @(posedge rx_clk or posedge rst_rx_divider)
    if (rst_rx_divider)
      rx_divider <= '0;
    else
      rx_divider <= rx_divider + 4'd1;

  assign rx_edge = rx_monitor_sync[1] != rx_monitor_seen;

  always_ff @(posedge sys_clk or posedge rst_sys)
    if (rst_sys) begin
      rx_monitor_sync <= 2'b00;
      rx_monitor_seen <= 1'b0;
      rx_gap          <= '0;
      rx_edges        <= '0;
      phy_clk_present <= 1'b0;
    end else begin
      rx_monitor_sync <= {rx_monitor_sync[0], rx_divider[3]};
      rx_monitor_seen <= rx_monitor_sync[1];

      if (rx_edge)
        rx_gap <= '0;
      else if (rx_gap != GAP_W'(PHY_TIMEOUT_CYCLES))
        rx_gap <= rx_gap + 1'b1;

      if (rx_gap == GAP_W'(PHY_TIMEOUT_CYCLES))
        rx_edges <= '0;
      else if (rx_edge && rx_edges != PRESENCE_W'(PHY_PRESENT_EDGES))
        rx_edges <= rx_edges + 1'b1;

      phy_clk_present <= rx_edges == PRESENCE_W'(PHY_PRESENT_EDGES) &&
                         rx_gap != GAP_W'(PHY_TIMEOUT_CYCLES);
    end

  reset_sync u_rx (
    .clk         (rx_clk),
    .async_reset (rst_sys | soft_reset[0] | ~phy_clk_present),
    .rst         (rst_rx)
  );

  // res_clk and dac_clk sequence
  // res_hold is set by every cause in sys_clk and clears only after the DAC
  // clock has been present and PLL B locked for STABLE_CYCLES. An unlock of
  // PLL B also resets both domains directly, because sys_clk may miss a short one.
  // sys_clk logic sees the unlock and the state of both domains only through
  // clear_sync, whose outputs change at sys_clk edges.
  localparam int STABLE_W = $clog2(STABLE_CYCLES + 1);

  logic                pllb_unlocked;
  logic [STABLE_W-1:0] stable_count;
  logic                res_hold;
  logic                res_stopped;

  clear_sync u_pllb_unlocked (
    .clk         (sys_clk),
    .rst         (rst_sys),
    .async_clear (~pllb_locked),
    .pending     (),
    .clear       (pllb_unlocked)
  );

  always_ff @(posedge sys_clk or posedge rst_sys)
    if (rst_sys) begin
      stable_count <= '0;
      res_hold     <= 1'b1;
    end else begin
      if (dac_lost || pllb_unlocked)
        stable_count <= '0;
      else if (stable_count != STABLE_W'(STABLE_CYCLES))
        stable_count <= stable_count + 1'b1;

      res_hold <= soft_reset[1] || dac_lost || pllb_unlocked ||
                  stable_count != STABLE_W'(STABLE_CYCLES);
    end

  reset_sync u_res (
    .clk         (res_clk),
    .async_reset (res_hold | ~pllb_locked),
    .rst         (rst_res)
  );

  reset_sync u_dac (
    .clk         (dac_clk),
    .async_reset (res_hold | ~pllb_locked),
    .rst         (rst_dac)
  );

  clear_sync u_res_running (
    .clk         (sys_clk),
    .rst         (rst_sys),
    .async_clear (res_hold | ~pllb_locked | rst_res | rst_dac),
    .pending     (),
    .clear       (res_stopped)
  );

  assign res_running = ~res_stopped;

  // DAC reference clock, for the loss detector divider only
  reset_sync u_ref (
    .clk         (dac_ref_clk),
    .async_reset (rst_sys),
    .rst         (rst_ref)
  );

endmodule
