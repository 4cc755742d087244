module ptp_clock
  import rpd_regs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic        reg_master,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [47:0] tod_sec,
  output logic [29:0] tod_ns,
  output logic [31:0] tod_frac,
  output logic        tod_step
);

  // nanoseconds and fraction as one fixed-point value, 2^-32 ns units
  localparam logic signed [63:0] NOMINAL_INCREMENT = 64'sd20 <<< 32;
  localparam logic signed [63:0] SECOND            = 64'sd1000000000 <<< 32;

  // staging registers, one copy per bus master, indexed by reg_master (0 USB bridge, 1 CPU)
  logic [1:0][15:0] set_sec_hi;
  logic [1:0][31:0] set_sec_lo;
  logic [1:0][29:0] set_ns;
  logic [1:0][31:0] step_sec;
  logic [1:0][31:0] step_ns;
  logic      [31:0] rate_adj;

  logic        write, read;
  logic [31:0] register_value;
  logic        set_request, step_request, snapshot;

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
    .read      (read),
    .late_read ()
  );

  assign set_request  = write && reg_addr == TOD_CTRL_OFFSET && reg_wdata[TOD_CTRL_SET_LSB];
  assign step_request = write && reg_addr == TOD_CTRL_OFFSET && reg_wdata[TOD_CTRL_STEP_LSB]
                        && !reg_wdata[TOD_CTRL_SET_LSB];
  assign snapshot     = (write && reg_addr == TOD_CTRL_OFFSET && reg_wdata[TOD_CTRL_SNAPSHOT_LSB])
                        || (read && reg_addr == TOD_SEC_HI_OFFSET);

  // register writes
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      set_sec_hi <= '0;
      set_sec_lo <= '0;
      set_ns     <= '0;
      rate_adj   <= '0;
      step_sec   <= '0;
      step_ns    <= '0;
    end else if (snapshot) begin
      set_sec_hi[reg_master] <= tod_sec[47:32];
      set_sec_lo[reg_master] <= tod_sec[31:0];
      set_ns[reg_master]     <= tod_ns;
    end else if (write) begin
      case (reg_addr)
        TOD_SEC_HI_OFFSET: set_sec_hi[reg_master] <= reg_wdata[TOD_SEC_HI_SECONDS_LSB +: TOD_SEC_HI_SECONDS_WIDTH];
        TOD_SEC_LO_OFFSET: set_sec_lo[reg_master] <= reg_wdata;
        TOD_NS_OFFSET:     set_ns[reg_master]     <= reg_wdata[TOD_NS_NANOSECONDS_LSB +: TOD_NS_NANOSECONDS_WIDTH];
        RATE_ADJ_OFFSET:   rate_adj               <= reg_wdata;
        STEP_SEC_OFFSET:   step_sec[reg_master]   <= reg_wdata;
        STEP_NS_OFFSET:    step_ns[reg_master]    <= reg_wdata;
        default: ;
      endcase
    end

  // register reads
  always_comb
    case (reg_addr)
      TOD_SEC_HI_OFFSET: register_value = {16'h0000, tod_sec[47:32]};
      TOD_SEC_LO_OFFSET: register_value = set_sec_lo[reg_master];
      TOD_NS_OFFSET:     register_value = {2'b00, set_ns[reg_master]};
      RATE_ADJ_OFFSET:   register_value = rate_adj;
      STEP_SEC_OFFSET:   register_value = step_sec[reg_master];
      STEP_NS_OFFSET:    register_value = step_ns[reg_master];
      default:           register_value = '0;
    endcase

  // step preparation
  // The step is folded into one addend below one second, so that the running
  // time needs a single rollover correction in the cycle it is applied.
  logic signed [63:0] increment;
  logic        [1:0]  step_stage;
  logic signed [63:0] step_addend;
  logic signed [47:0] step_seconds;

  assign increment = NOMINAL_INCREMENT + 64'(signed'(rate_adj));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step_stage   <= 2'd0;
      step_addend  <= '0;
      step_seconds <= '0;
    end else if (set_request) begin
      step_stage <= 2'd0;
    end else if (step_request) begin
      step_stage   <= 2'd1;
      step_addend  <= increment + (64'(signed'(step_ns[reg_master])) <<< 32);
      step_seconds <= 48'(signed'(step_sec[reg_master]));
    end else if (step_stage == 2'd1) begin
      step_stage <= 2'd2;
      if (step_addend < 0) begin
        step_addend  <= step_addend + SECOND;
        step_seconds <= step_seconds - 48'sd1;
      end else if (step_addend >= SECOND) begin
        step_addend  <= step_addend - SECOND;
        step_seconds <= step_seconds + 48'sd1;
      end
    end else begin
      step_stage <= 2'd0;
    end

  // addends for the next update
  logic signed [63:0] addend, addend_over;
  logic        [47:0] seconds_addend, seconds_addend_over;
  logic               stepping;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      addend              <= NOMINAL_INCREMENT;
      addend_over         <= NOMINAL_INCREMENT - SECOND;
      seconds_addend      <= '0;
      seconds_addend_over <= 48'd1;
      stepping            <= 1'b0;
    end else if (step_stage == 2'd2 && !set_request) begin
      addend              <= step_addend;
      addend_over         <= step_addend - SECOND;
      seconds_addend      <= step_seconds;
      seconds_addend_over <= step_seconds + 48'sd1;
      stepping            <= 1'b1;
    end else begin
      addend              <= increment;
      addend_over         <= increment - SECOND;
      seconds_addend      <= '0;
      seconds_addend_over <= 48'd1;
      stepping            <= 1'b0;
    end

  // running time
  logic signed [63:0] now;
  logic        [61:0] sum;
  logic        [61:0] sum_wrapped;
  logic               no_rollover;

  assign now         = {2'b00, tod_ns, tod_frac};
  assign sum         = 62'(now + addend);
  assign {no_rollover, sum_wrapped} = 63'(now + addend_over);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tod_sec  <= '0;
      tod_ns   <= '0;
      tod_frac <= '0;
      tod_step <= 1'b0;
    end else if (set_request) begin
      tod_sec  <= {set_sec_hi[reg_master], set_sec_lo[reg_master]};
      tod_ns   <= set_ns[reg_master];
      tod_frac <= '0;
      tod_step <= 1'b1;
    end else begin
      if (!no_rollover) begin
        {tod_ns, tod_frac} <= sum_wrapped;
        tod_sec            <= tod_sec + seconds_addend_over;
      end else begin
        {tod_ns, tod_frac} <= sum;
        tod_sec            <= tod_sec + seconds_addend;
      end
      tod_step <= stepping;
    end

endmodule
