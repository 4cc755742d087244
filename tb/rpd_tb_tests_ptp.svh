  // PTP exchange with a grandmaster at the RGMII pins

  localparam logic [15:0] REG_PTP_STATUS    = 16'h0900;
  localparam logic [15:0] REG_PTP_LENGTH    = 16'h0904;
  localparam logic [15:0] REG_PTP_TS_SEC_HI = 16'h0908;
  localparam logic [15:0] REG_PTP_TS_SEC_LO = 16'h090c;
  localparam logic [15:0] REG_PTP_TS_NS     = 16'h0910;
  localparam logic [15:0] REG_PTP_RELEASE   = 16'h0914;
  localparam logic [15:0] REG_PTP_DROPS     = 16'h0918;
  localparam logic [15:0] REG_PTP_DATA      = 16'h0940;
  localparam logic [15:0] REG_TX_STATUS     = 16'h0a00;
  localparam logic [15:0] REG_TX_LENGTH     = 16'h0a04;
  localparam logic [15:0] REG_TX_START      = 16'h0a08;
  localparam logic [15:0] REG_TX_TS_SEC_HI  = 16'h0a0c;
  localparam logic [15:0] REG_TX_TS_SEC_LO  = 16'h0a10;
  localparam logic [15:0] REG_TX_TS_NS      = 16'h0a14;
  localparam logic [15:0] REG_TX_FRAMES     = 16'h0a18;
  localparam logic [15:0] REG_TX_REJECTS    = 16'h0a28;
  localparam logic [15:0] REG_TX_DATA       = 16'h0a40;
  localparam logic [15:0] REG_CPU_STATUS    = 16'h0c04;

  localparam int DPLL_TRACK = 1, DPLL_HOLDOVER = 2, DPLL_RECOVER = 3;

  rgmii_tx_monitor u_tx_monitor (.txc(txc), .txd(txd), .tx_ctl(tx_ctl));
  ptp_grandmaster u_grandmaster ();

  initial u_tx_monitor.quiet = 1'b1;

  function automatic longint gm_ns_at(input realtime t);
    return EPOCH_SEC * 64'd1000000000 + longint'(t);
  endfunction

  task automatic read_time(input logic [15:0] sec_hi, output longint ns_value);
    logic [31:0] high, low, ns;
    reg_read(sec_hi, high);
    reg_read(sec_hi + 16'h4, low);
    reg_read(sec_hi + 16'h8, ns);
    check(high[31:16] == 0 && ns < 1000000000, $sformatf("timestamp %08x %08x %08x", high, low, ns));
    ns_value = longint'({high[15:0], low}) * 64'd1000000000 + longint'(ns);
  endtask

  // frames through the PTP receive buffer and the transmit MAC, timed at the pins
  task automatic t_ptp_timestamps();
    real rx_sum = 0.0, tx_sum = 0.0;
    int rx_count = 0, tx_count = 0;
    int tx_phases[int];
    bring_up(29.0);
    u_tx_monitor.quiet = 1'b0;
    note("checks: receive timestamps against the grandmaster's time when the first byte after the SFD");
    note("        reaches RXD, transmit timestamps against the time it leaves on TXD, the PTP receive");
    note("        buffer's contents, transmitted frames, padding and FCS at the pins");

    for (int i = 0; i < 12; i++) begin
      byte unsigned frame[$];
      realtime pin_ns;
      logic [31:0] status, length, word;
      longint stamp, offset;
      int error_ns, polls = 0, differ = 0;
      u_grandmaster.header(frame, 0, 44, 100 + i, 16'h0200, 0, 0, -3);
      for (int b = 48; b < frame.size(); b++)
        frame[b] = 8'($urandom);
      u_grandmaster.send(frame, 1'b1);
      u_grandmaster.wait_mark(pin_ns);
      do begin
        #(1000);
        reg_read(REG_PTP_STATUS, status);
        polls++;
      end while (!status[0] && polls < 40);
      check(status[0] == 1'b1, $sformatf("PTP frame %0d not in the receive buffer 40 us after it arrived", i));
      if (!status[0])
        continue;
      reg_read(REG_PTP_LENGTH, length);
      check(length == 60, $sformatf("PTP frame %0d held with %0d bytes, 60 sent before the FCS", i, length));
      for (int w = 0; w < 15; w++) begin
        reg_read(REG_PTP_DATA + 16'(4 * w), word);
        if (word != {frame[4 * w], frame[4 * w + 1], frame[4 * w + 2], frame[4 * w + 3]})
          differ++;
      end
      check(differ == 0, $sformatf("PTP frame %0d: %0d of 15 words in the receive buffer differ", i, differ));
      read_time(REG_PTP_TS_SEC_HI, stamp);
      reg_write(REG_PTP_RELEASE, 32'h1);
      ptp_offset(offset);
      // the input registers take the low nibble at the rx_clk edge half a bit after it reaches RXD
      error_ns = int'(stamp - gm_ns_at(pin_ns + 2.0) - offset);
      check(error_ns >= -16 && error_ns <= 6,
            $sformatf("receive timestamp %0d ns from the rx_clk edge at the pins, -15 to +5 ns expected", error_ns));
      rx_sum += real'(error_ns);
      rx_count++;
      #(real'($urandom_range(3000, 100)));
    end

    for (int i = 0; i < 12; i++) begin
      byte unsigned payload[$];
      byte unsigned expected[$];
      logic [31:0] status;
      longint stamp, offset, frames_before, frames_after;
      int index = u_tx_monitor.frame_count;
      int error_ns, polls = 0, length = 44 + 14 + i * 11;
      bit arrived;
      for (int b = 0; b < length; b++)
        payload.push_back(8'($urandom));
      for (int w = 0; w < (length + 3) / 4; w++)
        reg_write(REG_TX_DATA + 16'(4 * w), {payload[4 * w], w * 4 + 1 < length ? payload[4 * w + 1] : 8'h0,
                                            w * 4 + 2 < length ? payload[4 * w + 2] : 8'h0,
                                            w * 4 + 3 < length ? payload[4 * w + 3] : 8'h0});
      reg_write(REG_TX_LENGTH, 32'(length));
      read_counter(REG_TX_FRAMES, frames_before);
      reg_write(REG_TX_START, 32'h1);
      do begin
        reg_read(REG_TX_STATUS, status);
        polls++;
      end while (status[0] && polls < 40);
      check(status[1:0] == 2'b10, $sformatf("TX_STATUS %08x after transmit frame %0d", status, i));
      u_tx_monitor.wait_frames(index + 1, 10000.0, arrived);
      check(arrived, $sformatf("transmit frame %0d not at the pins", i));
      if (!arrived)
        continue;
      u_tx_monitor.expected_frame(payload, expected);
      check(u_tx_monitor.frames[index].data == expected,
            $sformatf("transmit frame %0d of %0d bytes differs at the pins", i, length));
      read_time(REG_TX_TS_SEC_HI, stamp);
      read_counter(REG_TX_FRAMES, frames_after);
      check(frames_after == frames_before + 1, $sformatf("TX_FRAMES %0d after %0d", frames_after, frames_before));
      ptp_offset(offset);
      error_ns = int'(stamp - gm_ns_at(u_tx_monitor.frames[index].start_ns) - offset);
      if (planted_fault == "tx_stamp")
        error_ns += 20;
      check(error_ns >= -5 && error_ns <= 13,
            $sformatf("transmit timestamp %0d ns from TXD, -4 to +12 ns expected", error_ns));
      tx_phases[(error_ns + 6) / 4] = 1;
      tx_sum += real'(error_ns);
      tx_count++;
    end

    check(rx_count == 12 && tx_count == 12, $sformatf("%0d receive and %0d transmit timestamps measured", rx_count,
                                                       tx_count));
    check(tx_phases.num() >= 4, $sformatf("transmit timestamps in %0d of the five phases", tx_phases.num()));
    check(u_tx_monitor.errors == 0, $sformatf("%0d errors at the RGMII transmit pins", u_tx_monitor.errors));
    note($sformatf("receive timestamps %0.2f ns and transmit timestamps %0.2f ns from the pins on average",
                   rx_count ? rx_sum / rx_count : 0.0, tx_count ? tx_sum / tx_count : 0.0));
  endtask

  // the firmware on the CPU answers every Sync and Follow_Up with a Delay_Req
  task automatic start_grandmaster(input real sync_interval_ns);
    u_grandmaster.time_offset_ns = EPOCH_SEC * 64'd1000000000;
    u_grandmaster.link_delay_ns = 400.0;
    u_grandmaster.asymmetry_ns = 0.0;
    u_grandmaster.sync_interval_ns = sync_interval_ns;
    // a grandmaster in another domain is ignored by the firmware
    if (planted_fault == "ptp_domain")
      u_grandmaster.domain = 1;
    u_grandmaster.running = 1'b1;
  endtask

  task automatic check_exchange(input int minimum_syncs);
    logic [31:0] value;
    check(u_grandmaster.syncs >= minimum_syncs,
          $sformatf("%0d Sync messages sent, at least %0d expected", u_grandmaster.syncs, minimum_syncs));
    check(u_grandmaster.delay_requests >= u_grandmaster.syncs - 2,
          $sformatf("%0d Delay_Req for %0d Sync and Follow_Up", u_grandmaster.delay_requests, u_grandmaster.syncs));
    check(u_grandmaster.errors == 0 && u_grandmaster.bad_requests == 0,
          $sformatf("%0d errors seen by the grandmaster, the first: %s", u_grandmaster.errors,
                    u_grandmaster.first_error));
    check(u_tx_monitor.errors == 0, $sformatf("%0d errors at the RGMII transmit pins", u_tx_monitor.errors));
    check(u_grandmaster.worst_request_delay_ns < 1.0e6,
          $sformatf("Delay_Req up to %0.1f us after its Follow_Up", u_grandmaster.worst_request_delay_ns / 1000.0));
    reg_read(REG_PTP_DROPS, value);
    check(value == 0, $sformatf("PTP_DROPS %0d", value));
    reg_read(REG_CPU_STATUS, value);
    check(value == 32'h1, $sformatf("CPU_STATUS %08x, the firmware must still run", value));
    note($sformatf("%0d Sync, %0d Delay_Req, %0d Delay_Resp, Delay_Req at most %0.1f us after its Follow_Up",
                   u_grandmaster.syncs, u_grandmaster.delay_requests, u_grandmaster.delay_responses,
                   u_grandmaster.worst_request_delay_ns / 1000.0));
  endtask

  task automatic t_ptp_exchange();
    logic [31:0] id;
    note("checks: the firmware takes Announce, Sync and Follow_Up from the receive buffer and answers each");
    note("        with one well-formed Delay_Req through the transmit MAC, in sequence, and keeps running");
    set_board_clocks(17.0);
    board_reset();
    wait_sys_running();
    reg_read(REG_ID, id);
    check(id == 32'h52504431, $sformatf("ID reads %08x", id));
    u_tx_monitor.quiet = 1'b0;
    start_grandmaster(500000.0);
    #(6.5e6);
    u_grandmaster.running = 1'b0;
    #(0.3e6);
    check_exchange(10);
  endtask

  // PTP lock, DPLL lock, then the grandmaster falls silent and returns
  task automatic t_ptp_lock();
    logic [31:0] id;
    realtime deadline = real'(limit_us) * 1000.0 - 400000.0;
    realtime start;
    realtime locked;
    longint offset;
    int gain_scale;
    note("checks: PTP lock through the firmware, DPLL lock, holdover while the grandmaster is silent,");
    note("        recover and track after it returns, no ratio step");
    set_board_clocks(-43.0);
    board_reset();
    wait_sys_running();
    reg_read(REG_ID, id);
    u_tx_monitor.quiet = 1'b0;

    // KP, KI and STEP_LIMIT act per capture, and at a shorter capture interval the design's
    // values ring with a damping ratio of about 0.1, so they are scaled with the interval as KF is
    gain_scale = 25000 / SLOTS_PER_CAPTURE;
    reg_write(REG_KP, 32'(2684 * gain_scale));
    reg_write(REG_KI, 32'(10737 * gain_scale));
    reg_write(REG_STEP_LIMIT, 32'(STEP_LIMIT * gain_scale));
    if (gain_scale != 1)
      note($sformatf("KP, KI and STEP_LIMIT %0d times the design's values, as the capture interval is shorter",
                     gain_scale));
`ifdef RPD_PTP_SCALED
    // firmware time constants 1,000 times shorter: 8 Sync messages a second become 2,000
    note("firmware and grandmaster scaled: one servo sample of 2 exchanges every 1 ms, 4 ms frequency window");
    u_grandmaster.announce_interval_ns = 4.0e6;
    start_grandmaster(398000.0);
`else
    start_grandmaster(125.0e6);
`endif
    start = $realtime;

    while (dut.ptp_locked !== 1'b1 && $realtime < deadline)
      #(10000.0);
    if (dut.ptp_locked !== 1'b1) begin
      check_exchange(1);
      fail($sformatf("PTP_LOCKED not set %0.1f ms after the grandmaster started: the servo measures frequency for 4 samples and then needs 12 more",
                     ($realtime - start) / 1.0e6));
      return;
    end
    note($sformatf("PTP locked %0.3f ms after the grandmaster started", ($realtime - start) / 1.0e6));
    check_ptp_offset(40);

    while (!(dut.u_dpll.locked === 1'b1 && int'(dut.u_dpll.mode) == DPLL_TRACK) && $realtime < deadline)
      #(10000.0);
    if (dut.u_dpll.locked !== 1'b1) begin
      fail("DPLL not locked in track after PTP lock");
      return;
    end
    note($sformatf("DPLL locked %0.3f ms after the grandmaster started", ($realtime - start) / 1.0e6));
    locked = $realtime;

    // the firmware loses the master after PTP_SYNC_TIMEOUT_MS without Sync
    u_grandmaster.running = 1'b0;
    while (int'(dut.u_dpll.mode) != DPLL_HOLDOVER && $realtime < deadline)
      #(10000.0);
    check(int'(dut.u_dpll.mode) == DPLL_HOLDOVER, "DPLL not in holdover after the grandmaster fell silent");
    note($sformatf("DPLL in holdover %0.3f ms after the grandmaster started", ($realtime - start) / 1.0e6));
`ifdef RPD_PTP_SCALED
    #(2.0e6);
`else
    #(0.2e9);
`endif
    u_grandmaster.running = 1'b1;
    while (int'(dut.u_dpll.mode) != DPLL_RECOVER && $realtime < deadline)
      #(10000.0);
    check(int'(dut.u_dpll.mode) == DPLL_RECOVER, "DPLL not in recover after the grandmaster returned");
    note($sformatf("PTP locked again and DPLL in recover %0.3f ms after the grandmaster started",
                   ($realtime - start) / 1.0e6));
    while (!(int'(dut.u_dpll.mode) == DPLL_TRACK && dut.u_dpll.locked === 1'b1) && $realtime < deadline)
      #(10000.0);
    check(int'(dut.u_dpll.mode) == DPLL_TRACK && dut.u_dpll.locked === 1'b1,
          "DPLL not back in track with lock after recover");
    note($sformatf("DPLL back in track with lock %0.3f ms after the grandmaster started", ($realtime - start) / 1.0e6));
    require_no_ratio_step(locked, "PTP loss and return", STEP_LIMIT * gain_scale);
    check_exchange(10);
    ptp_offset(offset);
    note($sformatf("1588 clock %0d ns from the grandmaster at the end", offset));
  endtask

  // a tx_clk reset seen at its start
  bit      watch_tx_reset = 1'b0;
  bit      tx_reset_in_frame = 1'b0;
  bit      tx_reset_in_preamble = 1'b0;
  int      tx_reset_frames = 0;
  int      tx_resets = 0;

  always @(posedge dut.u_resets.rst_tx)
    if (watch_tx_reset) begin
      tx_resets++;
      tx_reset_in_frame = u_tx_monitor.in_data();
      tx_reset_in_preamble = tx_ctl === 1'b1 && !u_tx_monitor.in_data();
      tx_reset_frames = u_tx_monitor.frame_count;
      u_tx_monitor.excuse_until = $realtime + 8.0;
      #0.01;
      check(tx_ctl === 1'b0, "TX_CTL still high after the tx_clk reset began");
    end
