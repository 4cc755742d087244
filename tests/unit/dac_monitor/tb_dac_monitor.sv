`timescale 1ns / 1ps

module tb_dac_monitor;

  `include "unit_check.svh"
  `include "reg_access.svh"

  // clocks: the DAC reference can change period or stop
  logic sys_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic res_clk = 1'b0;
  logic board_reset = 1'b1;
  logic pllb_locked = 1'b1;
  real  ref_period = 10.0;
  bit   ref_running = 1'b1;

  always #10.0 sys_clk = ~sys_clk;

  initial forever begin
    #(ref_period / 2.0);
    if (ref_running) ref_clk = ~ref_clk;
  end

  always @(posedge ref_clk) res_clk <= ~res_clk;

  // loss detector and reset controller
  logic        rst_sys, rst_tx, rst_sdram, rst_rx, rst_usb, rst_res, rst_dac, rst_ref;
  logic        res_running, phy_clk_present, dac_lost;
  logic        reg_req = 1'b0, reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  reset_ctrl u_resets (
    .board_reset     (board_reset),
    .plla_locked     (1'b1),
    .pllb_locked     (pllb_locked),
    .pllc_locked     (1'b1),
    .sys_clk         (sys_clk),
    .tx_clk          (sys_clk),
    .sdram_clk       (sys_clk),
    .rx_clk          (sys_clk),
    .usb_clk         (sys_clk),
    .res_clk         (res_clk),
    .dac_clk         (ref_clk),
    .dac_ref_clk     (ref_clk),
    .dac_lost        (dac_lost),
    .soft_reset      (5'd0),
    .rst_sys         (rst_sys),
    .rst_tx          (rst_tx),
    .rst_sdram       (rst_sdram),
    .rst_rx          (rst_rx),
    .rst_usb         (rst_usb),
    .rst_res         (rst_res),
    .rst_dac         (rst_dac),
    .rst_ref         (rst_ref),
    .res_running     (res_running),
    .phy_clk_present (phy_clk_present)
  );

  dac_monitor u_dac_monitor (
    .ref_clk   (ref_clk),
    .ref_rst   (rst_ref),
    .clk       (sys_clk),
    .rst       (rst_sys),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .dac_lost  (dac_lost)
  );

  `UNIT_REG_ACCESS(bus, sys_clk, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata, 0)

  // time from an event to the loss flag, in ns
  task automatic time_to_loss(input realtime limit, output realtime elapsed);
    realtime start;
    start = $realtime;
    while (!dac_lost && $realtime - start < limit) @(posedge sys_clk);
    elapsed = $realtime - start;
  endtask

  // res_clk and dac_clk never leave reset while the clock is lost, and res_running, which
  // changes only at sys_clk edges, is low from the third edge after their reset
  logic [3:0] lost_before = '0;
  realtime    found_time = 0.0;

  always @(posedge sys_clk) begin
    if (lost_before[1:0] == 2'b11 && dac_lost && !(rst_res && rst_dac))
      check(1'b0, "res_clk domain running during a declared loss");
    if (lost_before == 4'b1111 && dac_lost && res_running)
      check(1'b0, "res_running high during a declared loss");
    lost_before <= {lost_before[2:0], dac_lost};
  end

  always @(negedge dac_lost)
    found_time = $realtime;

  realtime elapsed, worst, clear_time, release_time;
  logic [31:0] value;
  int stops;

  initial begin
    #100;
    board_reset = 1'b0;

    // start-up: loss until one good measurement, release 100 us later
    wait (!dac_lost);
    clear_time = $realtime;
    check(clear_time < 4000.0, $sformatf("first good measurement clears the loss (%0.0f ns)", clear_time));
    check(rst_res && !res_running, "res_clk held in reset right after the clock is found");
    wait (res_running);
    release_time = $realtime - clear_time;
    check(release_time >= 100000.0 && release_time < 100200.0,
          $sformatf("res_clk released 100 us after the clock is found (%0.0f ns)", release_time));
    check(!rst_res && !rst_dac, "res_clk and dac_clk out of reset");

    // stops at many phases: loss within 1.2 us, well inside the specification's 10 us
    worst = 0.0;
    for (stops = 0; stops < 12; stops++) begin
      #(1000.0 + 7.3 * stops);
      ref_running = 1'b0;
      time_to_loss(20000.0, elapsed);
      if (elapsed > worst) worst = elapsed;
      @(posedge sys_clk);
      @(posedge sys_clk);
      check(rst_res && rst_dac, "a loss holds res_clk and dac_clk in reset");
      repeat (3) @(posedge sys_clk);
      #1;
      check(!res_running, "res_running low by the third sys_clk edge after the reset of res_clk");
      ref_running = 1'b1;
      wait (!dac_lost);
    end
    check(worst < 1200.0, $sformatf("stopped clock detected within 1.2 us (worst %0.0f ns)", worst));

    bus(1'b0, 8'h04, '0, value);
    check(value == 32'd12, $sformatf("LOSS_COUNT counts each loss (%0d)", value));
    bus(1'b1, 8'h04, '0, value);
    bus(1'b0, 8'h04, '0, value);
    check(value == 32'd0, "LOSS_COUNT clears when written");

    // the clock back: released only after 100 us of presence
    wait (res_running);
    release_time = $realtime - found_time;
    check(release_time >= 100000.0 && release_time < 100200.0,
          $sformatf("release 100 us after the clock returns (%0.0f ns)", release_time));

    // rate window: +-100 ppm and +-8 % are kept, +-12 % is a loss within 10 us
    ref_period = 10.0 / 1.0001;
    #20000;
    ref_period = 10.0 / 0.9999;
    #20000;
    check(!dac_lost, "+-100 ppm is no loss");
    ref_period = 10.0 / 1.08;
    #20000;
    check(!dac_lost, "+8 % is no loss");
    ref_period = 10.0 / 0.92;
    #20000;
    check(!dac_lost, "-8 % is no loss");
    bus(1'b0, 8'h08, '0, value);
    check(value >= 138 && value <= 140, $sformatf("PERIOD reads the last measurement at -8 %% (%0d)", value));

    ref_period = 10.0 / 1.12;
    time_to_loss(20000.0, elapsed);
    check(dac_lost && elapsed < 10000.0, $sformatf("+12 %% is a loss within 10 us (%0.0f ns)", elapsed));
    ref_period = 10.0;
    wait (!dac_lost);
    #3000;
    ref_period = 10.0 / 0.88;
    time_to_loss(20000.0, elapsed);
    check(dac_lost && elapsed < 10000.0, $sformatf("-12 %% is a loss within 10 us (%0.0f ns)", elapsed));
    ref_period = 10.0;
    wait (!dac_lost);

    // a short PLL B unlock resets res_clk and dac_clk at once and for 100 us
    wait (res_running);
    #1000;
    pllb_locked = 1'b0;
    #1;
    check(rst_res && rst_dac, "PLL B unlock asserts the resets asynchronously");
    repeat (3) @(posedge sys_clk);
    #1;
    check(!res_running, "res_running low by the third sys_clk edge after a PLL B unlock");
    #300;
    pllb_locked = 1'b1;
    clear_time = $realtime;
    wait (res_running);
    release_time = $realtime - clear_time;
    check(!dac_lost && release_time >= 100000.0 && release_time < 100200.0,
          $sformatf("a 300 ns unlock holds the domains for 100 us without a loss (%0.0f ns)", release_time));

    summary();
    $finish;
  end

  initial begin
    #5ms;
    time_out("time-out");
  end

endmodule
