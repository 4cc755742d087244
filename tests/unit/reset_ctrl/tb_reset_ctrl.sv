`timescale 1ns / 1ps

module tb_reset_ctrl;

  `include "unit_check.svh"
  `include "reg_access.svh"

  // clocks, the PHY clock can stop
  logic sys_clk = 0, tx_clk = 0, sdram_clk = 0, rx_clk = 0, usb_clk = 0, res_clk = 0, dac_clk = 0, ref_clk = 0;
  bit   rx_running = 1;

  always #10.0   sys_clk   = ~sys_clk;
  always #4.0    tx_clk    = ~tx_clk;
  always #5.0    sdram_clk = ~sdram_clk;
  always #8.333  usb_clk   = ~usb_clk;
  bit   res_ticking = 1;

  always #10.001 if (res_ticking) res_clk = ~res_clk;
  always #5.0005 dac_clk   = ~dac_clk;
  always #5.0005 ref_clk   = ~ref_clk;
  always #4.001  if (rx_running) rx_clk = ~rx_clk;

  logic board_reset = 1, plla_locked = 0, pllb_locked = 0, pllc_locked = 0, dac_lost = 1;
  logic rst_sys, rst_tx, rst_sdram, rst_rx, rst_usb, rst_res, rst_dac, rst_ref, res_running, phy_clk_present;
  logic [4:0] soft_reset;

  reset_ctrl #(.STABLE_CYCLES(500)) u_resets (
    .board_reset     (board_reset),
    .plla_locked     (plla_locked),
    .pllb_locked     (pllb_locked),
    .pllc_locked     (pllc_locked),
    .sys_clk         (sys_clk),
    .tx_clk          (tx_clk),
    .sdram_clk       (sdram_clk),
    .rx_clk          (rx_clk),
    .usb_clk         (usb_clk),
    .res_clk         (res_clk),
    .dac_clk         (dac_clk),
    .dac_ref_clk     (ref_clk),
    .dac_lost        (dac_lost),
    .soft_reset      (soft_reset),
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

  logic        reg_req = 0, reg_we = 0, reg_ack;
  logic [7:0]  reg_addr = 0;
  logic [31:0] reg_wdata = 0, reg_rdata;
  logic        ptp_valid, ptp_locked;

  sysregs u_sysregs (
    .clk         (sys_clk),
    .rst         (rst_sys),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .dpll_mode   (2'd0),
    .dpll_locked (1'b0),
    .dac_lost    (dac_lost),
    .res_running (res_running),
    .ports_held  (1'b1),
    .ptp_valid   (ptp_valid),
    .ptp_locked  (ptp_locked),
    .soft_reset  (soft_reset)
  );

  // driven and sampled at the falling edge, away from the edge where the registers sample the bus
  `UNIT_REG_ACCESS(reg_access, sys_clk, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata, 0)

  task automatic write_soft_reset(input logic [4:0] domains);
    logic [31:0] unused;
    reg_access(1'b1, 8'h0C, 32'(domains), unused);
  endtask

  // every release falls on an edge of the domain's own clock
  realtime last_edge[8];
  int      release_errors = 0;
  int      releases = 0;

  always @(posedge sys_clk)   last_edge[0] = $realtime;
  always @(posedge tx_clk)    last_edge[1] = $realtime;
  always @(posedge sdram_clk) last_edge[2] = $realtime;
  always @(posedge rx_clk)    last_edge[3] = $realtime;
  always @(posedge usb_clk)   last_edge[4] = $realtime;
  always @(posedge res_clk)   last_edge[5] = $realtime;
  always @(posedge dac_clk)   last_edge[6] = $realtime;
  always @(posedge ref_clk)   last_edge[7] = $realtime;

  task automatic released(input int domain);
    releases++;
    if ($realtime != last_edge[domain]) begin
      release_errors++;
      $display("FAIL %0t: reset %0d released off its clock edge", $time, domain);
    end
  endtask

  always @(negedge rst_sys)   released(0);
  always @(negedge rst_tx)    released(1);
  always @(negedge rst_sdram) released(2);
  always @(negedge rst_rx)    released(3);
  always @(negedge rst_usb)   released(4);
  always @(negedge rst_res)   released(5);
  always @(negedge rst_dac)   released(6);
  always @(negedge rst_ref)   released(7);

  // res_running never during a sys reset, low by the third sys_clk edge after either domain
  // enters reset, high only while both are out of it, and changing only at sys_clk edges
  int running_errors = 0;
  int edge_errors = 0;
  int stale_edges = 0;

  always @(posedge sys_clk or negedge sys_clk)
    if (res_running && rst_sys)
      running_errors++;

  always @(posedge sys_clk) begin
    #0.1;
    stale_edges = res_running && (rst_res || rst_dac) ? stale_edges + 1 : 0;
    if (stale_edges > 3)
      running_errors++;
  end

  always @(posedge res_running)
    if (rst_res || rst_dac)
      running_errors++;

  always @(res_running)
    if (!rst_sys && $realtime != last_edge[0])
      edge_errors++;

  // length of a reset in cycles of its own clock
  task automatic measure(ref logic reset, ref logic clock, input realtime limit, output int cycles);
    realtime start;
    cycles = 0;
    start = $realtime;
    while (!reset && $realtime - start < limit) @(posedge sys_clk);
    while (reset && $realtime - start < limit) begin
      @(posedge clock);
      cycles++;
    end
  endtask

  int cycles;
  realtime start, elapsed;

  initial begin
    #95;
    check(rst_sys && rst_tx && rst_sdram && rst_rx && rst_usb && rst_res && rst_dac && rst_ref,
          "every domain in reset during the board reset");

    // start-up
    plla_locked = 1; pllb_locked = 1; pllc_locked = 1;
    #100;
    board_reset = 0;
    #200;
    check(!rst_sys && !rst_tx && !rst_sdram && !rst_usb && !rst_ref, "PLL A domains, USB and the reference leave reset");
    check(rst_res && rst_dac && !res_running, "res_clk and dac_clk stay in reset while the DAC clock is not proven");
    wait (!rst_rx);
    check(phy_clk_present, "rx_clk leaves reset once the PHY clock is present");
    dac_lost = 0;
    start = $realtime;
    wait (res_running);
    elapsed = $realtime - start;
    check(!rst_res && !rst_dac && elapsed >= 10000.0 && elapsed < 10200.0,
          $sformatf("res_clk and dac_clk released after the stable time (%0.0f ns)", elapsed));

    // board reset mid-run holds res_clk and dac_clk at once
    #1000;
    board_reset = 1;
    #1;
    check(rst_sys && rst_res && rst_dac && !res_running && rst_tx, "board reset asserts every domain asynchronously");
    #200;
    board_reset = 0;
    wait (res_running);
    check(1, "res_clk and dac_clk run again after the board reset");

    // PLL A unlock
    #500;
    plla_locked = 0;
    #1;
    check(rst_sys && rst_tx && rst_sdram && rst_res && !res_running, "PLL A unlock resets its domains and res_clk");
    #300;
    plla_locked = 1;
    wait (res_running);

    // soft resets, one domain each
    #500;
    write_soft_reset(5'b00100);
    measure(rst_tx, tx_clk, 2000.0, cycles);
    check(!rst_sys && !rst_sdram && !rst_res && cycles >= 40 && cycles <= 44,
          $sformatf("SOFT_RESET tx_clk alone, %0d tx_clk cycles (16 sys_clk and the release)", cycles));
    write_soft_reset(5'b01000);
    measure(rst_sdram, sdram_clk, 2000.0, cycles);
    check(!rst_tx && cycles >= 32 && cycles <= 35, $sformatf("SOFT_RESET sdram_clk alone, %0d cycles", cycles));
    write_soft_reset(5'b10000);
    measure(rst_usb, usb_clk, 2000.0, cycles);
    check(!rst_tx && cycles >= 19 && cycles <= 22, $sformatf("SOFT_RESET usb_clk alone, %0d cycles", cycles));
    write_soft_reset(5'b00001);
    measure(rst_rx, rx_clk, 2000.0, cycles);
    check(!rst_usb && cycles >= 40 && cycles <= 44, $sformatf("SOFT_RESET rx_clk alone, %0d cycles", cycles));
    write_soft_reset(5'b00010);
    measure(rst_res, res_clk, 2000.0, cycles);
    check(!rst_rx && !rst_sys && cycles >= 17 && cycles <= 20,
          $sformatf("SOFT_RESET res_clk and dac_clk, %0d res_clk cycles", cycles));
    wait (res_running);

    // res_running waits for the release in res_clk itself
    #500;
    res_ticking = 0;
    write_soft_reset(5'b00010);
    #2000;
    check(rst_res && !res_running, "res_running stays low while res_clk has not released its reset");
    res_ticking = 1;
    wait (res_running);
    check(!rst_res && !rst_dac, "res_running follows the release of both domains");

    // PLL B unlock pulses of 2 ns and 30 ns at every 1 ns of the sys_clk period: both
    // domains reset at once, and res_running falls at a sys_clk edge and returns after the
    // stable time
    for (int width = 2; width <= 30; width += 28)
      for (int phase = 0; phase < 20; phase++) begin
        bit seen_stop = 1'b0;
        @(posedge sys_clk);
        #(phase);
        pllb_locked = 0;
        #0.1;
        check(rst_res && rst_dac, $sformatf("PLL B unlock of %0d ns at %0d ns resets both domains at once",
                                            width, phase));
        #(width - 0.1);
        pllb_locked = 1;
        repeat (4) begin
          @(posedge sys_clk);
          #0.1;
          seen_stop |= !res_running;
        end
        check(seen_stop, $sformatf("PLL B unlock of %0d ns at %0d ns stops res_running", width, phase));
        start = $realtime;
        wait (res_running);
        elapsed = $realtime - start;
        check(elapsed >= 10000.0 && elapsed < 10200.0,
              $sformatf("release %0.0f ns after an unlock of %0d ns at %0d ns", elapsed, width, phase));
        #500;
      end

    // PHY clock lost and back
    #500;
    rx_running = 0;
    start = $realtime;
    wait (rst_rx);
    elapsed = $realtime - start;
    check(elapsed < 1300.0 && !phy_clk_present, $sformatf("PHY clock loss resets rx_clk in %0.0f ns", elapsed));
    #2000;
    rx_running = 1;
    wait (!rst_rx);
    check(1, "rx_clk leaves reset when the PHY clock returns");

    // PLL C unlock
    #300;
    pllc_locked = 0;
    #1;
    check(rst_usb && !rst_tx, "PLL C unlock resets usb_clk alone");
    pllc_locked = 1;
    #300;
    check(!rst_usb, "usb_clk released after PLL C locks");

    // declared loss holds res_clk and dac_clk until the clock has been back for the stable time
    #500;
    dac_lost = 1;
    #100;
    check(rst_res && rst_dac && !res_running, "a declared loss resets res_clk and dac_clk");
    #2000;
    dac_lost = 0;
    start = $realtime;
    wait (res_running);
    elapsed = $realtime - start;
    check(elapsed >= 10000.0 && elapsed < 10200.0, $sformatf("release after the stable time (%0.0f ns)", elapsed));

    check(releases > 30 && release_errors == 0,
          $sformatf("every release on the domain's own clock edge (%0d releases)", releases));
    check(running_errors == 0,
          "res_running never high during a sys_clk reset nor three sys_clk edges into a res_clk or dac_clk reset");
    check(edge_errors == 0, "res_running changes only at sys_clk edges outside a sys_clk reset");

    summary();
    $finish;
  end

  initial begin
    #4ms;
    time_out("time-out");
  end

endmodule
