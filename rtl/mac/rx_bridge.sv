module rx_bridge
  import gray_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        frame_start,
  input  logic [1:0]  sfd_tag,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        frame_end,
  input  logic        frame_good,

  input  logic        sys_clk,
  input  logic        sys_rst,
  output logic        rd_clear,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [1:0]  word_kind,
  output logic [1:0]  word_bytes,
  output logic [31:0] word_data
);

  // word kinds, an end word carrying 0 to 3 trailing bytes
  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_START    = 2'd1;
  localparam logic [1:0] KIND_END_GOOD = 2'd2;
  localparam logic [1:0] KIND_END_BAD  = 2'd3;

  localparam int ADDR_W = 9;

  typedef logic [ADDR_W:0] pointer_t;

  // clear both sides while either side is in reset
  logic wr_clear;
  logic wr_rx_clear;

  reset_sync u_write_clear (
    .clk         (rx_clk),
    .async_reset (sys_rst),
    .rst         (wr_clear)
  );

  // The write side sees rx_rst only at rx_clk edges, because the block RAM samples its write
  // port and is not reset. A write cut by an asynchronous clear could land at an address with
  // some bits cleared, among words that the read side takes before its own clear.
  clear_sync u_write_rx_clear (
    .clk         (rx_clk),
    .rst         (wr_clear),
    .async_clear (rx_rst),
    .pending     (),
    .clear       (wr_rx_clear)
  );

  // seen in sys_clk through flops of that clock, because the parser samples rd_clear
  clear_sync u_read_clear (
    .clk         (sys_clk),
    .rst         (sys_rst),
    .async_clear (rx_rst),
    .pending     (),
    .clear       (rd_clear)
  );

  logic [ADDR_W:0] read_gray;
  logic [ADDR_W:0] write_gray_sync [2];

  // write side
  logic [ADDR_W:0] write_ptr;
  logic [ADDR_W:0] write_gray;
  logic [ADDR_W:0] read_gray_sync [2];
  logic [ADDR_W:0] read_ptr_seen;
  logic [ADDR_W:0] used;
  logic            room_start;
  logic            room_data;
  logic            in_frame;
  logic            overflow;
  logic [23:0]     pending;
  logic [1:0]      pending_count;
  logic            write_enable;
  logic [35:0]     write_data;

  assign used = write_ptr - read_ptr_seen;

  // One entry is kept for the end word, so a started frame can always be closed. The room
  // flags lag by a cycle and up to two writes, and the thresholds allow for that.
  always_ff @(posedge rx_clk or posedge wr_clear)
    if (wr_clear) begin
      write_ptr      <= '0;
      write_gray     <= '0;
      read_gray_sync[0] <= '0;
      read_gray_sync[1] <= '0;
      read_ptr_seen  <= '0;
      room_start     <= 1'b0;
      room_data      <= 1'b0;
      in_frame       <= 1'b0;
      overflow       <= 1'b0;
      pending        <= '0;
      pending_count  <= '0;
      write_enable   <= 1'b0;
      write_data     <= '0;
    end else if (wr_rx_clear) begin
      write_ptr      <= '0;
      write_gray     <= '0;
      read_gray_sync[0] <= '0;
      read_gray_sync[1] <= '0;
      read_ptr_seen  <= '0;
      room_start     <= 1'b0;
      room_data      <= 1'b0;
      in_frame       <= 1'b0;
      overflow       <= 1'b0;
      pending_count  <= '0;
      write_enable   <= 1'b0;
    end else begin
      read_gray_sync[0] <= read_gray;
      read_gray_sync[1] <= read_gray_sync[0];
      read_ptr_seen  <= pointer_t'(gray_decode(GRAY_W'(read_gray_sync[1])));
      room_start     <= used <= (ADDR_W + 1)'((1 << ADDR_W) - 6);
      room_data      <= used <= (ADDR_W + 1)'((1 << ADDR_W) - 5);
      write_gray     <= pointer_t'(gray_encode(GRAY_W'(write_ptr)));
      write_enable   <= 1'b0;

      if (write_enable)
        write_ptr <= write_ptr + 1'b1;

      if (frame_start) begin
        pending_count <= '0;
        overflow      <= 1'b0;
        in_frame      <= room_start;
        if (room_start) begin
          write_enable <= 1'b1;
          write_data   <= {KIND_START, 2'd0, 30'd0, sfd_tag};
        end
      end else if (byte_valid && in_frame) begin
        pending       <= {pending[15:0], byte_data};
        pending_count <= pending_count + 1'b1;
        if (pending_count == 2'd3) begin
          if (room_data && !overflow) begin
            write_enable <= 1'b1;
            write_data   <= {KIND_DATA, 2'd0, pending, byte_data};
          end else begin
            overflow <= 1'b1;
          end
        end
      end else if (frame_end && in_frame) begin
        in_frame     <= 1'b0;
        write_enable <= 1'b1;
        write_data[35:32] <= {frame_good && !overflow ? KIND_END_GOOD : KIND_END_BAD, pending_count};
        case (pending_count)
          2'd1:    write_data[31:0] <= {pending[7:0], 24'd0};
          2'd2:    write_data[31:0] <= {pending[15:0], 16'd0};
          2'd3:    write_data[31:0] <= {pending[23:0], 8'd0};
          default: write_data[31:0] <= '0;
        endcase
      end
    end

  logic [35:0] read_data;
  logic [ADDR_W:0] read_ptr;
  logic            read_enable;

  rpd_ram_1r1w #(
    .DEPTH (1 << ADDR_W),
    .WIDTH (36)
  ) u_ram (
    .write_clk    (rx_clk),
    .write_enable (write_enable),
    .write_addr   (write_ptr[ADDR_W-1:0]),
    .write_data   (write_data),
    .read_clk     (sys_clk),
    .read_enable  (read_enable),
    .read_addr    (read_ptr[ADDR_W-1:0]),
    .read_data    (read_data)
  );

  // read side with a two-entry output buffer
  logic            in_flight;
  logic [35:0]     buffer [2];
  logic            buffer_head;
  logic            buffer_tail;
  logic [1:0]      buffer_count;
  logic            take;
  logic            empty;

  assign empty       = pointer_t'(gray_decode(GRAY_W'(write_gray_sync[1]))) == read_ptr;
  assign take        = word_valid & word_ready;
  assign read_enable = !rd_clear && !empty
                       && ({1'b0, buffer_count} + {2'd0, in_flight} - {2'd0, take}) < 3'd2;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      read_ptr        <= '0;
      read_gray       <= '0;
      write_gray_sync[0] <= '0;
      write_gray_sync[1] <= '0;
      in_flight       <= 1'b0;
      buffer_head     <= 1'b0;
      buffer_tail     <= 1'b0;
      buffer_count    <= '0;
    end else if (rd_clear) begin
      read_ptr        <= '0;
      read_gray       <= '0;
      write_gray_sync[0] <= '0;
      write_gray_sync[1] <= '0;
      in_flight       <= 1'b0;
      buffer_head     <= 1'b0;
      buffer_tail     <= 1'b0;
      buffer_count    <= '0;
    end else begin
      write_gray_sync[0] <= write_gray;
      write_gray_sync[1] <= write_gray_sync[0];
      in_flight       <= read_enable;
      if (read_enable)
        read_ptr <= read_ptr + 1'b1;
      read_gray <= pointer_t'(gray_encode(GRAY_W'(pointer_t'(read_ptr + pointer_t'(read_enable)))));
      if (take)
        buffer_head <= ~buffer_head;
      if (in_flight)
        buffer_tail <= ~buffer_tail;
      buffer_count <= buffer_count + {1'b0, in_flight} - {1'b0, take};
    end

  always_ff @(posedge sys_clk)
    if (in_flight)
      buffer[buffer_tail] <= read_data;

  assign word_valid = buffer_count != 0;
  assign word_kind  = buffer[buffer_head][35:34];
  assign word_bytes = buffer[buffer_head][33:32];
  assign word_data  = buffer[buffer_head][31:0];

endmodule
