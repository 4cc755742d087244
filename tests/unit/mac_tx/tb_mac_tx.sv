`timescale 1ns/1fs

module tb_mac_tx;

  localparam logic [7:0] TX_STATUS    = rpd_regs_pkg::TX_STATUS_OFFSET;
  localparam logic [7:0] TX_LENGTH    = rpd_regs_pkg::TX_LENGTH_OFFSET;
  localparam logic [7:0] TX_START     = rpd_regs_pkg::TX_START_OFFSET;
  localparam logic [7:0] TX_TS_SEC_HI = rpd_regs_pkg::TX_TS_SEC_HI_OFFSET;
  localparam logic [7:0] TX_TS_SEC_LO = rpd_regs_pkg::TX_TS_SEC_LO_OFFSET;
  localparam logic [7:0] TX_TS_NS     = rpd_regs_pkg::TX_TS_NS_OFFSET;
  localparam logic [7:0] TX_FRAMES    = rpd_regs_pkg::TX_FRAMES_OFFSET;
  localparam logic [7:0] PHY_CONTROL  = rpd_regs_pkg::PHY_CONTROL_OFFSET;
  localparam logic [7:0] MDIO_COMMAND = rpd_regs_pkg::MDIO_COMMAND_OFFSET;
  localparam logic [7:0] MDIO_STATUS  = rpd_regs_pkg::MDIO_STATUS_OFFSET;
  localparam logic [7:0] TX_REJECTS   = rpd_regs_pkg::TX_REJECTS_OFFSET;
  localparam logic [7:0] TX_DATA      = rpd_regs_pkg::TX_DATA_OFFSET;
  localparam int PHY_RESET_CYCLES = 500000;
  localparam int PHY_ADDRESS = 1;

`define CHECK_NAMED
`define CHECK_QUIET
`define CHECK_FAILURES_SHOWN 10
`define CHECK_TIME_NS
  `include "unit_check.svh"

  // clocks from one VCO: tx_clk90 trails tx_clk by 2 ns, and the edges repeat every 40 ns
  logic sys_clk = 1'b0, tx_clk = 1'b0, tx_clk90 = 1'b0;

  always #10.0 sys_clk = ~sys_clk;

  // The bench drives sys_clk inputs at the falling edge of sys_clk, which no tx_clk edge meets,
  // and ends a tx_clk reset TX_SKEW after a tx_clk edge, where no edge of either clock falls.
  localparam realtime TX_SKEW = 1.0;

  initial begin
    #6.0;
    forever #4.0 tx_clk = ~tx_clk;
  end
  always @(tx_clk) tx_clk90 <= #2.0 tx_clk;

  logic rst_sys = 1'b1, rst_tx = 1'b1;
  logic tx_reset_request = 1'b0;

  // A tx_clk reset alone is requested by a sys_clk register, SOFT_RESET bit 2, and begins 0.5 to
  // 7.5 ns after the sys_clk edge that sets the request. The request ends before the reset does.
  task automatic tx_reset_begin();
    @(negedge sys_clk);
    tx_reset_request = 1'b1;
    @(posedge sys_clk);
    #(real'($urandom_range(7)) + 0.5);
    u_monitor.excuse_until = $realtime + 8.0;
    rst_tx = 1'b1;
  endtask

  task automatic tx_reset_end();
    @(negedge sys_clk);
    tx_reset_request = 1'b0;
    @(posedge tx_clk);
    #(TX_SKEW);
    rst_tx = 1'b0;
  endtask

  // 1588 clock: the value taken at a sys_clk edge at time t is tod_base_ns + t
  longint      tod_base_ns = 64'd1_700_000_000 * 64'd1_000_000_000 + 64'd123_456_789;
  logic [47:0] tod_sec;
  logic [29:0] tod_ns;

  function automatic longint tod_at(input realtime t);
    return tod_base_ns + longint'(t);
  endfunction

  always @(posedge sys_clk) begin
    longint now;
    now = tod_at($realtime);
    tod_sec <= 48'(now / 64'd1_000_000_000);
    tod_ns  <= 30'(now % 64'd1_000_000_000);
  end

  logic        reg_req = 1'b0, reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        txc, tx_ctl, mdc, mdio_out, mdio_enable, phy_rst_n;
  logic [3:0]  txd;
  logic        phy_int_n = 1'b1;
  wire         mdio;

  mac_tx dut (
    .sys_clk     (sys_clk),
    .rst_sys     (rst_sys),
    .tx_clk      (tx_clk),
    .rst_tx      (rst_tx),
    .tx_reset_request (tx_reset_request),
    .tx_clk90    (tx_clk90),
    .tod_sec     (tod_sec),
    .tod_ns      (tod_ns),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .txc         (txc),
    .txd         (txd),
    .tx_ctl      (tx_ctl),
    .mdc         (mdc),
    .mdio_out    (mdio_out),
    .mdio_enable (mdio_enable),
    .mdio_in     (mdio),
    .phy_rst_n   (phy_rst_n),
    .phy_int_n   (phy_int_n)
  );

  rgmii_tx_monitor u_monitor (.txc(txc), .txd(txd), .tx_ctl(tx_ctl));

  // PHY management model, clause 22, at PHY address 1
  // The PHY samples MDIO at the rising edge of MDC and drives read data 50 to 250 ns after it.
  logic        phy_drive = 1'b0;
  logic        phy_out = 1'b1;
  logic [15:0] phy_registers [32];
  int          transactions = 0;
  int          mdc_periods = 0;
  realtime     last_mdc_rise = 0.0;
  realtime     last_mdc_fall = 0.0;

  assign mdio = mdio_enable ? mdio_out : phy_drive ? phy_out : 1'b1;

  task automatic phy_registers_reset();
    foreach (phy_registers[i])
      phy_registers[i] = 16'(i * 16'h0101);
    phy_registers[2] = 16'h0141;
    phy_registers[3] = 16'h0dd1;
  endtask

  initial phy_registers_reset();

  always @(negedge phy_rst_n) begin
    phy_registers_reset();
    phy_drive = 1'b0;
  end

  always @(mdio_enable, phy_drive)
    check(!(mdio_enable === 1'b1 && phy_drive), "mdio_timing", "station and PHY drive MDIO together");

  always @(mdio_out)
    if (mdio_enable === 1'b1)
      check(mdc === 1'b0, "mdio_timing", "station changed MDIO while MDC was high");

  always @(posedge mdc) begin
    if (last_mdc_rise > 0.0)
      check($realtime - last_mdc_rise >= 400.0, "mdio_timing",
            $sformatf("MDC period %0.1f ns, under 400 ns", $realtime - last_mdc_rise));
    check($realtime - last_mdc_fall >= 160.0, "mdio_timing", "MDC low for under 160 ns");
    last_mdc_rise = $realtime;
    mdc_periods++;
  end

  // a sys_clk reset may cut MDC short
  bit mdc_cut = 1'b0;

  always @(negedge mdc) begin
    check($realtime - last_mdc_rise >= 160.0 || mdc_cut, "mdio_timing", "MDC high for under 160 ns");
    last_mdc_fall = $realtime;
  end

  initial begin
    forever begin
      logic [63:0] bits;
      int count;
      int ones;
      ones = 0;
      // preamble of at least 32 ones, then the start 01
      do begin
        @(posedge mdc);
        if (mdio === 1'b1)
          ones++;
        else if (mdio === 1'b0 && ones >= 32)
          break;
        else
          ones = 0;
      end while (1);
      @(posedge mdc);
      check(mdio === 1'b1, "mdio_frame", "start bits are not 01");
      bits = '0;
      for (count = 0; count < 12; count++) begin
        @(posedge mdc);
        bits = {bits[62:0], mdio};
      end
      begin
        logic [1:0] operation;
        logic [4:0] phy, register;
        bit respond;
        operation = bits[11:10];
        phy = bits[9:5];
        register = bits[4:0];
        respond = phy_rst_n === 1'b1 && int'(phy) == PHY_ADDRESS;
        transactions++;
        check(operation == 2'b10 || operation == 2'b01, "mdio_frame", $sformatf("operation %b", operation));
        if (operation == 2'b01) begin
          logic [17:0] rest;
          for (count = 0; count < 18; count++) begin
            @(posedge mdc);
            rest = {rest[16:0], mdio};
          end
          check(rest[17:16] == 2'b10, "mdio_frame", $sformatf("write turnaround %b", rest[17:16]));
          if (respond)
            phy_registers[register] = rest[15:0];
        end else begin
          logic [15:0] value;
          value = phy_registers[register];
          // first turnaround bit is released by both, the second is driven low by the PHY
          @(posedge mdc);
          check(mdio_enable === 1'b0, "mdio_frame", "station drives MDIO in the read turnaround");
          if (respond) begin
            #($urandom_range(250, 50));
            phy_drive = 1'b1;
            phy_out = 1'b0;
          end
          for (count = 15; count >= 0; count--) begin
            @(posedge mdc);
            if (respond) begin
              #($urandom_range(250, 50));
              phy_out = value[count];
            end
          end
          @(posedge mdc);
          check(mdio_enable === 1'b0, "mdio_frame", "station drives MDIO in a read data bit");
          #($urandom_range(250, 50));
          phy_drive = 1'b0;
        end
      end
    end
  end

  // register master

  // Sampled 1 ns after the rising edge, because the bench moves its request at the falling edge
  // in the cycle where it sees the acknowledge.
  always @(posedge sys_clk) begin
    #1.0;
    if (reg_ack === 1'b1)
      check(reg_req === 1'b1 && !rst_sys, "window_protocol", "acknowledge without a request or in reset");
  end

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int cycles = 0;
    @(negedge sys_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    do begin
      @(negedge sys_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 200);
    check(reg_ack === 1'b1, "window_protocol", $sformatf("no acknowledge at %02x", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_we  = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
    check(!$isunknown(data), "window_protocol", $sformatf("read of %02x returns %h", addr, data));
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(addr, value);
    check(value == expected, "registers", $sformatf("%s reads %08x, expected %08x", name, value, expected));
  endtask

  // frames

  byte unsigned buffer[192];
  int           frames_sent = 0;
  int           frames_checked = 0;
  int           stamp_error_count[int];
  real          stamp_error_sum = 0.0;
  int           stamps = 0;
  int           last_stamp_error = 0;

  task automatic fill_buffer(input int length);
    foreach (buffer[i])
      buffer[i] = 8'($urandom);
    for (int w = 0; w < 48; w++)
      reg_write(TX_DATA + 8'(4 * w), {buffer[4 * w], buffer[4 * w + 1], buffer[4 * w + 2], buffer[4 * w + 3]});
    reg_write(TX_LENGTH, 32'(length));
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(TX_STATUS, status);
      polls++;
    end while (status[0] && polls < 2000);
    check(!status[0], "frame", $sformatf("%s: still busy after %0d polls", what, polls));
    check(status[1], "timestamp", $sformatf("%s: timestamp not valid when busy cleared (TX_STATUS %08x)", what, status));
  endtask

  // the frame just sent against the buffer, its timing and its timestamp
  task automatic check_frame(input int length, input realtime start_ack, input string what);
    byte unsigned payload[$];
    byte unsigned expected[$];
    logic [31:0] high, low, ns;
    longint stamp, reference;
    int error_ns;
    int index = frames_checked;
    bit arrived;
    u_monitor.wait_frames(frames_checked + 1, 20000.0, arrived);
    check(arrived, "frame", $sformatf("%s: no frame at the pins", what));
    if (!arrived)
      return;
    frames_checked++;
    for (int i = 0; i < length; i++)
      payload.push_back(buffer[i]);
    u_monitor.expected_frame(payload, expected);
    check(u_monitor.frames[index].data == expected, "frame",
          $sformatf("%s: %0d bytes at the pins differ from the %0d expected", what, u_monitor.frames[index].data.size(),
                    expected.size()));
    check(u_monitor.frames[index].fcs_ok, "frame", $sformatf("%s: FCS wrong", what));
    // the preamble must start 0.1 to 1.5 us after the start, 64 ns before the first byte after the SFD
    check(u_monitor.frames[index].start_ns - 64.0 - start_ack >= 100.0
          && u_monitor.frames[index].start_ns - 64.0 - start_ack <= 1500.0, "frame",
          $sformatf("%s: preamble %0.1f ns after the start", what, u_monitor.frames[index].start_ns - 64.0 - start_ack));

    reg_read(TX_TS_SEC_HI, high);
    reg_read(TX_TS_SEC_LO, low);
    reg_read(TX_TS_NS, ns);
    check(high[31:16] == 0 && ns < 1_000_000_000, "timestamp", $sformatf("%s: timestamp %08x %08x %08x", what, high, low, ns));
    stamp = longint'({high[15:0], low}) * 64'd1_000_000_000 + longint'(ns);
    reference = tod_at(u_monitor.frames[index].start_ns);
    error_ns = int'(stamp - reference);
    check(error_ns inside {-5, -1, 3, 7, 11}, "timestamp",
          $sformatf("%s: timestamp %0d ns from the pins, expected one of -5, -1, 3, 7, 11", what, error_ns));
    stamp_error_count[error_ns] = stamp_error_count.exists(error_ns) ? stamp_error_count[error_ns] + 1 : 1;
    stamp_error_sum += real'(error_ns);
    stamps++;
    last_stamp_error = error_ns;
  endtask

  task automatic send_frame(input int length, input string what, input bit check_result = 1'b1);
    logic [31:0] previous, after;
    realtime start_ack;
    reg_read(TX_FRAMES, previous);
    reg_write(TX_START, 32'd1);
    start_ack = $realtime;
    wait_idle(what);
    reg_read(TX_FRAMES, after);
    check(after == previous + 1, "counters", $sformatf("%s: TX_FRAMES %0d after %0d", what, after, previous));
    if (check_result)
      check_frame(length, start_ack, what);
  endtask

  // scenarios

  task automatic reset_values();
    logic [31:0] value;
    expect_register(TX_STATUS, 32'h4, "TX_STATUS with tx_clk in reset");
    rst_tx = 1'b0;
    repeat (6) @(negedge sys_clk);
    expect_register(TX_STATUS, 32'h0, "TX_STATUS");
    expect_register(TX_LENGTH, 32'h0, "TX_LENGTH");
    expect_register(TX_TS_SEC_HI, 32'h0, "TX_TS_SEC_HI");
    expect_register(TX_TS_SEC_LO, 32'h0, "TX_TS_SEC_LO");
    expect_register(TX_TS_NS, 32'h0, "TX_TS_NS");
    expect_register(TX_FRAMES, 32'h0, "TX_FRAMES");
    expect_register(PHY_CONTROL, 32'h100, "PHY_CONTROL in the PHY reset");
    expect_register(MDIO_COMMAND, 32'h0, "MDIO_COMMAND");
    expect_register(MDIO_STATUS, 32'h0, "MDIO_STATUS");
    expect_register(TX_REJECTS, 32'h0, "TX_REJECTS");
    reg_write(TX_LENGTH, 32'h1ff);
    expect_register(TX_LENGTH, 32'hff, "TX_LENGTH after writing 0x1ff");
    reg_write(TX_DATA, 32'h1234_5678);
    expect_register(TX_DATA, 32'h0, "TX_DATA");
    reg_write(8'h2c, 32'hffff_ffff);
    expect_register(8'h2c, 32'h0, "unused offset 0x2c");
  endtask

  task automatic frames();
    int lengths[] = '{14, 15, 59, 60, 61, 63, 64, 100, 191, 192};
    foreach (lengths[i]) begin
      fill_buffer(lengths[i]);
      send_frame(lengths[i], $sformatf("frame of %0d bytes", lengths[i]));
    end
    for (int i = 0; i < 30; i++) begin
      int length = $urandom_range(192, 14);
      fill_buffer(length);
      send_frame(length, $sformatf("random frame %0d of %0d bytes", i, length));
    end
  endtask

  // the buffer and length cannot change under a frame in flight
  task automatic busy_rules();
    logic [31:0] status;
    realtime start_ack;
    byte unsigned saved[192];
    fill_buffer(120);
    saved = buffer;
    reg_write(TX_START, 32'd1);
    start_ack = $realtime;
    reg_read(TX_STATUS, status);
    check(status[1:0] == 2'b01, "frame", $sformatf("TX_STATUS %08x right after the start", status));
    reg_write(TX_LENGTH, 32'd20);
    reg_write(TX_START, 32'd1);
    for (int w = 0; w < 6; w++)
      reg_write(TX_DATA + 8'(4 * w), 32'($urandom));
    reg_read(TX_STATUS, status);
    check(status[0] == 1'b1, "frame", "busy cleared early, so the writes under busy were not tested");
    wait_idle("frame with writes while busy");
    check_frame(120, start_ack, "frame with writes while busy");
    expect_register(TX_LENGTH, 32'd120, "TX_LENGTH after a write while busy");
    expect_register(TX_REJECTS, 32'd1, "TX_REJECTS after a start while busy");
    buffer = saved;
    send_frame(120, "frame resent from the buffer left by the writes while busy");
  endtask

  task automatic rejects();
    int previous = frames_checked;
    reg_write(TX_REJECTS, 32'd0);
    fill_buffer(13);
    reg_write(TX_START, 32'd1);
    reg_write(TX_LENGTH, 32'd193);
    reg_write(TX_START, 32'd1);
    reg_write(TX_LENGTH, 32'd0);
    reg_write(TX_START, 32'd1);
    reg_write(TX_LENGTH, 32'd60);
    reg_write(TX_START, 32'd0);
    repeat (200) @(negedge sys_clk);
    expect_register(TX_REJECTS, 32'd3, "TX_REJECTS after three bad lengths and a write of 0");
    expect_register(TX_STATUS, 32'd2, "TX_STATUS after rejected starts, timestamp still valid");
    check(u_monitor.frame_count == previous, "frame", "a rejected start sent a frame");
    reg_write(TX_REJECTS, 32'd0);
    expect_register(TX_REJECTS, 32'd0, "TX_REJECTS after it was written");
  endtask

  // the latched time crosses a second, so the latency is subtracted with a borrow
  task automatic seconds_borrow();
    realtime start_ack;
    fill_buffer(60);
    reg_write(TX_START, 32'd1);
    start_ack = $realtime;
    @(u_monitor.sfd_seen);
    #0.5;
    tod_base_ns = 64'd1_700_000_100 * 64'd1_000_000_000 - longint'(u_monitor.sfd_ns + 6.0) - 10;
    wait_idle("frame across a second");
    check_frame(60, start_ack, "frame across a second");
    begin
      logic [31:0] low;
      reg_read(TX_TS_SEC_LO, low);
      check(low == 32'(64'd1_700_000_099), "timestamp", $sformatf("seconds %0d, expected 1700000099 after the borrow", low));
    end
  endtask

  // tx_clk reset alone in mid-frame; starts are tried every third cycle from the reset on,
  // beginning at the given phase
  int first_cycle_hits = 0;
  realtime clear_fall_ns = 0.0;
  realtime accept_ns = 0.0;
  bit clear_before = 1'b0;

  // Sampled 1 ns after the falling edge, once the bench's drives of that edge have settled, so
  // both values are those that the next rising edge takes.
  always @(negedge sys_clk) begin
    #1.0;
    if (clear_before && dut.tx_clear === 1'b0)
      clear_fall_ns = $realtime;
    if (dut.start_accept === 1'b1)
      accept_ns = $realtime;
    clear_before = dut.tx_clear === 1'b1;
  end

  task automatic reset_tx_mid_frame(input int phase);
    logic [31:0] frames_before, rejects_before, rejects_after, value;
    int attempts = 0;
    bit accepted = 1'b0;
    realtime start_ack;
    int cut_index;
    fill_buffer(192);
    reg_read(TX_FRAMES, frames_before);
    reg_read(TX_REJECTS, rejects_before);
    reg_write(TX_START, 32'd1);
    @(u_monitor.sfd_seen);
    cut_index = u_monitor.frame_count;
    #(8.0 * real'($urandom_range(80, 20)) + real'($urandom_range(7)));
    tx_reset_begin();
    #0.01;
    check(tx_ctl === 1'b0, "tx_reset", "TX_CTL still high after the tx_clk reset began");

    // the reset lasts as long as a SOFT_RESET, 16 sys_clk cycles, and ends at a tx_clk edge
    fork
      begin
        repeat (15) @(negedge sys_clk);
        tx_reset_end();
      end
      begin
        repeat (phase) @(negedge sys_clk);
        while (!accepted && attempts < 40) begin
          @(negedge sys_clk);
          reg_req   = 1'b1;
          reg_we    = 1'b1;
          reg_addr  = TX_START;
          reg_wdata = 32'd1;
          wait (reg_ack === 1'b1);
          @(negedge sys_clk);
          reg_req = 1'b0;
          reg_we  = 1'b0;
          attempts++;
          #1.0;
          accepted = dut.busy === 1'b1;
        end
        start_ack = $realtime;
      end
    join
    check(accepted, "tx_reset", "no TX_START accepted after the tx_clk reset");
    if (accepted && accept_ns == clear_fall_ns)
      first_cycle_hits++;
    reg_read(TX_REJECTS, rejects_after);
    check(rejects_after == rejects_before + attempts - 1, "tx_reset",
          $sformatf("TX_REJECTS rose by %0d for %0d starts during the reset, one of them accepted",
                    rejects_after - rejects_before, attempts));

    // the cut frame and the one after the reset
    wait_idle("frame started after the tx_clk reset");
    check(u_monitor.frame_count >= cut_index + 1, "tx_reset", "cut frame not seen at the pins");
    if (u_monitor.frame_count >= cut_index + 1) begin
      check(!u_monitor.frames[cut_index].fcs_ok, "tx_reset", "the cut frame carries a good FCS");
      check(u_monitor.frames[cut_index].data.size() < 196, "tx_reset",
            $sformatf("the cut frame has %0d bytes", u_monitor.frames[cut_index].data.size()));
    end
    frames_checked = cut_index + 1;
    check_frame(192, start_ack, "frame started in the first cycles after the tx_clk reset");
    reg_read(TX_FRAMES, value);
    check(value == frames_before + 1, "tx_reset",
          $sformatf("TX_FRAMES %0d after a cut frame and a good one, %0d before", value, frames_before));
    repeat (2000) @(negedge sys_clk);
    check(u_monitor.frame_count == cut_index + 2, "tx_reset", "the cut frame was sent again");
  endtask

  // tx_clk reset in the cycles in which the end of a frame reaches sys_clk: the frame counts in
  // TX_FRAMES only if its end was taken while the transmitter was out of reset
  int ends_taken = 0;

  // sampled after the request that the bench sets at the same falling edge
  always @(negedge sys_clk) begin
    #1.0;
    if (dut.done_event === 1'b1 && dut.tx_clear === 1'b0)
      ends_taken++;
  end

  task automatic reset_tx_at_frame_end();
    int coincident = 0;
    for (int k = 0; k < 8; k++) begin
      logic [31:0] frames_before, frames_after, status;
      int taken_before;
      fill_buffer(60);
      reg_read(TX_FRAMES, frames_before);
      reg_write(TX_START, 32'd1);
      taken_before = ends_taken;
      @(u_monitor.frame_end);
      repeat (k) @(posedge sys_clk);
      @(negedge sys_clk);
      tx_reset_request = 1'b1;
      if (dut.done_event === 1'b1)
        coincident++;
      @(posedge sys_clk);
      #1.0;
      u_monitor.excuse_until = $realtime + 8.0;
      rst_tx = 1'b1;
      repeat (15) @(negedge sys_clk);
      tx_reset_end();
      wait (dut.tx_clear === 1'b0);
      repeat (4) @(negedge sys_clk);
      reg_read(TX_FRAMES, frames_after);
      check(frames_after - frames_before == ends_taken - taken_before, "tx_reset",
            $sformatf("reset %0d cycles after the frame end: TX_FRAMES rose by %0d, %0d ends taken out of reset", k,
                      frames_after - frames_before, ends_taken - taken_before));
      reg_read(TX_STATUS, status);
      check(status == 0, "tx_reset", $sformatf("TX_STATUS %08x after a reset at the frame end", status));
    end
    check(coincident > 0, "tx_reset", "no reset met the cycle in which the end of a frame is taken");
    frames_checked = u_monitor.frame_count;
  endtask

  // status bits during a tx_clk reset
  task automatic reset_tx_status();
    logic [31:0] status;
    realtime released;
    fill_buffer(100);
    send_frame(100, "frame before the status check");
    tx_reset_begin();
    repeat (3) @(negedge sys_clk);
    reg_read(TX_STATUS, status);
    check(status == 32'h4, "tx_reset", $sformatf("TX_STATUS %08x in a tx_clk reset, timestamp valid must clear", status));
    tx_reset_end();
    released = $realtime;
    wait (dut.tx_clear === 1'b0);
    check($realtime - released <= 3.0 * 20.0 + 16.0, "tx_reset",
          $sformatf("TX_STATUS bit 2 cleared %0.1f ns after the tx_clk reset ended", $realtime - released));
  endtask

  // MDIO
  task automatic mdio_transaction(input bit read, input int phy, input int register, input logic [15:0] data,
                                  output logic [31:0] status);
    realtime start;
    int periods;
    reg_write(MDIO_COMMAND, {5'd0, read, 5'(phy), 5'(register), data});
    start = $realtime;
    periods = mdc_periods;
    do reg_read(MDIO_STATUS, status); while (status[16]);
    check($realtime - start >= 64.0 * 480.0 - 100.0 && $realtime - start <= 64.0 * 480.0 + 300.0, "mdio_timing",
          $sformatf("transaction lasted %0.1f ns", $realtime - start));
    check(mdc_periods - periods == 64, "mdio_timing", $sformatf("transaction of %0d MDC periods", mdc_periods - periods));
  endtask

  task automatic mdio_tests();
    logic [31:0] status, value;
    int previous;
    mdio_transaction(1'b0, PHY_ADDRESS, 4, 16'ha5c3, status);
    check(phy_registers[4] == 16'ha5c3, "mdio", $sformatf("PHY register 4 holds %04x after a write", phy_registers[4]));
    check(status[17] == 1'b0, "mdio", "accepted command shows rejected");
    mdio_transaction(1'b1, PHY_ADDRESS, 4, 16'h0, status);
    check(status[15:0] == 16'ha5c3, "mdio", $sformatf("read of register 4 returned %04x", status[15:0]));
    mdio_transaction(1'b1, PHY_ADDRESS, 2, 16'h0, status);
    check(status[15:0] == 16'h0141, "mdio", $sformatf("read of register 2 returned %04x", status[15:0]));
    mdio_transaction(1'b1, 7, 2, 16'h0, status);
    check(status[15:0] == 16'hffff, "mdio", $sformatf("read of an absent PHY returned %04x", status[15:0]));
    mdio_transaction(1'b0, PHY_ADDRESS, 31, 16'h8001, status);
    mdio_transaction(1'b1, PHY_ADDRESS, 31, 16'h0, status);
    check(status[15:0] == 16'h8001, "mdio", $sformatf("read of register 31 returned %04x", status[15:0]));

    // a command while busy is stored, starts nothing and is flagged
    previous = transactions;
    reg_write(MDIO_COMMAND, {5'd0, 1'b0, 5'(PHY_ADDRESS), 5'd5, 16'h1111});
    reg_write(MDIO_COMMAND, {5'd0, 1'b0, 5'(PHY_ADDRESS), 5'd6, 16'h2222});
    reg_read(MDIO_STATUS, status);
    check(status[17:16] == 2'b11, "mdio", $sformatf("MDIO_STATUS %08x after a command while busy", status));
    expect_register(MDIO_COMMAND, {5'd0, 1'b0, 5'(PHY_ADDRESS), 5'd6, 16'h2222}, "MDIO_COMMAND after a rejected write");
    do reg_read(MDIO_STATUS, status); while (status[16]);
    repeat (100) @(negedge sys_clk);
    check(transactions == previous + 1, "mdio", $sformatf("%0d transactions for one accepted command", transactions - previous));
    check(phy_registers[5] == 16'h1111 && phy_registers[6] == 16'h0606, "mdio", "the rejected command reached the PHY");
    mdio_transaction(1'b1, PHY_ADDRESS, 5, 16'h0, status);
    check(status[17] == 1'b0, "mdio", "rejected bit not cleared by the next accepted command");

    // PHY reset from the register, and the interrupt input
    reg_write(PHY_CONTROL, 32'h1);
    repeat (2) @(negedge sys_clk);
    check(phy_rst_n === 1'b0, "phy_reset", "PHY_RESET does not hold phy_rst_n low");
    expect_register(PHY_CONTROL, 32'h101, "PHY_CONTROL with PHY_RESET set");
    previous = transactions;
    reg_write(MDIO_COMMAND, {5'd0, 1'b1, 5'(PHY_ADDRESS), 5'd2, 16'h0});
    reg_read(MDIO_STATUS, status);
    check(status[17:16] == 2'b10, "mdio", $sformatf("MDIO_STATUS %08x after a command in PHY reset", status));
    reg_write(PHY_CONTROL, 32'h0);
    repeat (4) @(negedge sys_clk);
    check(phy_rst_n === 1'b1, "phy_reset", "phy_rst_n low after PHY_RESET cleared");
    check(transactions == previous, "mdio", "a command in PHY reset reached the PHY");
    phy_int_n = 1'b0;
    repeat (3) @(negedge sys_clk);
    expect_register(PHY_CONTROL, 32'h200, "PHY_CONTROL with phy_int_n low");
    phy_int_n = 1'b1;
    repeat (3) @(negedge sys_clk);
    expect_register(PHY_CONTROL, 32'h0, "PHY_CONTROL with phy_int_n high");
  endtask

  // phy_rst_n stays low while sys_clk is in reset and 500,000 cycles after it
  longint sys_cycles = 0;
  longint release_cycle = 0;
  bit     rst_sys_before = 1'b1;

  always @(posedge sys_clk) begin
    sys_cycles++;
    if (rst_sys_before && !rst_sys)
      release_cycle = sys_cycles;
    rst_sys_before = rst_sys;
  end

  task automatic check_phy_reset_hold(input string what);
    longint cycles;
    wait (phy_rst_n === 1'b1 || sys_cycles - release_cycle > PHY_RESET_CYCLES + 100);
    cycles = sys_cycles - release_cycle;
    check(phy_rst_n === 1'b1 && cycles >= PHY_RESET_CYCLES - 2 && cycles <= PHY_RESET_CYCLES + 4, "phy_reset",
          $sformatf("%s: phy_rst_n released %0d cycles after the sys_clk reset", what, cycles));
  endtask

  // sys_clk reset in mid-frame and mid-transaction, a read held through it
  task automatic reset_sys();
    logic [31:0] value;
    bit acked_in_reset = 1'b0;
    int cycles = 0;
    fill_buffer(150);
    reg_write(MDIO_COMMAND, {5'd0, 1'b1, 5'(PHY_ADDRESS), 5'd4, 16'h0});
    reg_write(TX_START, 32'd1);
    @(u_monitor.sfd_seen);
    repeat (12) @(posedge mdc);
    #3.0;
    u_monitor.excuse_until = $realtime + 8.0;
    mdc_cut = 1'b1;
    rst_sys = 1'b1;
    rst_tx = 1'b1;
    #0.01;
    check(mdio_enable === 1'b0 && mdc === 1'b0, "sys_reset", "MDIO driven or MDC high in the sys_clk reset");
    check(tx_ctl === 1'b0, "sys_reset", "TX_CTL high in the sys_clk reset");
    check(phy_rst_n === 1'b0, "sys_reset", "phy_rst_n high in the sys_clk reset");
    @(negedge sys_clk);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = TX_FRAMES;
    repeat (8) begin
      @(negedge sys_clk);
      if (reg_ack === 1'b1)
        acked_in_reset = 1'b1;
    end
    rst_sys = 1'b0;
    do begin
      @(negedge sys_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 100);
    value = reg_rdata;
    reg_req = 1'b0;
    check(!acked_in_reset, "sys_reset", "window access acknowledged in the sys_clk reset");
    check(cycles == 1, "sys_reset", $sformatf("read held over the reset acknowledged %0d cycles after it", cycles));
    check(value == 0, "sys_reset", $sformatf("TX_FRAMES reads %0d in the first access after the reset", value));
    repeat (4) @(negedge sys_clk);
    rst_tx = 1'b0;
    check_phy_reset_hold("after a sys_clk reset");
    // no frame-end event may follow the clear of the transmit side
    expect_register(TX_FRAMES, 32'd0, "TX_FRAMES after the sys_clk reset, before any frame");
    frames_checked = u_monitor.frame_count;
  endtask

  // sys_clk reset alone, so the transmit side is cleared through the bridge and not reset
  task automatic reset_sys_alone();
    rst_sys = 1'b1;
    repeat (8) @(negedge sys_clk);
    rst_sys = 1'b0;
    repeat (100) @(negedge sys_clk);
    expect_register(TX_FRAMES, 32'd0, "TX_FRAMES after a sys_clk reset alone");
    expect_register(TX_STATUS, 32'd0, "TX_STATUS after a sys_clk reset alone");
  endtask

  // frame starts against the common 40 ns period of sys_clk and tx_clk
  localparam int ROTATION_FRAMES = 30;
  localparam int STAMP_PHASES[5] = '{-5, -1, 3, 7, 11};

  realtime copy_end_ns = 0.0;

  always @(negedge sys_clk) begin
    #1.0;
    if (dut.fifo_write === 1'b1)
      copy_end_ns = $realtime;
  end

  // 1 for the sys_clk rising edge after time t that meets a tx_clk edge, 0 for the other one
  function automatic int edge_parity(input realtime t);
    return (int'($floor(t)) / 20) % 2;
  endfunction

  function automatic string error_list(input int errors[$], input int first);
    string text;
    text = $sformatf("%0d", errors[first]);
    for (int j = first + 1; j < first + 5; j++)
      text = {text, $sformatf(", %0d", errors[j])};
    return text;
  endfunction

  // The rotation restarts at a tx_clk reset and at a clear from sys_clk, so the sequence runs
  // after the last reset of the bench, and none falls inside it.
  task automatic phase_rotation();
    int errors[$];
    int starts[2] = '{0, 0};
    int copy_ends[2] = '{0, 0};
    int counts[int];
    int balanced = 0;
    int length = 0;

    for (int i = 0; i < ROTATION_FRAMES; i++) begin
      bit refill = i < 2 || $urandom_range(3) != 0;
      int stamps_before = stamps;
      if (refill) begin
        length = i == 0 ? 14 : i == 1 ? 192 : $urandom_range(192, 14);
        fill_buffer(length);
      end
      repeat ($urandom_range(refill ? 25 : 3)) @(negedge sys_clk);
      send_frame(length, $sformatf("rotation frame %0d of %0d bytes", i, length));
      starts[edge_parity(accept_ns)]++;
      copy_ends[edge_parity(copy_end_ns)]++;
      // a frame without a timestamp fails every window that holds it
      errors.push_back(stamps > stamps_before ? last_stamp_error : 1000);
    end

    check(starts[0] > 0 && starts[1] > 0, "phase_rotation",
          $sformatf("starts taken at one sys_clk parity only (%0d and %0d)", starts[0], starts[1]));
    check(copy_ends[0] > 0 && copy_ends[1] > 0, "phase_rotation",
          $sformatf("copies ended at one sys_clk parity only (%0d and %0d)", copy_ends[0], copy_ends[1]));

    // every five consecutive frames take each phase once
    for (int i = 0; i + 5 <= errors.size(); i++) begin
      bit once = 1'b1;
      foreach (STAMP_PHASES[p]) begin
        int hits = 0;
        for (int j = i; j < i + 5; j++)
          if (errors[j] == STAMP_PHASES[p])
            hits++;
        once &= hits == 1;
      end
      if (once)
        balanced++;
      check(once, "phase_rotation",
            $sformatf("rotation frames %0d to %0d stamped %s ns, expected each of -5, -1, 3, 7, 11 once", i, i + 4,
                      error_list(errors, i)));
    end

    foreach (errors[i])
      counts[errors[i]] = counts.exists(errors[i]) ? counts[errors[i]] + 1 : 1;
    $display("phase rotation: %0d frames checked, %0d of %0d windows of five take each phase once", errors.size(),
             balanced, errors.size() - 4);
    $display("phase rotation: starts at the two sys_clk parities %0d and %0d, copy ends %0d and %0d", starts[0],
             starts[1], copy_ends[0], copy_ends[1]);
    foreach (STAMP_PHASES[p])
      $display("phase rotation: timestamp error %0d ns: %0d frames", STAMP_PHASES[p],
               counts.exists(STAMP_PHASES[p]) ? counts[STAMP_PHASES[p]] : 0);
  endtask

  initial begin
    repeat (4) @(negedge sys_clk);
    rst_sys = 1'b0;
    reset_values();
    check_phy_reset_hold("from power-up");
    expect_register(PHY_CONTROL, 32'h0, "PHY_CONTROL after the PHY reset");
    frames();
    busy_rules();
    rejects();
    seconds_borrow();
    for (int phase = 0; phase < 3; phase++)
      reset_tx_mid_frame(phase);
    check(first_cycle_hits >= 1, "tx_reset", "no start was accepted in the first cycle after the tx_clk reset");
    reset_tx_at_frame_end();
    reset_tx_status();
    mdio_tests();
    reset_sys();
    reset_sys_alone();
    fill_buffer(70);
    send_frame(70, "frame after the sys_clk reset");
    phase_rotation();

    $display("frames checked: %0d, timestamps %0d, mean error %0.2f ns", frames_checked, stamps,
             stamps ? stamp_error_sum / stamps : 0.0);
    foreach (stamp_error_count[e])
      $display("  timestamp error %0d ns: %0d frames", e, stamp_error_count[e]);
    check(stamp_error_count.num() == 5, "timestamp", $sformatf("%0d distinct timestamp errors, five phases expected",
                                                               stamp_error_count.num()));
    check(stamps > 0 && stamp_error_sum / stamps > 1.5 && stamp_error_sum / stamps < 4.5, "timestamp",
          "mean timestamp error away from +3 ns");
    check(u_monitor.errors == 0, "monitor", $sformatf("%0d RGMII protocol errors", u_monitor.errors));
    check(u_monitor.txc_checked > 100000, "monitor", $sformatf("only %0d TXC periods checked", u_monitor.txc_checked));
    failed_names();
    summary();
    $finish;
  end

  initial begin
    #(100.0e6);
    time_out("time limit");
  end

endmodule
