// Out of context no port reaches an I/O cell and nextpnr refuses ODDRX1F, so both data inputs
// go through fabric flops on the rising edge here instead, as they do in the I/O cell.
module rpd_oddr (
  input  logic clk,
  input  logic reset,
  input  logic data_rise,
  input  logic data_fall,
  output logic q
);

  logic rise_reg;
  logic fall_reg;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      rise_reg <= 1'b0;
      fall_reg <= 1'b0;
    end else begin
      rise_reg <= data_rise;
      fall_reg <= data_fall;
    end

  assign q = rise_reg ^ fall_reg;

endmodule
