module rpd_ram_1rw #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 32,
  parameter int ADDR_W = $clog2(DEPTH),
  parameter INIT_FILE = ""
) (
  input  logic                 clk,
  input  logic                 read_enable,
  input  logic [WIDTH/8-1:0]   write_enable,
  input  logic [ADDR_W-1:0]    addr,
  input  logic [WIDTH-1:0]     write_data,
  output logic [WIDTH-1:0]     read_data
);

  logic [WIDTH-1:0] mem [DEPTH];

  initial
    if (INIT_FILE != "")
      $readmemh(INIT_FILE, mem);

  // one write enable per byte lane; a read in the cycle of a write returns the old word
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < WIDTH / 8; lane++)
      if (write_enable[lane])
        mem[addr][8*lane +: 8] <= write_data[8*lane +: 8];
    if (read_enable)
      read_data <= mem[addr];
  end

endmodule
