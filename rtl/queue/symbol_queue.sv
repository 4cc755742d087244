module symbol_queue
  import rpd_pkg::*;
  import rpd_regs_pkg::*;
(
  input  logic                    sys_clk,
  input  logic                    sys_rst,

  // parser write port
  output logic                    wr_accept,
  output logic [13:0]             wr_level_words,
  output logic [7:0]              wr_level_descs,
  input  logic                    wr_valid,
  input  logic [31:0]             wr_data,
  input  logic                    wr_rewind,
  input  logic                    wr_commit,
  input  stime_t                  wr_time,
  input  logic [8:0]              wr_count,
  input  logic [15:0]             wr_sequence,
  input  logic                    wr_full_drop,

  input  logic [31:0]             early_limit,

  // port register window
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [7:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  input  logic                    res_clk,
  input  logic                    res_rst,

  // scheduler read port
  output logic                    rd_clear,
  output logic                    desc_valid,
  output stime_t                  desc_time,
  output logic [8:0]              desc_count,
  output logic [QUEUE_ADDR_W-1:0] desc_start,
  output logic                    desc_seen,
  input  logic                    desc_pop,
  input  logic                    release_en,
  input  logic                    release_desc,
  input  logic [QUEUE_ADDR_W-1:0] release_end,
  input  logic                    data_read,
  input  logic [QUEUE_ADDR_W-1:0] data_addr,
  output logic [35:0]             data_word,
  output logic [31:0]             early_limit_res,
  output logic [15:0]             delay_trim_res,
  input  logic [5:0]              events
);

  localparam int BLOCKS = QUEUE_WORDS / 512;
  localparam logic [QUEUE_ADDR_W-1:0] LAST_ADDR = QUEUE_ADDR_W'(QUEUE_WORDS - 1);

  // Clear both sides while either side is in reset. The sys_clk side sees a res_clk reset
  // through flops of its own clock, so sys_clear changes only at sys_clk edges. A sys_clk
  // reset always resets res_clk too, so rd_clear may follow it at once.
  logic [1:0] sys_rst_seen;
  logic       sys_clear;

  clear_sync u_sys_clear (
    .clk         (sys_clk),
    .rst         (sys_rst),
    .async_clear (res_rst),
    .pending     (),
    .clear       (sys_clear)
  );

  always_ff @(posedge res_clk or posedge sys_rst)
    if (sys_rst)
      sys_rst_seen <= 2'b11;
    else
      sys_rst_seen <= {sys_rst_seen[0], 1'b0};

  assign rd_clear = sys_rst_seen[1];

  logic sys_ready;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst)
      sys_ready <= 1'b0;
    else
      sys_ready <= 1'b1;

  assign wr_accept = sys_ready & ~sys_clear;

  // data write pointer
  logic [QUEUE_ADDR_W-1:0] write_addr;
  logic                    write_wrap;
  logic [QUEUE_ADDR_W-1:0] commit_addr;
  logic                    commit_wrap;
  logic                    data_write;

  assign data_write = wr_valid & wr_accept;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      write_addr  <= '0;
      write_wrap  <= 1'b0;
    end else if (sys_clear) begin
      write_addr  <= '0;
      write_wrap  <= 1'b0;
    end else if (wr_rewind) begin
      write_addr  <= commit_addr;
      write_wrap  <= commit_wrap;
    end else if (data_write) begin
      if (write_addr == LAST_ADDR) begin
        write_addr <= '0;
        write_wrap <= ~write_wrap;
      end else begin
        write_addr <= write_addr + 1'b1;
      end
    end

  // odd parity per byte
  logic [3:0] write_parity;

  always_comb
    for (int b = 0; b < 4; b++)
      write_parity[b] = ~^wr_data[8*b +: 8];

  // data ring
  wire  [BLOCKS-1:0][35:0] block_data;
  logic [3:0]  read_block;

  genvar block;

  for (block = 0; block < BLOCKS; block++) begin : g_block
    rpd_ram_1r1w #(
      .DEPTH (512),
      .WIDTH (36)
    ) u_ram (
      .write_clk    (sys_clk),
      .write_enable (data_write && write_addr[12:9] == block),
      .write_addr   (write_addr[8:0]),
      .write_data   ({write_parity, wr_data}),
      .read_clk     (res_clk),
      .read_enable  (data_read && data_addr[12:9] == block),
      .read_addr    (data_addr[8:0]),
      .read_data    (block_data[block])
    );
  end

  always_ff @(posedge res_clk) begin
    if (data_read)
      read_block <= data_addr[12:9];
    data_word <= block_data[read_block];
  end

  // commit: two descriptor words, then publish
  logic [71:0]             desc_word_high;
  logic [71:0]             desc_word_low;
  logic [1:0]              desc_phase;
  logic [7:0]              desc_committed;
  logic                    desc_write;
  logic [7:0]              desc_write_addr;
  logic [71:0]             desc_write_data;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      desc_phase     <= '0;
      desc_committed <= '0;
      commit_addr    <= '0;
      commit_wrap    <= 1'b0;
      desc_word_low  <= '0;
      desc_word_high <= '0;
    end else if (sys_clear) begin
      desc_phase     <= '0;
      desc_committed <= '0;
      commit_addr    <= '0;
      commit_wrap    <= 1'b0;
    end else begin
      if (wr_commit) begin
        desc_word_low  <= wr_time[71:0];
        desc_word_high <= {18'd0, wr_sequence, commit_addr, wr_count, wr_time[87:72]};
        desc_phase     <= 2'd1;
        commit_addr    <= write_addr;
        commit_wrap    <= write_wrap;
      end else if (desc_phase == 2'd1) begin
        desc_phase     <= 2'd2;
      end else if (desc_phase == 2'd2) begin
        desc_phase     <= 2'd0;
        desc_committed <= desc_committed + 1'b1;
      end
    end

  assign desc_write      = desc_phase != 2'd0;
  assign desc_write_addr = {desc_committed[6:0], desc_phase == 2'd2};
  assign desc_write_data = desc_phase == 2'd2 ? desc_word_high : desc_word_low;

  logic [7:0]  desc_read_addr;
  logic        desc_read;
  logic [71:0] desc_read_data;

  rpd_ram_1r1w #(
    .DEPTH (256),
    .WIDTH (72)
  ) u_desc_ram (
    .write_clk    (sys_clk),
    .write_enable (desc_write),
    .write_addr   (desc_write_addr),
    .write_data   (desc_write_data),
    .read_clk     (res_clk),
    .read_enable  (desc_read),
    .read_addr    (desc_read_addr),
    .read_data    (desc_read_data)
  );

  // crossings
  logic [7:0]              res_committed;
  logic [7:0]              desc_released;
  logic [QUEUE_ADDR_W-1:0] release_addr;
  logic                    release_wrap;
  logic [7:0]              sys_released;
  logic [QUEUE_ADDR_W-1:0] sys_release_addr;
  logic                    sys_release_wrap;

  queue_crossing #(
    .WIDTH (8)
  ) u_commit_crossing (
    .src_clk    (sys_clk),
    .src_rst    (sys_rst),
    .src_clear  (sys_clear),
    .src_data   (desc_committed),
    .src_load   (),
    .dst_clk    (res_clk),
    .dst_rst    (res_rst),
    .dst_clear  (rd_clear),
    .dst_data   (res_committed),
    .dst_update ()
  );

  queue_crossing #(
    .WIDTH (8 + 1 + QUEUE_ADDR_W)
  ) u_release_crossing (
    .src_clk    (res_clk),
    .src_rst    (res_rst),
    .src_clear  (rd_clear),
    .src_data   ({desc_released, release_wrap, release_addr}),
    .src_load   (),
    .dst_clk    (sys_clk),
    .dst_rst    (sys_rst),
    .dst_clear  (sys_clear),
    .dst_data   ({sys_released, sys_release_wrap, sys_release_addr}),
    .dst_update ()
  );

  queue_crossing #(
    .WIDTH       (32),
    .RESET_VALUE (32'd12500)
  ) u_limit_crossing (
    .src_clk    (sys_clk),
    .src_rst    (sys_rst),
    .src_clear  (1'b0),
    .src_data   (early_limit),
    .src_load   (),
    .dst_clk    (res_clk),
    .dst_rst    (res_rst),
    .dst_clear  (1'b0),
    .dst_data   (early_limit_res),
    .dst_update ()
  );

  // register slave
  logic        reg_write;
  logic [31:0] register_value;

  reg_slave u_slave (
    .clk       (sys_clk),
    .rst       (sys_rst),
    .req       (reg_req),
    .we        (reg_we),
    .slow_read (1'b0),
    .read_data (register_value),
    .ack       (reg_ack),
    .rdata     (reg_rdata),
    .write     (reg_write),
    .read      (),
    .late_read ()
  );

  // DELAY_TRIM
  logic [15:0] delay_trim;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst)
      delay_trim <= '0;
    else if (reg_write && reg_addr == DELAY_TRIM_OFFSET)
      delay_trim <= reg_wdata[DELAY_TRIM_TRIM_LSB +: DELAY_TRIM_TRIM_WIDTH];

  queue_crossing #(
    .WIDTH (16)
  ) u_trim_crossing (
    .src_clk    (sys_clk),
    .src_rst    (sys_rst),
    .src_clear  (1'b0),
    .src_data   (delay_trim),
    .src_load   (),
    .dst_clk    (res_clk),
    .dst_rst    (res_rst),
    .dst_clear  (1'b0),
    .dst_data   (delay_trim_res),
    .dst_update ()
  );

  // level seen from the write side
  always_comb begin
    if (commit_wrap == sys_release_wrap)
      wr_level_words = {1'b0, commit_addr} - {1'b0, sys_release_addr};
    else
      wr_level_words = 14'(QUEUE_WORDS) + {1'b0, commit_addr} - {1'b0, sys_release_addr};
    wr_level_descs = desc_committed - sys_released;
  end

  // descriptor fetch into a four-entry head buffer
  stime_t                  head_time [4];
  logic [8:0]              head_size [4];
  logic [QUEUE_ADDR_W-1:0] head_start [4];
  logic [1:0] head_first;
  logic [1:0] head_last;
  logic [2:0] head_count;
  logic [7:0] fetch_index;
  logic [1:0] fetch_stage;
  logic       fetch_start;
  logic       head_push;
  logic [71:0] fetched_low;
  logic [7:0] visible;
  logic [7:0] consumed;
  logic [7:0] position;
  logic       show;

  // a new fetch may overlap the last cycle of the previous one
  assign fetch_start  = fetch_stage != 2'd1 && fetch_index != res_committed
                        && head_count + {2'b0, fetch_stage == 2'd2} < 3'd4;
  assign desc_read    = fetch_start || fetch_stage == 2'd1;
  assign desc_read_addr = {fetch_index[6:0], fetch_stage == 2'd1};
  assign head_push    = fetch_stage == 2'd2;

  // A committed descriptor is shown once it is in the head buffer, or at once when it is at
  // least four places back, because it cannot reach the head before it has been fetched.
  assign position = visible - consumed;
  assign show     = visible != res_committed
                    && ({5'd0, head_count} + {7'd0, head_push} > position || position >= 8'd4);

  always_ff @(posedge res_clk or posedge res_rst)
    if (res_rst) begin
      fetch_stage <= '0;
      fetch_index <= '0;
      head_first  <= '0;
      head_last   <= '0;
      head_count  <= '0;
      desc_seen   <= 1'b0;
      fetched_low <= '0;
      visible     <= '0;
      consumed    <= '0;
    end else if (rd_clear) begin
      fetch_stage <= '0;
      fetch_index <= '0;
      head_first  <= '0;
      head_last   <= '0;
      head_count  <= '0;
      desc_seen   <= 1'b0;
      visible     <= '0;
      consumed    <= '0;
    end else begin
      desc_seen <= show;
      if (show)
        visible <= visible + 1'b1;
      if (desc_pop && head_count != 0)
        consumed <= consumed + 1'b1;
      case (fetch_stage)
        2'd1: begin
          fetch_stage <= 2'd2;
          fetch_index <= fetch_index + 1'b1;
        end
        default: fetch_stage <= fetch_start ? 2'd1 : 2'd0;
      endcase
      if (fetch_stage == 2'd1)
        fetched_low <= desc_read_data;
      if (head_push)
        head_last <= head_last + 1'b1;
      if (desc_pop && head_count != 0)
        head_first <= head_first + 1'b1;
      head_count <= head_count + {2'b0, head_push} - {2'b0, desc_pop && head_count != 0};
    end

  always_ff @(posedge res_clk)
    if (head_push) begin
      head_time[head_last]  <= {desc_read_data[15:0], fetched_low};
      head_size[head_last]  <= desc_read_data[24:16];
      head_start[head_last] <= desc_read_data[37:25];
    end

  assign desc_valid = head_count != 0;

`ifndef SYNTHESIS
  logic res_ready;

  always_ff @(posedge res_clk or posedge res_rst)
    if (res_rst)
      res_ready <= 1'b0;
    else
      res_ready <= 1'b1;

  // the head of the queue is always one that has been shown
  always @(posedge res_clk)
    if (res_ready && !rd_clear && head_count != 0 && visible == consumed)
      $error("%m: head descriptor in use before it was shown");
`endif
  assign desc_time  = head_time[head_first];
  assign desc_count = head_size[head_first];
  assign desc_start = head_start[head_first];

  // release
  always_ff @(posedge res_clk or posedge res_rst)
    if (res_rst) begin
      desc_released <= '0;
      release_addr  <= '0;
      release_wrap  <= 1'b0;
    end else if (rd_clear) begin
      desc_released <= '0;
      release_addr  <= '0;
      release_wrap  <= 1'b0;
    end else if (release_en) begin
      if (release_desc)
        desc_released <= desc_released + 1'b1;
      release_addr <= release_end;
      if (release_end < release_addr)
        release_wrap <= ~release_wrap;
    end

  // scheduler events to held deltas
  localparam int EVENTS = 6;

  logic [7:0] delta [EVENTS];
  logic [7:0] sys_delta [EVENTS];
  logic [8*EVENTS-1:0] delta_flat;
  logic [8*EVENTS-1:0] sys_delta_flat;
  logic                delta_load;
  logic                delta_update;

  always_comb
    for (int e = 0; e < EVENTS; e++) begin
      delta_flat[8*e +: 8] = delta[e];
      sys_delta[e]         = sys_delta_flat[8*e +: 8];
    end

  always_ff @(posedge res_clk or posedge res_rst)
    if (res_rst) begin
      for (int e = 0; e < EVENTS; e++)
        delta[e] <= '0;
    end else if (rd_clear) begin
      for (int e = 0; e < EVENTS; e++)
        delta[e] <= '0;
    end else begin
      for (int e = 0; e < EVENTS; e++)
        if (delta_load)
          delta[e] <= {7'd0, events[e]};
        else if (events[e] && delta[e] != 8'hFF)
          delta[e] <= delta[e] + 1'b1;
    end

  queue_crossing #(
    .WIDTH (8 * EVENTS)
  ) u_event_crossing (
    .src_clk    (res_clk),
    .src_rst    (res_rst),
    .src_clear  (rd_clear),
    .src_data   (delta_flat),
    .src_load   (delta_load),
    .dst_clk    (sys_clk),
    .dst_rst    (sys_rst),
    .dst_clear  (sys_clear),
    .dst_data   (sys_delta_flat),
    .dst_update (delta_update)
  );

  // counters by window offset: 1 late, 2 early, 3 full, 4 underrun, 5 parity, 6 grid, 7 launch
  function automatic logic [7:0] event_delta(input logic [2:0] index);
    case (index)
      3'd1:    return sys_delta[0];
      3'd2:    return sys_delta[1];
      3'd4:    return sys_delta[2];
      3'd5:    return sys_delta[3];
      3'd6:    return sys_delta[4];
      3'd7:    return sys_delta[5];
      default: return 8'd0;
    endcase
  endfunction

  // Increments wait in small accumulators until a sequencer folds them into the counter file,
  // one counter per cycle, so one adder serves all seven.
  logic [31:0] counter_file [8];
  logic [8:0]  pending [8];
  logic [7:0]  clear_pending;
  logic [2:0]  visit;
  logic [31:0] visit_base;
  logic [32:0] visit_sum;
  logic [2:0]  reg_index;

  assign reg_index  = reg_addr[4:2];
  logic [8:0]  arriving [8];

  always_comb
    for (int c = 0; c < 8; c++)
      arriving[c] = (delta_update ? {1'b0, event_delta(3'(c))} : 9'd0)
                  + {8'd0, c == 3 && wr_full_drop && wr_accept};

  assign visit_base = clear_pending[visit] ? 32'd0 : counter_file[visit];
  assign visit_sum  = {1'b0, visit_base} + {24'd0, pending[visit]};

  always_ff @(posedge sys_clk)
    counter_file[visit] <= visit_sum[32] ? 32'hFFFF_FFFF : visit_sum[31:0];

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      visit         <= '0;
      clear_pending <= '1;
      for (int c = 0; c < 8; c++)
        pending[c] <= '0;
    end else begin
      visit <= visit + 1'b1;
      for (int c = 0; c < 8; c++)
        pending[c] <= (visit == 3'(c) ? 9'd0 : pending[c]) + arriving[c];
      clear_pending[visit] <= 1'b0;
      if (reg_write && reg_addr[7:5] == 3'd0 && reg_addr[1:0] == 2'd0 && reg_index != 3'd0)
        clear_pending[reg_index] <= 1'b1;
    end

  // register reads, zero for a counter whose clear is pending
  always_comb begin
    register_value = '0;
    if (reg_addr[7:5] == 3'd0 && reg_addr[1:0] == 2'd0) begin
      if (reg_index == 3'd0)
        register_value = {8'd0, wr_level_descs, 3'd0, wr_level_words[12:0]};
      else if (!clear_pending[reg_index])
        register_value = counter_file[reg_index];
    end
    if (reg_addr == DELAY_TRIM_OFFSET)
      register_value = {16'd0, delay_trim};
  end

`ifndef SYNTHESIS
  logic [13:0] uncommitted_words;

  assign uncommitted_words = write_wrap == commit_wrap
                           ? {1'b0, write_addr} - {1'b0, commit_addr}
                           : 14'(QUEUE_WORDS) + {1'b0, write_addr} - {1'b0, commit_addr};

  always @(posedge sys_clk)
    if (sys_ready && !sys_clear) begin
      if (wr_commit && desc_phase != 2'd0)
        $error("%m: commit while the previous descriptor is being written");
      if (wr_commit && wr_valid)
        $error("%m: commit together with a data write");
      if (wr_commit && wr_count != 9'(uncommitted_words))
        $error("%m: committed count %0d disagrees with the words written", wr_count);
      if (wr_level_words > 14'(QUEUE_WORDS) || wr_level_descs > 8'(DESC_ENTRIES))
        $error("%m: level out of range, words %0d descriptors %0d commit %0d/%0d release %0d/%0d", wr_level_words, wr_level_descs, commit_wrap, commit_addr, sys_release_wrap, sys_release_addr);
    end

  always @(posedge res_clk)
    if (res_ready && !rd_clear && desc_pop && head_count == 0)
      $error("%m: pop of an empty head buffer");
`endif

endmodule
