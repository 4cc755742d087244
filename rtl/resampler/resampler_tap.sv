module resampler_tap #(
  parameter bit FIRST = 1'b0
) (
  input  logic               clk,
  input  logic               shift,
  input  logic               clear,
  input  logic [31:0]        shift_in,
  output logic [31:0]        shift_out,
  input  logic               load_i,
  input  logic signed [17:0] coeff,
  input  logic signed [39:0] sum_in,
  output logic signed [39:0] sum_out
);

  // delay line, cleared before the shift so the head tap keeps a new sample
  logic [31:0] sample;

  if (FIRST) begin : g_head
    always_ff @(posedge clk)
      if (shift)
        sample <= shift_in;
      else if (clear)
        sample <= '0;
  end else begin : g_body
    always_ff @(posedge clk)
      if (clear)
        sample <= '0;
      else if (shift)
        sample <= shift_in;
  end

  // the next tap shifts one cycle after this one and must see the value before this shift
  always_ff @(posedge clk)
    shift_out <= sample;

  // multiplier, I rail in the first cycle of a slot and Q in the second
  logic signed [17:0] operand;
  logic signed [17:0] weight;
  logic signed [35:0] product;

  assign operand = 18'(signed'(load_i ? sample[31:16] : sample[15:0]));

  // The weight is held in fabric because a DSP block shares four CE inputs among its four
  // multipliers, and one load enable per tap would leave no legal placement for adjacent taps.
  always_ff @(posedge clk)
    if (load_i)
      weight <= coeff;

  // operand and product registers sit in the hard multiplier
  rpd_mult18 #(
    .A_REG(1'b1),
    .B_REG(1'b0),
    .PIPELINE_REG(1'b0),
    .OUTPUT_REG(1'b1)
  ) u_mult (
    .clk(clk),
    .a_enable(1'b1),
    .b_enable(1'b1),
    .a(operand),
    .b(weight),
    .p(product)
  );

  // partial sum
  always_ff @(posedge clk)
    sum_out <= sum_in + 40'(product);

endmodule
