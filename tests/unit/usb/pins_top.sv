module usb_pins_top (
  input  logic       sys_clk,
  input  logic       usb_clkout,
  inout  wire  [7:0] usb_d,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n
);

  logic        rst_sys, rst_usb;
  logic [7:0]  usb_d_out;
  logic        usb_d_enable;
  logic        bus_req, bus_we, bus_ack;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic [31:0] registers [16];

  reset_sync u_sys_reset (
    .clk         (sys_clk),
    .async_reset (1'b0),
    .rst         (rst_sys)
  );

  reset_sync u_usb_reset (
    .clk         (usb_clkout),
    .async_reset (rst_sys),
    .rst         (rst_usb)
  );

  usb_bridge u_usb (
    .usb_clk      (usb_clkout),
    .rst_usb      (rst_usb),
    .sys_clk      (sys_clk),
    .rst_sys      (rst_sys),
    .usb_d_in     (usb_d),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_d_out    (usb_d_out),
    .usb_d_enable (usb_d_enable),
    .bus_req      (bus_req),
    .bus_we       (bus_we),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_ack      (bus_ack),
    .bus_err      (1'b0),
    .bus_rdata    (bus_rdata)
  );

  assign usb_d = usb_d_enable ? usb_d_out : 'z;

  // small register file so that the bus paths stay in the netlist
  always_ff @(posedge sys_clk) begin
    bus_ack <= bus_req && !bus_ack;
    if (bus_req && !bus_ack) begin
      if (bus_we)
        registers[bus_addr[5:2]] <= bus_wdata;
      bus_rdata <= registers[bus_addr[5:2]];
    end
  end

endmodule
