`timescale 1ns / 1ps

module tb_xcheck;

  import rpd_pkg::*;

  integer passed = 0;
  integer failed = 0;

  reg rx_clk = 1'b0, sys_clk = 1'b0, res_clk = 1'b0;
  reg rx_rst = 1'b1, sys_rst = 1'b1, res_rst = 1'b1;

  always #4.0 rx_clk = ~rx_clk;
  always #10.0 sys_clk = ~sys_clk;
  always #10.0013 res_clk = ~res_clk;

  // inputs idle, as after a board reset
  reg  [3:0]  rxd = 4'd0;
  reg         rx_ctl = 1'b0;
  reg  [47:0] tod_sec = 48'd0;
  reg  [29:0] tod_ns = 30'd0;
  reg         slot = 1'b0;
  stime_t     tb_time = '0;
  ratio_t     tb_ratio = RATIO_NOMINAL;
  reg         tb_hold = 1'b1;

  always @(posedge res_clk) slot <= res_rst ? 1'b0 : ~slot;

  wire        frame_start, byte_valid, frame_end, frame_good, sfd_toggle;
  wire [7:0]  byte_data;
  wire [1:0]  sfd_tag, word_kind, word_bytes;
  wire        bridge_clear, word_valid, word_ready;
  wire [31:0] word_data;

  // receiver resets as at the top level
  wire rx_base_rst, rx_clear;

  reset_sync u_rx_base_reset (.clk (rx_clk), .async_reset (sys_rst), .rst (rx_base_rst));
  clear_sync u_rx_clear (.clk (rx_clk), .rst (rx_base_rst), .async_clear (rx_rst), .pending (), .clear (rx_clear));

  rgmii_rx u_mac_rx (
    .clk (rx_clk), .rst (rx_base_rst), .clear (rx_clear), .rxd_rise (rxd), .rxd_fall (rxd), .rx_ctl_rise (rx_ctl),
    .rx_ctl_fall (rx_ctl), .frame_start (frame_start), .byte_valid (byte_valid),
    .byte_data (byte_data), .frame_end (frame_end), .frame_good (frame_good),
    .sfd_toggle (sfd_toggle), .sfd_tag (sfd_tag)
  );

  rx_bridge u_rx_bridge (
    .rx_clk (rx_clk), .rx_rst (rx_rst), .frame_start (frame_start), .sfd_tag (sfd_tag),
    .byte_valid (byte_valid), .byte_data (byte_data), .frame_end (frame_end),
    .frame_good (frame_good), .sys_clk (sys_clk), .sys_rst (sys_rst), .rd_clear (bridge_clear),
    .word_valid (word_valid), .word_ready (word_ready), .word_kind (word_kind),
    .word_bytes (word_bytes), .word_data (word_data)
  );

  wire [PORTS-1:0]       q_accept, q_write, q_rewind, q_commit, q_full_drop;
  wire [PORTS-1:0][13:0] q_level_words;
  wire [PORTS-1:0][7:0]  q_level_descs;
  wire [31:0]            q_data;
  stime_t                q_time;
  wire [8:0]             q_count;
  wire [15:0]            q_sequence;
  wire                   reg_ack, ptp_ack;
  wire [31:0]            reg_rdata, ptp_rdata;

  payload_parser u_parser (
    .clk (sys_clk), .rst (sys_rst), .res_running (1'b1), .tod_sec (tod_sec), .tod_ns (tod_ns),
    .sfd_toggle (sfd_toggle), .sfd_tag (sfd_tag), .bridge_clear (bridge_clear),
    .word_valid (word_valid), .word_ready (word_ready), .word_kind (word_kind),
    .word_bytes (word_bytes), .word_data (word_data), .q_accept (q_accept),
    .q_level_words (q_level_words), .q_level_descs (q_level_descs), .q_write (q_write),
    .q_data (q_data), .q_rewind (q_rewind), .q_commit (q_commit), .q_time (q_time),
    .q_count (q_count), .q_sequence (q_sequence), .q_full_drop (q_full_drop),
    .reg_req (1'b0), .reg_we (1'b0), .reg_addr (8'd0), .reg_wdata (32'd0), .reg_ack (reg_ack),
    .reg_rdata (reg_rdata), .ptp_req (1'b0), .ptp_we (1'b0), .ptp_addr (8'd0),
    .ptp_wdata (32'd0), .ptp_ack (ptp_ack), .ptp_rdata (ptp_rdata)
  );

  // one port is enough: the four are the same
  wire        rd_clear, desc_valid, desc_seen, desc_pop, release_en, release_desc, data_read;
  stime_t     desc_time;
  wire [8:0]  desc_count;
  wire [12:0] desc_start, release_end, data_addr;
  wire [35:0] data_word;
  wire [31:0] early_limit_res;
  wire [5:0]  events;
  wire        port_ack;
  wire [31:0] port_rdata;
  wire        rs_slot, rs_clear, rs_advance, obs_desc_seen, obs_launch, obs_drop;
  wire [31:0] rs_sample;
  wire [15:0] rs_frac;

  symbol_queue u_queue (
    .sys_clk (sys_clk), .sys_rst (sys_rst), .wr_accept (q_accept[0]),
    .wr_level_words (q_level_words[0]), .wr_level_descs (q_level_descs[0]),
    .wr_valid (q_write[0]), .wr_data (q_data), .wr_rewind (q_rewind[0]),
    .wr_commit (q_commit[0]), .wr_time (q_time), .wr_count (q_count),
    .wr_sequence (q_sequence), .wr_full_drop (q_full_drop[0]), .early_limit (32'd12500),
    .reg_req (1'b0), .reg_we (1'b0), .reg_addr (8'd0), .reg_wdata (32'd0),
    .reg_ack (port_ack), .reg_rdata (port_rdata), .res_clk (res_clk), .res_rst (res_rst),
    .rd_clear (rd_clear), .desc_valid (desc_valid), .desc_time (desc_time),
    .desc_count (desc_count), .desc_start (desc_start), .desc_seen (desc_seen),
    .desc_pop (desc_pop), .release_en (release_en), .release_desc (release_desc),
    .release_end (release_end), .data_read (data_read), .data_addr (data_addr),
    .data_word (data_word), .early_limit_res (early_limit_res), .events (events)
  );

  assign q_accept[3:1]      = 3'b111;
  assign q_level_words[1]   = 14'd0;
  assign q_level_words[2]   = 14'd0;
  assign q_level_words[3]   = 14'd0;
  assign q_level_descs[1]   = 8'd0;
  assign q_level_descs[2]   = 8'd0;
  assign q_level_descs[3]   = 8'd0;

  launch_scheduler u_sched (
    .clk (res_clk), .rst (res_rst), .slot (slot), .tb_time (tb_time), .tb_ratio (tb_ratio),
    .tb_hold (tb_hold), .early_limit (early_limit_res), .queue_clear (rd_clear),
    .desc_valid (desc_valid), .desc_time (desc_time), .desc_count (desc_count),
    .desc_start (desc_start), .desc_seen (desc_seen), .desc_pop (desc_pop),
    .release_en (release_en), .release_desc (release_desc), .release_end (release_end),
    .data_read (data_read), .data_addr (data_addr), .data_word (data_word),
    .rs_slot (rs_slot), .rs_clear (rs_clear), .rs_advance (rs_advance),
    .rs_sample (rs_sample), .rs_frac (rs_frac), .events (events),
    .obs_desc_seen (obs_desc_seen), .obs_launch (obs_launch), .obs_drop (obs_drop)
  );

  // control outputs, known in every cycle after the resets end
  wire [40:0] control = {frame_start, byte_valid, frame_end, sfd_toggle, bridge_clear, word_valid,
                         word_ready, q_accept, q_write, q_rewind, q_commit, q_full_drop, reg_ack,
                         ptp_ack, desc_valid, desc_seen, desc_pop, release_en, release_desc,
                         data_read, rd_clear, port_ack, rs_slot, rs_clear, rs_advance,
                         obs_desc_seen, obs_launch, obs_drop};
  wire [31:0] known_data = rs_sample;
  wire [48:0] levels = {q_level_words[0], q_level_descs[0], early_limit_res[26:0]};

  reg checking = 1'b0;

  always @(posedge sys_clk)
    if (checking) begin
      if ((^control) === 1'bx || (^known_data) === 1'bx || (^levels) === 1'bx || (^rs_frac) === 1'bx) begin
        failed = failed + 1;
        if (failed < 10)
          $display("FAIL %0t: unknown output %b %h %h", $time, control, known_data, levels);
      end else begin
        passed = passed + 1;
      end
    end

  initial begin
    #1;
    rx_rst = 1'b1; sys_rst = 1'b1; res_rst = 1'b1;
    #200;
    rx_rst = 1'b0;
    #40;
    sys_rst = 1'b0;
    #60;
    res_rst = 1'b0;
    #100;
    checking = 1'b1;
    #20000;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
