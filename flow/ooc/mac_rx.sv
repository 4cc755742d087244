module mac_rx
  import rpd_pkg::*;
(
  input  logic                   rx_clk,
  input  logic                   rx_rst,
  input  logic [3:0]             rxd_rise,
  input  logic [3:0]             rxd_fall,
  input  logic                   rx_ctl_rise,
  input  logic                   rx_ctl_fall,
  input  logic                   rx_cal_rst,
  output logic                   rx_delay_load_n,
  output logic                   rx_delay_move,

  input  logic                   sys_clk,
  input  logic                   sys_rst,
  input  logic                   res_running,
  input  logic [47:0]            tod_sec,
  input  logic [29:0]            tod_ns,

  input  logic [PORTS-1:0]       q_accept,
  input  logic [PORTS-1:0][13:0] q_level_words,
  input  logic [PORTS-1:0][7:0]  q_level_descs,
  output logic [PORTS-1:0]       q_write,
  output logic [31:0]            q_data,
  output logic [PORTS-1:0]       q_rewind,
  output logic [PORTS-1:0]       q_commit,
  output stime_t                 q_time,
  output logic [8:0]             q_count,
  output logic [15:0]            q_sequence,
  output logic [PORTS-1:0]       q_full_drop,

  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   ptp_req,
  input  logic                   ptp_we,
  input  logic [7:0]             ptp_addr,
  input  logic [31:0]            ptp_wdata,
  output logic                   ptp_ack,
  output logic [31:0]            ptp_rdata
);

  // the 1588 clock and the queues drive these from flops, so their paths into the parser are timed
  logic                   res_running_q;
  logic [47:0]            tod_sec_q;
  logic [29:0]            tod_ns_q;
  logic [PORTS-1:0]       q_accept_q;
  logic [PORTS-1:0][13:0] q_level_words_q;
  logic [PORTS-1:0][7:0]  q_level_descs_q;

  always_ff @(posedge sys_clk) begin
    res_running_q   <= res_running;
    tod_sec_q       <= tod_sec;
    tod_ns_q        <= tod_ns;
    q_accept_q      <= q_accept;
    q_level_words_q <= q_level_words;
    q_level_descs_q <= q_level_descs;
  end

  logic       frame_start, byte_valid, frame_end, frame_good;
  logic [7:0] byte_data;
  logic       sfd_toggle;
  logic [1:0] sfd_tag;
  logic       rx_accept_normal, rx_accept_swapped;
  logic       attempt_start, attempt_end, attempt_good, frame_swapped;

  logic rx_clear;

  clear_sync u_rx_clear (
    .clk         (rx_clk),
    .rst         (rx_cal_rst),
    .async_clear (rx_rst),
    .pending     (),
    .clear       (rx_clear)
  );

  rgmii_rx u_mac_rx (
    .clk            (rx_clk),
    .rst            (rx_cal_rst),
    .clear          (rx_clear),
    .rxd_rise       (rxd_rise),
    .rxd_fall       (rxd_fall),
    .rx_ctl_rise    (rx_ctl_rise),
    .rx_ctl_fall    (rx_ctl_fall),
    .accept_normal  (rx_accept_normal),
    .accept_swapped (rx_accept_swapped),
    .frame_start    (frame_start),
    .byte_valid     (byte_valid),
    .byte_data      (byte_data),
    .frame_end      (frame_end),
    .frame_good     (frame_good),
    .sfd_toggle     (sfd_toggle),
    .sfd_tag        (sfd_tag),
    .attempt_start  (attempt_start),
    .attempt_end    (attempt_end),
    .attempt_good   (attempt_good),
    .frame_swapped  (frame_swapped)
  );

  logic [31:0] rx_calibration;
  logic        rx_calibration_toggle;

  rgmii_rx_cal u_rx_cal (
    .clk            (rx_clk),
    .rst            (rx_cal_rst),
    .attempt_start  (attempt_start),
    .attempt_end    (attempt_end),
    .attempt_good   (attempt_good),
    .frame_swapped  (frame_swapped),
    .accept_normal  (rx_accept_normal),
    .accept_swapped (rx_accept_swapped),
    .delay_load_n   (rx_delay_load_n),
    .delay_move     (rx_delay_move),
    .result         (rx_calibration),
    .result_toggle  (rx_calibration_toggle)
  );

  logic        bridge_clear, word_valid, word_ready;
  logic [1:0]  word_kind, word_bytes;
  logic [31:0] word_data;

  rx_bridge u_rx_bridge (
    .rx_clk      (rx_clk),
    .rx_rst      (rx_rst),
    .frame_start (frame_start),
    .sfd_tag     (sfd_tag),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .frame_end   (frame_end),
    .frame_good  (frame_good),
    .sys_clk     (sys_clk),
    .sys_rst     (sys_rst),
    .rd_clear    (bridge_clear),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_kind   (word_kind),
    .word_bytes  (word_bytes),
    .word_data   (word_data)
  );

  payload_parser #(
    .RX_STAMP_LATENCY_NS (46),
    .WITH_RX_CALIBRATION (1'b1)
  ) u_parser (
    .clk           (sys_clk),
    .rst           (sys_rst),
    .res_running   (res_running_q),
    .tod_sec       (tod_sec_q),
    .tod_ns        (tod_ns_q),
    .sfd_toggle    (sfd_toggle),
    .sfd_tag       (sfd_tag),
    .rx_calibration        (rx_calibration),
    .rx_calibration_toggle (rx_calibration_toggle),
    .bridge_clear  (bridge_clear),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_kind     (word_kind),
    .word_bytes    (word_bytes),
    .word_data     (word_data),
    .q_accept      (q_accept_q),
    .q_level_words (q_level_words_q),
    .q_level_descs (q_level_descs_q),
    .q_write       (q_write),
    .q_data        (q_data),
    .q_rewind      (q_rewind),
    .q_commit      (q_commit),
    .q_time        (q_time),
    .q_count       (q_count),
    .q_sequence    (q_sequence),
    .q_full_drop   (q_full_drop),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .ptp_req       (ptp_req),
    .ptp_we        (ptp_we),
    .ptp_addr      (ptp_addr),
    .ptp_wdata     (ptp_wdata),
    .ptp_ack       (ptp_ack),
    .ptp_rdata     (ptp_rdata)
  );

endmodule
