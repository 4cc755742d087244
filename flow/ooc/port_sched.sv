module port_sched
  import rpd_pkg::*;
(
  input  logic                  sys_clk,
  input  logic                  sys_rst,
  input  logic                  res_clk,
  input  logic                  res_rst,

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

  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  input  logic                  slot,
  input  stime_t                tb_time,
  input  ratio_t                tb_ratio,
  input  logic                  tb_hold,

  output logic                  out_valid,
  output logic [2*SAMPLE_W-1:0] out_sample
);

  // the timebase drives these from flops, so their paths into the scheduler are timed
  logic   slot_q;
  stime_t tb_time_q;
  ratio_t tb_ratio_q;
  logic   tb_hold_q;

  always_ff @(posedge res_clk) begin
    slot_q     <= slot;
    tb_time_q  <= tb_time;
    tb_ratio_q <= tb_ratio;
    tb_hold_q  <= tb_hold;
  end

  rpd_port u_port (
    .*,
    .slot     (slot_q),
    .tb_time  (tb_time_q),
    .tb_ratio (tb_ratio_q),
    .tb_hold  (tb_hold_q)
  );

endmodule
