  // Timebase and DPLL of the timing path, observed as in the full testbench, without the ports.
  // The model's ports run idle, so a sample it expects at the pins would still be an error.

  always @(posedge dut.u_timebase.rst)
    tb_res_reset($realtime);

  always @(posedge res_clk)
    if (!dut.u_timebase.rst && dut.u_timebase.slot) begin
      tb_slot($realtime, int'(dut.u_timebase.tb_slot_count), dut.u_timebase.tb_time, dut.u_timebase.tb_ratio,
              int'(dut.u_timebase.tb_hold));
      if (dut.u_timebase.tb_slot_count % SLOTS_PER_CAPTURE == 2)
        tb_capture_check(dut.u_timebase.cap_time, int'(dut.u_timebase.cap_k));
    end

  // DPLL messages as sent, and the model DPLL's messages for the same captures
  logic message_toggle_seen = 1'b0;
  int   dpll_messages_seen = 0;

  always @(posedge sys_clk) begin
    if (dut.u_dpll.rst || !dut.u_dpll.res_running)
      message_toggle_seen = dut.u_dpll.msg_toggle;
    else if (dut.u_dpll.msg_toggle !== message_toggle_seen) begin
      message_toggle_seen = dut.u_dpll.msg_toggle;
      tb_message($realtime, dut.u_dpll.msg_ratio, dut.u_dpll.msg_step, int'(dut.u_dpll.msg_hold));
      tb_dpll_message($realtime, dut.u_dpll.msg_ratio, dut.u_dpll.msg_step, int'(dut.u_dpll.msg_hold));
      dpll_messages_seen++;
    end
  end

  `include "rpd_tb_dpll_inputs.svh"

  // mode changes of the DPLL, for the log
  logic [1:0] mode_seen = 2'd0;
  string      mode_names[4] = '{"acquire", "track", "holdover", "recover"};

  always @(posedge sys_clk)
    if (!dut.u_dpll.rst && dut.u_dpll.mode !== mode_seen) begin
      note($sformatf("DPLL %s to %s", mode_names[mode_seen], mode_names[dut.u_dpll.mode]));
      mode_seen = dut.u_dpll.mode;
    end

  // the trace tests need the SDRAM model, which this build leaves out
  task automatic run_trace_test(input string name, output bit found);
    found = 1'b0;
  endtask

  int phy_frame_ids[$];
