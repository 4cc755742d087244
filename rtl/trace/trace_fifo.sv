module trace_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 512,
  parameter int ADDR_W = $clog2(DEPTH)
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

  function automatic pointer_t to_gray(input pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic pointer_t to_binary(input pointer_t gray);
    pointer_t binary;
    binary[ADDR_W] = gray[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // decoded pointers of the other side lag one cycle more, which only understates the room
  pointer_t read_seen, written;
  pointer_t write_binary, write_gray;
  pointer_t read_binary, read_gray;
  (* async_reg = "true" *) pointer_t read_gray_sync [2];
  (* async_reg = "true" *) pointer_t write_gray_sync [2];

  logic [WIDTH-1:0] ram_data;
  logic             ram_valid, move;
  logic write_running, full, push;
  logic empty, fetch;

  // write side
  assign full        = write_gray == {~read_gray_sync[1][ADDR_W -: 2], read_gray_sync[1][ADDR_W-2:0]};
  assign write_ready = write_running && !full;
  assign push        = write_valid && write_ready;
  assign write_level = write_binary - read_seen;

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) begin
      write_running     <= 1'b0;
      write_binary      <= '0;
      write_gray        <= '0;
      read_gray_sync[0] <= '0;
      read_gray_sync[1] <= '0;
      read_seen         <= '0;
    end else begin
      read_seen         <= to_binary(read_gray_sync[1]);
      write_running     <= 1'b1;
      read_gray_sync[0] <= read_gray;
      read_gray_sync[1] <= read_gray_sync[0];
      if (push) begin
        write_binary <= write_binary + 1'b1;
        write_gray   <= to_gray(write_binary + 1'b1);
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

  // read side, head entry shown ahead in a fabric register behind the RAM output,
  // because the block RAM's own output is too slow to decode in the same cycle
  assign empty      = read_binary == written;
  assign move       = ram_valid && (!read_valid || read_pop);
  assign fetch      = !empty && (!ram_valid || move);
  assign read_level = written - read_binary + pointer_t'(ram_valid) + pointer_t'(read_valid);

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) begin
      read_valid         <= 1'b0;
      read_data          <= '0;
      ram_valid          <= 1'b0;
      read_binary        <= '0;
      read_gray          <= '0;
      write_gray_sync[0] <= '0;
      write_gray_sync[1] <= '0;
      written            <= '0;
    end else begin
      written            <= to_binary(write_gray_sync[1]);
      write_gray_sync[0] <= write_gray;
      write_gray_sync[1] <= write_gray_sync[0];
      if (fetch) begin
        read_binary <= read_binary + 1'b1;
        read_gray   <= to_gray(read_binary + 1'b1);
      end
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

`ifndef SYNTHESIS
  always_ff @(posedge read_clk)
    if (!read_rst)
      assert (!(read_pop && !read_valid))
        else $error("trace_fifo: pop while empty");
`endif

endmodule
