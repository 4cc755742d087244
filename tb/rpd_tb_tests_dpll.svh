  // DPLL lock from PTP sync at the design's constants, then holdover and recover. The testbench
  // plays the PTP slave with the CPU held, so the 1588 clock is on the grandmaster's time and rate
  // from the moment PTP_VALID and PTP_LOCKED are set.

  // +dpll_short ends the sequence before lock, with track, holdover and recover each a few
  // captures long, for CI
  localparam real DPLL_LOCK_DAC_PPM = 50.0;
  localparam real DPLL_LOCK_BAR_NS = 60.0e9;

  task automatic t_dpll_lock();
    real     capture_ns = real'(SLOTS_PER_CAPTURE) * 40.0;
    bit      short_form = $test$plusargs("dpll_short");
    realtime synced, released, locked_at, lost_at, holdover_at, returned_at, recover_at, relocked_at;
    realtime deadline = real'(limit_us) * 1000.0 - 10.0 * capture_ns;
    longint  holdover_change, recover_change, messages_before;
    logic [31:0] id;

    note("checks: DAC clock 50 ppm off; after PTP sync the DPLL acquires and locks in track within 60 s;");
    note("        PTP lost gives holdover and PTP back gives recover and lock again, never a ratio step;");
    note("        every DPLL message, mode, lock and trace record equal to the model DPLL's");
    if (short_form)
      note("short form: holdover and recover before lock, a few captures each");

    set_board_clocks(DPLL_LOCK_DAC_PPM);
    board_reset();
    wait_sys_running();
    reg_read(REG_ID, id);
    check(id == 32'h52504431, $sformatf("ID reads %08x", id));
    hold_cpu();
    wait_status(STATUS_RUNNING, 1'b1, 200.0, "res_clk and dac_clk domains running");
    ptp_set_time();
    synced = $realtime;
    ptp_report(1'b1, 1'b1);
    wait_ports_released();
    released = $realtime;

    // lock
    if (short_form) begin
      #(8.0 * capture_ns);
      check(int'(dut.u_dpll.mode) == DPLL_TRACK, $sformatf("DPLL mode %0d after acquire, track expected",
                                                           dut.u_dpll.mode));
    end else begin
      while (!(dut.u_dpll.locked === 1'b1 && int'(dut.u_dpll.mode) == DPLL_TRACK) && $realtime < deadline)
        #(capture_ns);
      if (dut.u_dpll.locked !== 1'b1) begin
        fail($sformatf("DPLL not locked %0.3f s after PTP sync", ($realtime - synced) / 1.0e9));
        dpll_lock_summary(synced);
        return;
      end
      locked_at = $realtime;
      $display("figure: DPLL lock %0.6f s after PTP sync (bar 60 s), %0.6f s after the ports were released",
               (locked_at - synced) / 1.0e9, (locked_at - released) / 1.0e9);
      check(locked_at - synced <= DPLL_LOCK_BAR_NS, "DPLL lock later than 60 s after PTP sync");
      #(20.0 * capture_ns);
      check(dut.u_dpll.locked === 1'b1 && int'(dut.u_dpll.mode) == DPLL_TRACK, "DPLL lost lock while tracking");
    end

    // PTP lost: the firmware keeps PTP_VALID and clears PTP_LOCKED
    lost_at = $realtime;
    ptp_report(1'b1, 1'b0);
    wait_mode(DPLL_HOLDOVER, 4.0 * capture_ns / 1000.0 + 100.0);
    holdover_at = $realtime;
    check(dut.u_dpll.locked !== 1'b1, "DPLL still reports lock in holdover");
    // the DAC clock moves by 0.2 ppm in holdover, which recover must take out
    u_dac_ref.drift_ppm_per_s = short_form ? 20.0 : 1.0;
    #((short_form ? 10.0 : 200.0) * capture_ns);
    u_dac_ref.drift_ppm_per_s = 0.0;
    check(int'(dut.u_dpll.mode) == DPLL_HOLDOVER, "DPLL left holdover while PTP was lost");
    holdover_change = tb_max_ratio_step(lost_at - 2.0 * capture_ns);
    $display("figure: largest ratio change per message from PTP loss through holdover %0d LSB (limit %0d)",
             holdover_change, STEP_LIMIT * GAIN_SCALE);
    check(holdover_change <= STEP_LIMIT * GAIN_SCALE,
          $sformatf("ratio changed by %0d LSB in one message at the holdover transition", holdover_change));

    // PTP back
    returned_at = $realtime;
    ptp_report(1'b1, 1'b1);
    wait_mode(DPLL_RECOVER, 4.0 * capture_ns / 1000.0 + 100.0);
    recover_at = $realtime;
    if (short_form) begin
      #(20.0 * capture_ns);
    end else begin
      while (!(dut.u_dpll.locked === 1'b1 && int'(dut.u_dpll.mode) == DPLL_TRACK) && $realtime < deadline)
        #(capture_ns);
      if (!(dut.u_dpll.locked === 1'b1 && int'(dut.u_dpll.mode) == DPLL_TRACK)) begin
        fail($sformatf("DPLL not back in track with lock %0.3f s after PTP returned",
                       ($realtime - returned_at) / 1.0e9));
        dpll_lock_summary(synced);
        return;
      end
      relocked_at = $realtime;
      $display("figure: DPLL in recover %0.3f ms after PTP returned, lock in track %0.6f s after it",
               (recover_at - returned_at) / 1.0e6, (relocked_at - returned_at) / 1.0e9);
      #(20.0 * capture_ns);
    end
    recover_change = tb_max_ratio_step(returned_at - 2.0 * capture_ns);
    $display("figure: largest ratio change per message from PTP return through recover %0d LSB (limit %0d)",
             recover_change, STEP_LIMIT * GAIN_SCALE);
    check(recover_change <= STEP_LIMIT * GAIN_SCALE,
          $sformatf("ratio changed by %0d LSB in one message at the recover transition", recover_change));
    require_no_ratio_step(released, "from the release of the ports to the end");
    check(hold_rises == 0, $sformatf("ports held %0d times after the first release", hold_rises));
    dpll_lock_summary(synced);
  endtask

  task automatic dpll_lock_summary(input realtime synced);
    logic [31:0] value;
    $display("checked: %0d DPLL messages seen by the testbench, %0d captures read back", dpll_messages_seen,
             dut.u_dpll.captures);
    check(dpll_messages_seen > 0, "no DPLL message to compare with the model");
    reg_read(REG_PHASE_LOADS, value);
    note($sformatf("%0d phase loads, DPLL mode %s, lock %0d, %0.6f s after PTP sync", value,
                   mode_names[dut.u_dpll.mode], dut.u_dpll.locked, ($realtime - synced) / 1.0e9));
    check_ptp_offset(20);
  endtask
