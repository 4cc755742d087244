  // timebase, slot by slot, and the scheduler events that depend on the crossing phase
  logic res_reset_seen = 1'b0;

  always @(posedge dut.u_timebase.rst)
    tb_res_reset($realtime);

`ifndef RPD_TIMING_PATH
  // a sys_clk reset returns every DELAY_TRIM to zero
  always @(posedge dut.rst_sys)
    for (int p = 0; p < 4; p++) begin
      tb_trim_write(p, 0, $realtime, 0);
      tb_trim_write(p, 0, $realtime, 1);
    end
`endif

  // a descriptor seen in a slot's first cycle is already looked at in that slot
  always @(posedge res_clk) begin
    if (!dut.u_timebase.rst) begin
`ifndef RPD_TIMING_PATH
      for (int p = 0; p < 4; p++) begin
        if (desc_seen[p])
          tb_desc_seen(p, $realtime);
        if (launch_seen[p])
          tb_event_seen(p, 0, $realtime);
        if (drop_seen[p])
          tb_event_seen(p, 1, $realtime);
        if (underrun_seen[p])
          tb_event_seen(p, 2, $realtime);
        if (grid_seen[p])
          tb_event_seen(p, 3, $realtime);
      end
`endif
      if (dut.u_timebase.slot) begin
`ifndef RPD_TIMING_PATH
        for (int p = 0; p < 4; p++)
          tb_trim_seen(p, int'(trim_used[p]), $realtime);
`endif
        tb_slot($realtime, int'(dut.u_timebase.tb_slot_count), dut.u_timebase.tb_time,
                dut.u_timebase.tb_ratio, int'(dut.u_timebase.tb_hold));
        if (dut.u_timebase.tb_slot_count % SLOTS_PER_CAPTURE == 2)
          tb_capture_check(dut.u_timebase.cap_time, int'(dut.u_timebase.cap_k));
      end
    end
  end

`ifndef RPD_TIMING_PATH
  logic [3:0] desc_seen;
  logic [3:0] launch_seen;
  logic [3:0] drop_seen;
  logic [3:0] underrun_seen;
  logic [3:0] grid_seen;
  logic [15:0] trim_used [4];

  for (genvar p = 0; p < 4; p++) begin : g_observe
    assign desc_seen[p]   = dut.g_port[p].u_port.u_sched.obs_desc_seen;
    assign launch_seen[p] = dut.g_port[p].u_port.u_sched.obs_launch;
    assign drop_seen[p]   = dut.g_port[p].u_port.u_sched.obs_drop;
    // the scheduler's event outputs to its counters: bit 2 underrun, bit 4 grid violation
    assign underrun_seen[p] = dut.g_port[p].u_port.u_sched.events[2];
    assign grid_seen[p]     = dut.g_port[p].u_port.u_sched.events[4];
    // the trim that the scheduler reads in the first cycle of a slot
    assign trim_used[p]     = dut.g_port[p].u_port.u_sched.delay_trim;
  end
`endif

  // DPLL messages as sent, and the model DPLL's messages for the same captures
  logic    message_toggle_seen = 1'b0;
  realtime sys_edge_ns = 0.0;
  int      dpll_messages_seen = 0;

  always @(posedge sys_clk) begin
    sys_edge_ns = $realtime;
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

  // mode changes of the DPLL and holds of the ports, for the log
  logic [1:0] mode_seen = 2'd0;
  bit         held_seen = 1'b1;
  string      mode_names[4] = '{"acquire", "track", "holdover", "recover"};

  always @(posedge sys_clk) begin
    if (!dut.u_dpll.rst && dut.u_dpll.mode !== mode_seen) begin
      note($sformatf("DPLL %s to %s", mode_names[mode_seen], mode_names[dut.u_dpll.mode]));
      mode_seen = dut.u_dpll.mode;
    end
    if (!dut.u_timebase.rst && dut.u_timebase.tb_hold !== held_seen) begin
      note(dut.u_timebase.tb_hold ? "ports held" : "ports released");
      held_seen = dut.u_timebase.tb_hold;
    end
  end

`ifndef RPD_TIMING_PATH
  // commits and full drops of the parser, in sys_clk
  always @(posedge sys_clk)
    if (!dut.rst_sys)
      for (int p = 0; p < 4; p++) begin
        if (dut.q_commit[p])
          tb_commit(p, $realtime);
        if (dut.q_full_drop[p])
          tb_full_drop(p, $realtime);
      end
`endif

  // frames leave the PHY in the order they were queued
  int phy_frame_ids[$];

  always @(u_phy.frame_end)
    if (phy_frame_ids.size() != 0)
      tb_frame_end(phy_frame_ids.pop_front(), $realtime);
