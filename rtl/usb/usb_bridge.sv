module usb_bridge
  import usb_pkg::*;
#(
  parameter int QUIET = QUIET_CYCLES,
  parameter int DEPTH = 16
) (
  input  logic        usb_clk,
  input  logic        rst_usb,
  input  logic        sys_clk,
  input  logic        rst_sys,
  output logic        port_rst,

  input  logic [7:0]  usb_d_in,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic [7:0]  usb_d_out,
  output logic        usb_d_enable,

  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic        bus_err,
  input  logic [31:0] bus_rdata,

  input  logic        readout_ready,
  output logic        readout_start,
  output logic [29:0] readout_count,
  input  logic        readout_valid,
  input  logic [15:0] readout_data,
  output logic        readout_pop
);

  // Either reset clears both ends of both crossings. The sys_clk side sees a usb_clk reset
  // only through flops of its own clock, and the usb_clk ends of the FIFOs are reset from
  // that clear, so both ends go down together and neither sees the other's pointer jump.
  // The port is reset at once and held until the FIFO ends have been released.
  logic crossing_pending, crossing_rst, fifo_rst, usb_rst;

  clear_sync u_crossing_reset (
    .clk         (sys_clk),
    .rst         (rst_sys),
    .async_clear (rst_usb),
    .pending     (crossing_pending),
    .clear       (crossing_rst)
  );

  reset_sync u_fifo_reset (
    .clk         (usb_clk),
    .async_reset (crossing_rst),
    .rst         (fifo_rst)
  );

  reset_sync u_usb_reset (
    .clk         (usb_clk),
    .async_reset (rst_usb | crossing_pending | fifo_rst),
    .rst         (usb_rst)
  );

  // the readout side of the trace unit is reset with the port that it serves
  assign port_rst = usb_rst;

  // usb_clk side
  logic     port_command_valid, port_command_ready;
  command_t port_command;
  logic     port_answer_valid, port_answer_pop;
  answer_t  port_answer;

  usb_port #(.QUIET(QUIET)) u_port (
    .clk           (usb_clk),
    .rst           (usb_rst),
    .usb_d_in      (usb_d_in),
    .usb_rxf_n     (usb_rxf_n),
    .usb_txe_n     (usb_txe_n),
    .usb_rd_n      (usb_rd_n),
    .usb_wr_n      (usb_wr_n),
    .usb_oe_n      (usb_oe_n),
    .usb_d_out     (usb_d_out),
    .usb_d_enable  (usb_d_enable),
    .command_valid (port_command_valid),
    .command       (port_command),
    .command_ready (port_command_ready),
    .answer_valid  (port_answer_valid),
    .answer        (port_answer),
    .answer_pop    (port_answer_pop),
    .readout_ready (readout_ready),
    .readout_start (readout_start),
    .readout_count (readout_count),
    .readout_valid (readout_valid),
    .readout_data  (readout_data),
    .readout_pop   (readout_pop)
  );

  // crossings
  logic     bus_command_valid, bus_command_pop;
  command_t bus_command;
  logic     bus_answer_valid, bus_answer_ready;
  answer_t  bus_answer;

  async_fifo #(
    .WIDTH ($bits(command_t)),
    .DEPTH (DEPTH)
  ) u_command_fifo (
    .write_clk   (usb_clk),
    .write_rst   (fifo_rst),
    .write_valid (port_command_valid),
    .write_data  (port_command),
    .write_ready (port_command_ready),
    .write_level (),
    .read_clk    (sys_clk),
    .read_rst    (crossing_rst),
    .read_valid  (bus_command_valid),
    .read_data   (bus_command),
    .read_pop    (bus_command_pop),
    .read_level  ()
  );

  async_fifo #(
    .WIDTH ($bits(answer_t)),
    .DEPTH (DEPTH)
  ) u_answer_fifo (
    .write_clk   (sys_clk),
    .write_rst   (crossing_rst),
    .write_valid (bus_answer_valid),
    .write_data  (bus_answer),
    .write_ready (bus_answer_ready),
    .write_level (),
    .read_clk    (usb_clk),
    .read_rst    (fifo_rst),
    .read_valid  (port_answer_valid),
    .read_data   (port_answer),
    .read_pop    (port_answer_pop),
    .read_level  ()
  );

  // sys_clk side
  usb_master u_master (
    .clk           (sys_clk),
    .rst           (rst_sys),
    .crossing_rst  (crossing_rst),
    .command_valid (bus_command_valid),
    .command       (bus_command),
    .command_pop   (bus_command_pop),
    .answer_valid  (bus_answer_valid),
    .answer        (bus_answer),
    .answer_ready  (bus_answer_ready),
    .bus_req       (bus_req),
    .bus_we        (bus_we),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_ack       (bus_ack),
    .bus_err       (bus_err),
    .bus_rdata     (bus_rdata)
  );

endmodule
