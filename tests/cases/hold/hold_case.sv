module hold_case #(
  // LUT stages that delay one of the two clocks
  parameter int CLOCK_DELAY_STAGES = 8,
  // 0: the capture flop takes the delayed clock, 1: the launch flop does
  parameter bit DELAY_LAUNCH = 1'b0
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [CLOCK_DELAY_STAGES:0] clock_chain;
  logic                        launch_clk;
  logic                        capture_clk;
  logic                        launch;

  // the delay chain is kept as placed LUTs so that the clock reaches the flop through fabric
  assign clock_chain[0] = clk;

  for (genvar stage = 0; stage < CLOCK_DELAY_STAGES; stage++) begin : g_stage
    (* keep *)
    LUT4 #(
      .INIT(16'haaaa)
    ) u_buffer (
      .A(clock_chain[stage]),
      .B(1'b0),
      .C(1'b0),
      .D(1'b0),
      .Z(clock_chain[stage + 1])
    );
  end

  assign launch_clk  = DELAY_LAUNCH ? clock_chain[CLOCK_DELAY_STAGES] : clk;
  assign capture_clk = DELAY_LAUNCH ? clk : clock_chain[CLOCK_DELAY_STAGES];

  always_ff @(posedge launch_clk)
    launch <= d;

  always_ff @(posedge capture_clk)
    q <= launch;

endmodule
