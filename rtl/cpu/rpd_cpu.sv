`ifndef RPD_FIRMWARE_IMAGE
`define RPD_FIRMWARE_IMAGE "rtl/cpu/firmware.hex"
`endif

module rpd_cpu #(
  parameter IMAGE = `RPD_FIRMWARE_IMAGE
) (
  input  logic        clk,
  input  logic        rst,

  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        hold
);

  logic [12:0] host_addr;

  // core
  logic [12:0] core_mem_addr;
  logic [3:0]  core_mem_write;
  logic [31:0] core_mem_wdata;
  logic [31:0] ram_rdata;
  logic        running, halted;
  logic [3:0]  cause;
  logic [31:0] pc;

  cpu_core u_core (
    .clk       (clk),
    .rst       (rst),
    .hold      (hold),
    .mem_addr  (core_mem_addr),
    .mem_write (core_mem_write),
    .mem_wdata (core_mem_wdata),
    .mem_rdata (ram_rdata),
    .bus_req   (bus_req),
    .bus_we    (bus_we),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_ack   (bus_ack),
    .bus_rdata (bus_rdata),
    .running   (running),
    .halted    (halted),
    .cause     (cause),
    .pc        (pc)
  );

  // control window
  logic access, write, read, data_access, data_wait;

  assign access      = reg_req & ~reg_ack & ~data_wait;
  assign write       = access & reg_we;
  assign read        = access & ~reg_we;
  assign data_access = access & hold & reg_addr == 8'h10;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hold      <= 1'b0;
      host_addr <= '0;
      data_wait <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= 1'b0;
      data_wait <= 1'b0;

      if (write && reg_addr == 8'h00)
        hold <= reg_wdata[0];
      if (write && reg_addr == 8'h0C)
        host_addr <= reg_wdata[14:2];

      // a memory read is acknowledged once the block ram has answered
      if (data_access && !reg_we) begin
        data_wait <= 1'b1;
      end else if (data_wait) begin
        reg_ack   <= 1'b1;
        reg_rdata <= ram_rdata;
        host_addr <= host_addr + 13'd1;
      end else if (access) begin
        reg_ack <= 1'b1;
        if (data_access)
          host_addr <= host_addr + 13'd1;
      end

      if (read)
        case (reg_addr)
          8'h00:   reg_rdata <= {31'd0, hold};
          8'h04:   reg_rdata <= {24'd0, cause, 2'd0, halted, running};
          8'h08:   reg_rdata <= pc;
          8'h0C:   reg_rdata <= {17'd0, host_addr, 2'd0};
          default: reg_rdata <= '0;
        endcase
    end

  // memory, owned by the host while the core is held
  rpd_ram_1rw #(
    .DEPTH     (8192),
    .WIDTH     (32),
    .INIT_FILE (IMAGE)
  ) u_memory (
    .clk          (clk),
    .read_enable  (1'b1),
    .write_enable (hold ? {4{data_access & reg_we}} : core_mem_write),
    .addr         (hold ? host_addr : core_mem_addr),
    .write_data   (hold ? reg_wdata : core_mem_wdata),
    .read_data    (ram_rdata)
  );

endmodule
