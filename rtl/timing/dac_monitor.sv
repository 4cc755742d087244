module dac_monitor
  import rpd_regs_pkg::*;
#(
  // sys_clk cycles without a monitor edge, 1 us
  parameter int TIMEOUT_CYCLES = 50,
  // monitor edges per rate measurement and its accepted length in sys_clk cycles
  parameter int EDGES          = 32,
  parameter int MIN_CYCLES     = 116,
  parameter int MAX_CYCLES     = 142
) (
  input  logic        ref_clk,
  input  logic        ref_rst,
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        dac_lost
);

  localparam int CYCLE_W = $clog2(MAX_CYCLES + 2);
  localparam int GAP_W   = $clog2(TIMEOUT_CYCLES + 1);
  localparam int EDGE_W  = $clog2(EDGES + 1);

  // divide by 16 in the DAC reference clock
  logic [3:0] divider;

  always_ff @(posedge ref_clk or posedge ref_rst)
    if (ref_rst)
      divider <= '0;
    else
      divider <= divider + 4'd1;

  // edges of the monitor toggle in sys_clk
  (* async_reg = "true" *) logic [1:0] monitor_sync;
  logic monitor_seen;
  logic edge_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      monitor_sync <= 2'b00;
      monitor_seen <= 1'b0;
    end else begin
      monitor_sync <= {monitor_sync[0], divider[3]};
      monitor_seen <= monitor_sync[1];
    end

  assign edge_seen = monitor_sync[1] != monitor_seen;

  // gap and rate measurement
  logic [GAP_W-1:0]   gap;
  logic [CYCLE_W-1:0] cycles;
  logic [EDGE_W-1:0]  edges;
  logic               measuring;
  logic               timeout;
  logic               too_slow;
  logic               window_done;
  logic               too_fast;
  logic [CYCLE_W-1:0] last_cycles;
  logic               fail;
  logic               pass;

  assign timeout     = gap == GAP_W'(TIMEOUT_CYCLES);
  assign too_slow    = measuring && cycles >= CYCLE_W'(MAX_CYCLES);
  assign window_done = measuring && edge_seen && edges == EDGE_W'(EDGES - 1);
  assign too_fast    = window_done && cycles + 1'b1 < CYCLE_W'(MIN_CYCLES);
  assign fail        = timeout || too_slow || too_fast;
  assign pass        = window_done && !too_fast;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gap         <= '0;
      cycles      <= '0;
      edges       <= '0;
      measuring   <= 1'b0;
      last_cycles <= '0;
    end else begin
      gap <= edge_seen ? '0 : timeout ? gap : gap + 1'b1;

      if (timeout || too_slow) begin
        measuring <= 1'b0;
      end else if (edge_seen && (!measuring || window_done)) begin
        measuring <= 1'b1;
        cycles    <= '0;
        edges     <= '0;
      end else if (measuring) begin
        cycles <= cycles + 1'b1;
        if (edge_seen)
          edges <= edges + 1'b1;
      end

      if (window_done)
        last_cycles <= cycles + 1'b1;
    end

  // loss state, clear only after a whole measurement in the window
  logic [31:0] loss_count;
  logic        write;
  logic [31:0] register_value;

  reg_slave u_slave (
    .clk       (clk),
    .rst       (rst),
    .req       (reg_req),
    .we        (reg_we),
    .slow_read (1'b0),
    .read_data (register_value),
    .ack       (reg_ack),
    .rdata     (reg_rdata),
    .write     (write),
    .read      (),
    .late_read ()
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dac_lost   <= 1'b1;
      loss_count <= '0;
    end else begin
      if (fail)
        dac_lost <= 1'b1;
      else if (pass)
        dac_lost <= 1'b0;

      if (write && reg_addr == LOSS_COUNT_OFFSET)
        loss_count <= '0;
      else if (fail && !dac_lost && loss_count != '1)
        loss_count <= loss_count + 32'd1;
    end

  always_comb
    case (reg_addr)
      DAC_STATUS_OFFSET:     register_value = {31'd0, dac_lost};
      LOSS_COUNT_OFFSET:     register_value = loss_count;
      MONITOR_PERIOD_OFFSET: register_value = 32'(last_cycles);
      default:               register_value = '0;
    endcase

endmodule
