`timescale 1ns/1fs
// verilator coverage_off

// Edges are placed from an accumulated ideal time, so that rounding to the time precision
// never builds up into a frequency error.
module tb_clock #(
  parameter real PERIOD_NS = 10.0,
  parameter real START_NS = 0.0
) (
  output logic clk
);

  real ppm = 0.0;
  real drift_ppm_per_s = 0.0;
  bit  running = 1'b1;
  real edge_ns;

`ifdef RPD_CLOCK_LOOP

  // The clock loop of tb/harness places every edge at the delay returned here, rounded to the
  // time precision as a delay statement would be, so that edges fall where the loop below puts them.
  // The loop asks for the first edge once the initial blocks of time 0 have run, so that a test
  // that sets ppm at time 0 sets the first period too.
  import "DPI-C" context function int tb_clock_loop_add(input int kind);
  import "DPI-C" function void tb_clock_loop_after(input int source, input real delay_ns);
  export "DPI-C" function tb_clock_start;
  export "DPI-C" function tb_clock_edge;

  int source;
  bit stopped = 1'b0;

  function automatic real next_delay();
    real half;
    if (!running) begin
      clk = 1'b0;
      stopped = 1'b1;
      return -1.0;
    end
    half = 0.5 * PERIOD_NS / (1.0 + ppm * 1.0e-6);
    edge_ns = edge_ns + half;
    ppm = ppm + drift_ppm_per_s * half * 1.0e-9;
    return edge_ns - $realtime;
  endfunction

  function automatic real tb_clock_start();
    return next_delay();
  endfunction

  // falling tells the loop that the next edge falls
  function automatic real tb_clock_edge(output bit falling);
    real delay;
    if (running)
      clk = ~clk;
    delay = next_delay();
    falling = clk;
    return delay;
  endfunction

  initial begin
    clk = 1'b0;
    edge_ns = START_NS;
    source = tb_clock_loop_add(0);
  end

  always @(running)
    if (running && stopped) begin
      stopped = 1'b0;
      edge_ns = $realtime;
      tb_clock_loop_after(source, next_delay());
    end

`else

  initial begin
    clk = 1'b0;
    edge_ns = START_NS;
    forever begin
      real half;
      if (!running) begin
        clk = 1'b0;
        wait (running);
        edge_ns = $realtime;
      end
      half = 0.5 * PERIOD_NS / (1.0 + ppm * 1.0e-6);
      edge_ns = edge_ns + half;
      ppm = ppm + drift_ppm_per_s * half * 1.0e-9;
      #(edge_ns - $realtime);
      if (running)
        clk = ~clk;
    end
  end

`endif

  function automatic real frequency_ppm();
    return ppm;
  endfunction

endmodule
