  // Inputs of the model DPLL, taken in the cycles where the DPLL sequencer reads them
  // (obs_dispatch after a capture has been converted, obs_step when a reported step is taken,
  // obs_path_lost when an interrupted capture path is taken).

  import "DPI-C" function void tb_dpll_path_lost(input real time_ns);
  import "DPI-C" function void tb_dpll_trace(input real time_ns, input bit [71:0] record);

  bit dpll_reset_seen = 1'b1;
  bit dpll_running_seen = 1'b0;

  always @(posedge sys_clk) begin
    if (dut.u_dpll.rst) begin
      if (!dpll_reset_seen)
        tb_dpll_reset();
      dpll_reset_seen = 1'b1;
      dpll_running_seen = 1'b0;
    end else begin
      if (dpll_reset_seen)
        tb_dpll_reset();
      dpll_reset_seen = 1'b0;
      if (!dut.u_dpll.res_running) begin
        if (dpll_running_seen)
          tb_dpll_acquire($realtime);
        dpll_running_seen = 1'b0;
      end else begin
        dpll_running_seen = 1'b1;
        if (dut.u_dpll.obs_dispatch)
          tb_dpll_capture($realtime, longint'(dut.u_dpll.latch_sec), int'(dut.u_dpll.latch_ns),
                          dut.u_dpll.latch_time, int'(dut.u_dpll.latch_k), int'(dut.u_dpll.ptp_valid),
                          int'(dut.u_dpll.ptp_locked), int'(dut.u_dpll.latency_ns), int'(dut.u_dpll.cal_ns),
                          int'(dut.u_dpll.kp), int'(dut.u_dpll.ki), int'(dut.u_dpll.step_limit),
                          int'(dut.u_dpll.mode), int'(dut.u_dpll.locked));
        if (dut.u_dpll.obs_step)
          tb_dpll_step($realtime);
        if (dut.u_dpll.obs_path_lost)
          tb_dpll_path_lost($realtime);
      end
      if (dut.u_dpll.trace_valid)
        tb_dpll_trace($realtime, dut.u_dpll.trace_dpll);
    end
  end

  // The capture is timed at the tx_clk edge that caught the toggle. Its 1588 time must equal
  // the 1588 time read at the sys_clk edge before the latch less the simulated time back to
  // that tx_clk edge, and the catching edge must follow the flip of the toggle within 8 ns.
  realtime capture_flip_time = 0;
  realtime capture_catch_time = 0;
  realtime capture_read_time = 0;
  logic [47:0] capture_read_sec;
  logic [29:0] capture_read_ns;
  int      capture_waits[4];
  real     capture_wait_sum[4];
  int      capture_checks = 0;
  int      capture_phase_faults = 0;

  // the toggle is a dac_clk flop, so a change seen at a falling edge happened at the rising one
  realtime capture_dac_edge_time = 0;
  logic    capture_toggle_seen = 1'b0;

  always @(posedge dut.u_clocks.dac_clk)
    capture_dac_edge_time = $realtime;

  always @(negedge dut.u_clocks.dac_clk)
    if (dut.u_dac_tx.cap_toggle !== capture_toggle_seen) begin
      capture_toggle_seen = dut.u_dac_tx.cap_toggle;
      capture_flip_time   = capture_dac_edge_time;
    end

  always @(posedge dut.u_clocks.tx_clk)
    if (!dut.u_dpll.rst_tx && dut.u_dpll.cap_toggle != dut.u_dpll.u_capture.toggle_sync[0])
      capture_catch_time = $realtime;

  always @(posedge sys_clk)
    capture_read_time <= $realtime;

  always @(negedge sys_clk) begin
    capture_read_sec <= dut.u_dpll.tod_sec;
    capture_read_ns  <= dut.u_dpll.tod_ns;
  end

  always @(posedge dut.u_clocks.tx_clk)
    if (!dut.u_dpll.rst_tx && dut.u_dpll.u_capture.phase_faults != 16'(capture_phase_faults)) begin
      capture_phase_faults = int'(dut.u_dpll.u_capture.phase_faults);
      tb_error($sformatf("capture: tx_clk phase contradicted (%0d faults)", capture_phase_faults));
    end

  always @(posedge sys_clk)
    if (!dut.u_dpll.rst && dut.u_dpll.obs_capture) begin
      real    distance;
      real    wait_ns;
      longint read_minus_edge;
      int     k;
      distance        = (capture_read_time - capture_catch_time) / 1.0ns;
      wait_ns         = (capture_catch_time - capture_flip_time) / 1.0ns;
      read_minus_edge = (longint'(capture_read_sec) - longint'(dut.u_dpll.capture_sec)) * 64'sd1_000_000_000 +
                        longint'(capture_read_ns) - longint'(dut.u_dpll.capture_ns);
      k               = int'(dut.u_dpll.cap_k);
      capture_checks++;
      if (real'(read_minus_edge) - distance > 0.001 || real'(read_minus_edge) - distance < -0.001)
        tb_error($sformatf("capture: 1588 time of the catching tx_clk edge %0d ns before the read, %0.3f ns in time",
                           read_minus_edge, distance));
      if (wait_ns <= 0.0 || wait_ns > 8.001)
        tb_error($sformatf("capture: toggle caught %0.3f ns after its flip", wait_ns));
      capture_waits[k]++;
      capture_wait_sum[k] += wait_ns;
    end

  // latch quantization, the mean wait per dither value less its expected 4 ns
  final begin
    real bias = 0.0;
    int  values = 0;
    for (int k = 0; k < 4; k++)
      if (capture_waits[k] > 0) begin
        $display("capture: k %0d, %0d captures, mean wait %0.3f ns", k, capture_waits[k],
                 capture_wait_sum[k] / capture_waits[k]);
        bias += 4.0 - capture_wait_sum[k] / capture_waits[k];
        values++;
      end
    if (values == 4)
      $display("capture: %0d captures checked, latch quantization bias %s%0.3f ns (mean over k)",
               capture_checks, bias < 0.0 ? "-" : "+", bias < 0.0 ? -bias / 4.0 : bias / 4.0);
  end

  // +capture_dac_ppm= holds the DAC clock at a set offset for a measurement of the latch bias,
  // over whatever the test sets
  real capture_dac_ppm;
  bit  capture_dac_override = 1'b0;

  initial
    if ($value$plusargs("capture_dac_ppm=%f", capture_dac_ppm))
      capture_dac_override = 1'b1;

  always @(u_dac_ref.ppm)
    if (capture_dac_override && u_dac_ref.ppm != capture_dac_ppm)
      u_dac_ref.ppm = capture_dac_ppm;
