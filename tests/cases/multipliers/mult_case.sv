module mult_case (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [35:0] shift;

  always_ff @(posedge clk)
    shift <= {shift[34:0], data_in};

  // operand A registered in the multiplier and B taken from fabric, as in the resampler taps
  logic signed [35:0] mixed_product;

  rpd_mult18 #(
    .A_REG(1'b1),
    .B_REG(1'b0),
    .PIPELINE_REG(1'b0),
    .OUTPUT_REG(1'b1)
  ) u_mixed (
    .clk(clk),
    .a_enable(1'b1),
    .b_enable(1'b1),
    .a(shift[17:0]),
    .b(shift[35:18]),
    .p(mixed_product)
  );

  // every register of the multiplier, the A register with an enable from fabric
  logic signed [35:0] full_product;

  rpd_mult18 #(
    .A_REG(1'b1),
    .B_REG(1'b1),
    .PIPELINE_REG(1'b1),
    .OUTPUT_REG(1'b1)
  ) u_full (
    .clk(clk),
    .a_enable(shift[0]),
    .b_enable(1'b1),
    .a(shift[35:18]),
    .b(shift[17:0]),
    .p(full_product)
  );

  // a product that synthesis maps to a multiplier without registers
  logic [31:0] plain_product;

  always_ff @(posedge clk)
    plain_product <= shift[15:0] * shift[31:16];

  always_ff @(posedge clk)
    data_out <= ^{mixed_product, full_product, plain_product};

endmodule
