module sysregs
  import rpd_regs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic [1:0]  dpll_mode,
  input  logic        dpll_locked,
  input  logic        dac_lost,
  input  logic        res_running,
  input  logic        ports_held,

  output logic        ptp_valid,
  output logic        ptp_locked,
  output logic [4:0]  soft_reset
);

  localparam logic [31:0] IDENTITY = 32'h5250_4431;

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
      ptp_valid  <= 1'b0;
      ptp_locked <= 1'b0;
    end else if (write && reg_addr == CONTROL_OFFSET) begin
      ptp_valid  <= reg_wdata[CONTROL_PTP_VALID_LSB];
      ptp_locked <= reg_wdata[CONTROL_PTP_LOCKED_LSB];
    end

  always_comb
    case (reg_addr)
      ID_OFFSET:      register_value = IDENTITY;
      CONTROL_OFFSET: register_value = {30'd0, ptp_locked, ptp_valid};
      STATUS_OFFSET:  register_value = {26'd0, ports_held, res_running, dac_lost, dpll_locked, dpll_mode};
      default:        register_value = '0;
    endcase

  // soft resets, 16 cycles each, driven from flops because they reach asynchronous resets
  logic [4:0][3:0] soft_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      soft_count <= '0;
      soft_reset <= '0;
    end else begin
      for (int domain = 0; domain < 5; domain++)
        if (write && reg_addr == SOFT_RESET_OFFSET && reg_wdata[domain]) begin
          soft_count[domain] <= 4'd15;
          soft_reset[domain] <= 1'b1;
        end else if (soft_count[domain] != 4'd0) begin
          soft_count[domain] <= soft_count[domain] - 4'd1;
        end else begin
          soft_reset[domain] <= 1'b0;
        end
    end

endmodule
