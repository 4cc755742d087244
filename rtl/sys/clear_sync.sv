module clear_sync (
  input  logic clk,
  input  logic rst,
  input  logic async_clear,
  output logic pending,
  output logic clear
);

  // The first flop catches even a short pulse and holds it until the clear has risen. The
  // clear comes from plain flops, so every flop that samples it sees it change at one edge.
  logic caught;

  always_ff @(posedge clk or posedge async_clear)
    if (async_clear)
      pending <= 1'b1;
    else
      pending <= pending && !clear;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      caught <= 1'b1;
      clear  <= 1'b1;
    end else begin
      caught <= pending;
      clear  <= caught;
    end

endmodule
