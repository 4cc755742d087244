module async_fifo
  import gray_pkg::*;
#(
  parameter int WIDTH      = 32,
  parameter int DEPTH      = 16,
  parameter int ADDR_W     = $clog2(DEPTH),
  parameter bit LEVELS     = 1'b0,
  parameter bit OUTPUT_REG = 1'b0
) (
  input  logic              write_clk,
  input  logic              write_rst,
  input  logic              write_valid,
  input  logic [WIDTH-1:0]  write_data,
  output logic              write_ready,
  output logic [ADDR_W:0]   write_level,

  input  logic              read_clk,
  input  logic              read_rst,
  output logic              read_valid,
  output logic [WIDTH-1:0]  read_data,
  input  logic              read_pop,
  output logic [ADDR_W:0]   read_level
);

  // both ends must be reset together, because a pointer reset on one side alone
  // would look like a jump of many entries to the other
  typedef logic [ADDR_W:0] pointer_t;

  pointer_t write_binary, write_gray;
  pointer_t read_binary, read_gray;
  (* async_reg = "true" *) pointer_t read_gray_sync [2];
  (* async_reg = "true" *) pointer_t write_gray_sync [2];

  logic [WIDTH-1:0] ram_data;
  logic write_running, full, push;
  logic empty, fetch;

  // write side
  assign full        = write_gray == {~read_gray_sync[1][ADDR_W -: 2], read_gray_sync[1][ADDR_W-2:0]};
  assign write_ready = write_running && !full;
  assign push        = write_valid && write_ready;

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) begin
      write_running     <= 1'b0;
      write_binary      <= '0;
      write_gray        <= '0;
      read_gray_sync[0] <= '0;
      read_gray_sync[1] <= '0;
    end else begin
      write_running     <= 1'b1;
      read_gray_sync[0] <= read_gray;
      read_gray_sync[1] <= read_gray_sync[0];
      if (push) begin
        write_binary <= write_binary + 1'b1;
        write_gray   <= pointer_t'(gray_encode(GRAY_W'(pointer_t'(write_binary + 1'b1))));
      end
    end

  rpd_ram_1r1w #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_ram (
    .write_clk    (write_clk),
    .write_enable (push),
    .write_addr   (write_binary[ADDR_W-1:0]),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_enable  (fetch),
    .read_addr    (read_binary[ADDR_W-1:0]),
    .read_data    (ram_data)
  );

  // read pointer
  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) begin
      read_binary        <= '0;
      read_gray          <= '0;
      write_gray_sync[0] <= '0;
      write_gray_sync[1] <= '0;
    end else begin
      write_gray_sync[0] <= write_gray;
      write_gray_sync[1] <= write_gray_sync[0];
      if (fetch) begin
        read_binary <= read_binary + 1'b1;
        read_gray   <= pointer_t'(gray_encode(GRAY_W'(pointer_t'(read_binary + 1'b1))));
      end
    end

  // Decoded pointers of the other side lag one cycle more, which only understates the room.
  // With levels the empty flag is taken from the decoded write pointer too.
  logic ram_valid;

  if (LEVELS) begin : g_levels
    pointer_t read_seen, written;

    always_ff @(posedge write_clk or posedge write_rst)
      if (write_rst)
        read_seen <= '0;
      else
        read_seen <= pointer_t'(gray_decode(GRAY_W'(read_gray_sync[1])));

    always_ff @(posedge read_clk or posedge read_rst)
      if (read_rst)
        written <= '0;
      else
        written <= pointer_t'(gray_decode(GRAY_W'(write_gray_sync[1])));

    assign write_level = write_binary - read_seen;
    assign read_level  = written - read_binary + pointer_t'(ram_valid) + pointer_t'(OUTPUT_REG && read_valid);
    assign empty       = read_binary == written;
  end else begin : g_no_levels
    assign write_level = '0;
    assign read_level  = '0;
    assign empty       = read_gray == write_gray_sync[1];
  end

  // head entry shown ahead, in the RAM output register or in a fabric register behind it,
  // because the block RAM's own output is too slow to decode in the same cycle
  if (OUTPUT_REG) begin : g_output_reg
    logic move;

    assign move  = ram_valid && (!read_valid || read_pop);
    assign fetch = !empty && (!ram_valid || move);

    always_ff @(posedge read_clk or posedge read_rst)
      if (read_rst) begin
        read_valid <= 1'b0;
        read_data  <= '0;
        ram_valid  <= 1'b0;
      end else begin
        if (fetch)
          ram_valid <= 1'b1;
        else if (move)
          ram_valid <= 1'b0;
        if (move) begin
          read_data  <= ram_data;
          read_valid <= 1'b1;
        end else if (read_pop)
          read_valid <= 1'b0;
      end
  end else begin : g_ram_output
    assign ram_valid = read_valid;
    assign read_data = ram_data;
    assign fetch     = !empty && (!ram_valid || read_pop);

    always_ff @(posedge read_clk or posedge read_rst)
      if (read_rst)
        read_valid <= 1'b0;
      else if (fetch)
        read_valid <= 1'b1;
      else if (read_pop)
        read_valid <= 1'b0;
  end

`ifndef SYNTHESIS
  always_ff @(posedge read_clk)
    if (!read_rst)
      assert (!(read_pop && !read_valid))
        else $error("async_fifo: pop while empty");
`endif

endmodule
