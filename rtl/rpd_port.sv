module rpd_port
  import rpd_pkg::*;
(
  input  logic                  sys_clk,
  input  logic                  sys_rst,
  input  logic                  res_clk,
  input  logic                  res_rst,

  // parser write port
  output logic                  wr_accept,
  output logic [13:0]           wr_level_words,
  output logic [7:0]            wr_level_descs,
  input  logic                  wr_valid,
  input  logic [31:0]           wr_data,
  input  logic                  wr_rewind,
  input  logic                  wr_commit,
  input  stime_t                wr_time,
  input  logic [8:0]            wr_count,
  input  logic [15:0]           wr_sequence,
  input  logic                  wr_full_drop,

  input  logic [31:0]           early_limit,

  // port register window
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // timebase
  input  logic                  slot,
  input  stime_t                tb_time,
  input  ratio_t                tb_ratio,
  input  logic                  tb_hold,

  // resampler output, I in the upper half
  output logic                  out_valid,
  output logic [2*SAMPLE_W-1:0] out_sample
);

  logic                    rd_clear, desc_valid, desc_seen, desc_pop, release_en, release_desc, data_read;
  stime_t                  desc_time;
  logic [8:0]              desc_count;
  logic [QUEUE_ADDR_W-1:0] desc_start, release_end, data_addr;
  logic [35:0]             data_word;
  logic [31:0]             early_limit_res;
  logic [15:0]             delay_trim_res;
  logic [5:0]              events;
  logic                    rs_slot, rs_clear, rs_advance;
  logic [31:0]             rs_sample;
  logic [15:0]             rs_frac;
  logic [15:0]             out_i, out_q;

  symbol_queue u_queue (
    .sys_clk         (sys_clk),
    .sys_rst         (sys_rst),
    .wr_accept       (wr_accept),
    .wr_level_words  (wr_level_words),
    .wr_level_descs  (wr_level_descs),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_rewind       (wr_rewind),
    .wr_commit       (wr_commit),
    .wr_time         (wr_time),
    .wr_count        (wr_count),
    .wr_sequence     (wr_sequence),
    .wr_full_drop    (wr_full_drop),
    .early_limit     (early_limit),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .res_clk         (res_clk),
    .res_rst         (res_rst),
    .rd_clear        (rd_clear),
    .desc_valid      (desc_valid),
    .desc_time       (desc_time),
    .desc_count      (desc_count),
    .desc_start      (desc_start),
    .desc_seen       (desc_seen),
    .desc_pop        (desc_pop),
    .release_en      (release_en),
    .release_desc    (release_desc),
    .release_end     (release_end),
    .data_read       (data_read),
    .data_addr       (data_addr),
    .data_word       (data_word),
    .early_limit_res (early_limit_res),
    .delay_trim_res  (delay_trim_res),
    .events          (events)
  );

  launch_scheduler u_sched (
    .clk           (res_clk),
    .rst           (res_rst),
    .slot          (slot),
    .tb_time       (tb_time),
    .tb_ratio      (tb_ratio),
    .tb_hold       (tb_hold),
    .early_limit   (early_limit_res),
    .delay_trim    (delay_trim_res),
    .queue_clear   (rd_clear),
    .desc_valid    (desc_valid),
    .desc_time     (desc_time),
    .desc_count    (desc_count),
    .desc_start    (desc_start),
    .desc_seen     (desc_seen),
    .desc_pop      (desc_pop),
    .release_en    (release_en),
    .release_desc  (release_desc),
    .release_end   (release_end),
    .data_read     (data_read),
    .data_addr     (data_addr),
    .data_word     (data_word),
    .rs_slot       (rs_slot),
    .rs_clear      (rs_clear),
    .rs_advance    (rs_advance),
    .rs_sample     (rs_sample),
    .rs_frac       (rs_frac),
    .events        (events),
    .obs_desc_seen (),
    .obs_launch    (),
    .obs_drop      ()
  );

  resampler u_resampler (
    .clk        (res_clk),
    .rst        (res_rst),
    .rs_slot    (rs_slot),
    .rs_clear   (rs_clear),
    .rs_advance (rs_advance),
    .rs_sample  (rs_sample),
    .rs_frac    (rs_frac),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q)
  );

  assign out_sample = {out_i, out_q};

endmodule
