module dac_tx
  import rpd_pkg::*;
  import rpd_regs_pkg::*;
#(
  // forwarded clock delay in output delay taps (about 25 ps each), half a bit time
  parameter int CLOCK_DELAY_TAPS = 50
) (
  input  logic                           res_clk,
  input  logic                           res_rst,
  input  logic                           tx_valid,
  input  logic [PORTS-1:0][2*SAMPLE_W-1:0] tx_sample,
  input  logic                           tx_mark,
  input  logic [1:0]                     tx_k,

  input  logic                           dac_clk,
  input  logic                           dac_rst,
  input  logic                           eclk,
  output logic                           cap_toggle,
  output logic                           aligned,

  // register window 0x0880, sys_clk
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           dac_running,
  input  logic                           reg_req,
  input  logic                           reg_we,
  input  logic [7:0]                     reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                    reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                           reg_ack,
  output logic [31:0]                    reg_rdata,

  output logic [2*PORTS-1:0]             dac_d,
  output logic                           dac_frame,
  output logic                           dac_clk_out
);

  localparam int ENTRY_W = PORTS * 2 * SAMPLE_W + 3;
  localparam int LANES = 2 * PORTS;

  // ping-pong entries, res_clk
  logic [ENTRY_W-1:0] entry [2];
  logic               write_select;

  always_ff @(posedge res_clk or posedge res_rst)
    if (res_rst) begin
      entry[0] <= '0;
      entry[1] <= '0;
      write_select <= 1'b0;
    end else if (tx_valid) begin
      entry[write_select] <= {tx_mark, tx_k, tx_sample};
      write_select <= !write_select;
    end

  // write phase seen in dac_clk
  (* async_reg = "true" *) logic [1:0] select_sync;
  logic       select_seen;
  logic       select_edge;
  logic [1:0] settle;

  // the synchronizer's reset value is not a write, so its first output is skipped
  always_ff @(posedge dac_clk or posedge dac_rst)
    if (dac_rst) begin
      select_sync <= '0;
      select_seen <= 1'b0;
      settle <= '0;
    end else begin
      select_sync <= {select_sync[0], write_select};
      select_seen <= select_sync[1];
      if (settle != 2'd3)
        settle <= settle + 2'd1;
    end

  assign select_edge = settle == 2'd3 && select_sync[1] != select_seen;

  // Read phase. An entry is written at t and rewritten at t + 80 ns. Its write
  // is seen here 20 to 30 ns after t, and the read follows 20 ns later, so
  // every read lands 40 to 50 ns after its write. The phase is taken once and
  // then runs free, because res_clk and dac_clk come from one PLL. A write
  // seen outside one cycle of the expected beat means the phase was lost.
  logic [1:0] beat;
  logic       read_select;
  logic [2:0] since_edge;
  logic       expected_edge;
  logic       realign_toggle;

  assign expected_edge = beat == 2'd3 || beat == 2'd2 || beat == 2'd0;

  always_ff @(posedge dac_clk or posedge dac_rst)
    if (dac_rst) begin
      beat <= '0;
      read_select <= 1'b0;
      aligned <= 1'b0;
      since_edge <= '0;
      realign_toggle <= 1'b0;
    end else begin
      beat <= beat + 2'd1;
      if (beat == 2'd1)
        read_select <= !read_select;
      if (select_edge)
        since_edge <= '0;
      else if (since_edge != 3'd7)
        since_edge <= since_edge + 3'd1;

      if (select_edge && (!aligned || !expected_edge)) begin
        beat <= '0;
        read_select <= !select_sync[1];
        aligned <= 1'b1;
        if (aligned)
          realign_toggle <= !realign_toggle;
      end else if (since_edge > 3'd5)
        aligned <= 1'b0;
    end

  // sample crossing, 40 to 50 ns after the write
  logic [ENTRY_W-1:0] captured;

  always_ff @(posedge dac_clk or posedge dac_rst)
    if (dac_rst)
      captured <= '0;
    else if (beat == 2'd1)
      captured <= aligned ? entry[read_select] : '0;

  // gearbox, I then Q of each port, MSB first
  logic [LANES-1:0][SAMPLE_W-1:0] shift;
  logic [3:0] frame_bits;
  logic       load;
  logic       pending;
  logic [1:0] wait_count;

  assign load = beat == 2'd2;

  always_ff @(posedge dac_clk or posedge dac_rst)
    if (dac_rst) begin
      shift <= '0;
      frame_bits <= '0;
    end else if (load) begin
      for (int lane = 0; lane < LANES; lane++)
        shift[lane] <= captured[(lane / 2) * 2 * SAMPLE_W + (lane % 2 == 0 ? SAMPLE_W : 0) +: SAMPLE_W];
      frame_bits <= {3'b000, aligned};
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        shift[lane] <= shift[lane] << 4;
      frame_bits <= '0;
    end

  // capture strobe, k cycles after the marked sample's first nibble is loaded
  always_ff @(posedge dac_clk or posedge dac_rst)
    if (dac_rst) begin
      cap_toggle <= 1'b0;
      pending <= 1'b0;
      wait_count <= '0;
    end else if (load && aligned && captured[ENTRY_W-1]) begin
      if (captured[ENTRY_W-2 -: 2] == 2'd0)
        cap_toggle <= !cap_toggle;
      else begin
        pending <= 1'b1;
        wait_count <= captured[ENTRY_W-2 -: 2] - 2'd1;
      end
    end else if (pending) begin
      if (wait_count == 2'd0) begin
        cap_toggle <= !cap_toggle;
        pending <= 1'b0;
      end else
        wait_count <= wait_count - 2'd1;
    end

  // status in sys_clk
  (* async_reg = "true" *) logic [1:0] aligned_sync;
  (* async_reg = "true" *) logic [1:0] realign_sync;
  logic        realign_seen;
  logic [15:0] realigns;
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

  // a dac_clk reset clears the toggle, which is not a realign
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      aligned_sync <= '0;
      realign_sync <= '0;
      realign_seen <= 1'b0;
      realigns <= '0;
    end else begin
      aligned_sync <= {aligned_sync[0], aligned};
      realign_sync <= {realign_sync[0], realign_toggle};
      realign_seen <= realign_sync[1];

      if (write && reg_addr == TX_REALIGNS_OFFSET)
        realigns <= '0;
      else if (dac_running && realign_sync[1] != realign_seen && realigns != 16'hffff)
        realigns <= realigns + 16'd1;
    end

  always_comb
    case (reg_addr)
      DAC_TX_STATUS_OFFSET: register_value = {31'd0, aligned_sync[1]};
      TX_REALIGNS_OFFSET:   register_value = {16'd0, realigns};
      default:              register_value = '0;
    endcase

  // output registers, data[0] leaves first
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic serial;

    rpd_oddr4 u_oddr (
      .sclk  (dac_clk),
      .eclk  (eclk),
      .reset (dac_rst),
      .data  ({shift[lane][12], shift[lane][13], shift[lane][14], shift[lane][15]}),
      .q     (serial)
    );

    rpd_io_delay #(.OUTPUT(1'b1), .TAPS(0)) u_delay (
      .a (serial),
      .z (dac_d[lane])
    );
  end

  logic frame_serial;
  logic clock_serial;

  rpd_oddr4 u_frame_oddr (
    .sclk  (dac_clk),
    .eclk  (eclk),
    .reset (dac_rst),
    .data  (frame_bits),
    .q     (frame_serial)
  );

  rpd_io_delay #(.OUTPUT(1'b1), .TAPS(0)) u_frame_delay (
    .a (frame_serial),
    .z (dac_frame)
  );

  // forwarded clock, 1010 per dac_clk cycle, delayed by half a bit time
  rpd_oddr4 u_clock_oddr (
    .sclk  (dac_clk),
    .eclk  (eclk),
    .reset (dac_rst),
    .data  (4'b0101),
    .q     (clock_serial)
  );

  rpd_io_delay #(.OUTPUT(1'b1), .TAPS(CLOCK_DELAY_TAPS)) u_clock_delay (
    .a (clock_serial),
    .z (dac_clk_out)
  );

endmodule
