module tx_bridge
  import gray_pkg::*;
(
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic        tx_reset_request,
  output logic        wr_clear,
  input  logic        write_enable,
  input  logic [31:0] write_data,

  input  logic        tx_clk,
  input  logic        tx_rst,
  output logic        rd_clear,
  output logic [6:0]  words_available,
  input  logic        read_enable,
  output logic [31:0] read_data
);

  localparam int ADDR_W = 6;

  typedef logic [ADDR_W:0] pointer_t;

  // Clear both sides while either side is in reset. A tx_clk reset is caused by the sys_clk
  // reset or by a sys_clk request, so the write side clears with the request at a sys_clk edge
  // and stays clear, through a synchronizer, until the tx_clk reset has ended.
  (* async_reg = "true" *) logic [1:0] tx_reset_sync;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst)
      tx_reset_sync <= 2'b11;
    else
      tx_reset_sync <= {tx_reset_sync[0], tx_rst};

  assign wr_clear = tx_reset_request || tx_reset_sync[1];

  reset_sync u_read_clear (
    .clk         (tx_clk),
    .async_reset (sys_rst),
    .rst         (rd_clear)
  );

  logic [ADDR_W:0] write_ptr;
  logic [ADDR_W:0] write_gray;
  logic [ADDR_W:0] read_ptr;
  logic [ADDR_W:0] read_ptr_next;
  logic [ADDR_W:0] write_gray_sync [2];
  logic [ADDR_W:0] write_ptr_seen;

  // write side

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (wr_clear) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else begin
      write_ptr  <= write_ptr + (ADDR_W + 1)'(write_enable);
      write_gray <= pointer_t'(gray_encode(GRAY_W'(pointer_t'(write_ptr + pointer_t'(write_enable)))));
    end

  rpd_ram_1r1w #(
    .DEPTH (1 << ADDR_W),
    .WIDTH (32)
  ) u_ram (
    .write_clk    (sys_clk),
    .write_enable (write_enable && !wr_clear),
    .write_addr   (write_ptr[ADDR_W-1:0]),
    .write_data   (write_data),
    .read_clk     (tx_clk),
    .read_enable  (read_enable),
    .read_addr    (read_ptr[ADDR_W-1:0]),
    .read_data    (read_data)
  );

  // read side. The level lags a read by one cycle, so the reader must not read again in the cycle
  // after a read on the strength of it. The incremented pointer is kept ready, so that the late
  // read enable only selects it.
  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      read_ptr           <= '0;
      read_ptr_next      <= (ADDR_W + 1)'(1);
      write_gray_sync[0] <= '0;
      write_gray_sync[1] <= '0;
      write_ptr_seen     <= '0;
      words_available    <= '0;
    end else if (rd_clear) begin
      read_ptr           <= '0;
      read_ptr_next      <= (ADDR_W + 1)'(1);
      write_gray_sync[0] <= '0;
      write_gray_sync[1] <= '0;
      write_ptr_seen     <= '0;
      words_available    <= '0;
    end else begin
      write_gray_sync[0] <= write_gray;
      write_gray_sync[1] <= write_gray_sync[0];
      write_ptr_seen     <= pointer_t'(gray_decode(GRAY_W'(write_gray_sync[1])));
      if (read_enable) begin
        read_ptr      <= read_ptr_next;
        read_ptr_next <= read_ptr_next + 1'b1;
      end
      words_available    <= write_ptr_seen - read_ptr;
    end

endmodule
