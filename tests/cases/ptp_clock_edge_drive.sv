`timescale 1ns / 1ps

module ptp_clock_edge_drive;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #10.0 clk = ~clk;

  logic        usb_req = 1'b0, usb_we = 1'b0, cpu_req = 1'b0, cpu_we = 1'b0;
  logic [15:0] usb_addr = '0, cpu_addr = '0;
  logic [31:0] usb_wdata = '0, cpu_wdata = '0;
  logic        usb_ack, cpu_ack;
  logic [31:0] usb_rdata, cpu_rdata;

  logic [1:0]       window_req, window_we, window_master, window_ack;
  logic [1:0][7:0]  window_addr;
  logic [1:0][31:0] window_wdata, window_rdata;

  regbus #(.SLAVES(2)) u_regbus (
    .clk          (clk),
    .rst          (rst),
    .usb_req      (usb_req),
    .usb_we       (usb_we),
    .usb_addr     (usb_addr),
    .usb_wdata    (usb_wdata),
    .usb_ack      (usb_ack),
    .usb_err      (),
    .usb_rdata    (usb_rdata),
    .cpu_req      (cpu_req),
    .cpu_we       (cpu_we),
    .cpu_addr     (cpu_addr),
    .cpu_wdata    (cpu_wdata),
    .cpu_ack      (cpu_ack),
    .cpu_rdata    (cpu_rdata),
    .cpu_hold     (1'b1),
    .slave_req    (window_req),
    .slave_we     (window_we),
    .slave_addr   (window_addr),
    .slave_wdata  (window_wdata),
    .slave_master (window_master),
    .slave_ack    (window_ack),
    .slave_rdata  (window_rdata)
  );

  assign window_ack[0]   = 1'b0;
  assign window_rdata[0] = '0;

  ptp_clock u_clock (
    .clk        (clk),
    .rst        (rst),
    .reg_req    (window_req[1]),
    .reg_we     (window_we[1]),
    .reg_master (window_master[1]),
    .reg_addr   (window_addr[1]),
    .reg_wdata  (window_wdata[1]),
    .reg_ack    (window_ack[1]),
    .reg_rdata  (window_rdata[1]),
    .tod_sec    (),
    .tod_ns     (),
    .tod_frac   (),
    .tod_step   ()
  );

  // one bus access
`ifdef EDGE_DRIVE
  task automatic bus_access(input bit master, input bit write, input logic [7:0] offset,
                            input logic [31:0] data, output logic [31:0] result);
    @(posedge clk);
    if (master) begin
      cpu_req <= 1'b1; cpu_we <= write; cpu_addr <= {8'h01, offset}; cpu_wdata <= data;
      do @(posedge clk); while (!cpu_ack);
      result = cpu_rdata;
      cpu_req <= 1'b0;
    end else begin
      usb_req <= 1'b1; usb_we <= write; usb_addr <= {8'h01, offset}; usb_wdata <= data;
      do @(posedge clk); while (!usb_ack);
      result = usb_rdata;
      usb_req <= 1'b0;
    end
  endtask
`else
  task automatic bus_access(input bit master, input bit write, input logic [7:0] offset,
                            input logic [31:0] data, output logic [31:0] result);
    @(posedge clk);
    #3;
    if (master) begin
      cpu_req = 1'b1; cpu_we = write; cpu_addr = {8'h01, offset}; cpu_wdata = data;
      do @(negedge clk); while (!cpu_ack);
      result = cpu_rdata;
      @(posedge clk);
      #3;
      cpu_req = 1'b0;
    end else begin
      usb_req = 1'b1; usb_we = write; usb_addr = {8'h01, offset}; usb_wdata = data;
      do @(negedge clk); while (!usb_ack);
      result = usb_rdata;
      @(posedge clk);
      #3;
      usb_req = 1'b0;
    end
  endtask
`endif

  // STEP_SEC and STEP_NS keep one word per master, and reading them changes nothing
  int reads = 0;
  int wrong = 0;

  function automatic logic [31:0] word(input bit master, input logic [7:0] offset);
    return {15'd0, master, 8'h00, offset};
  endfunction

  task automatic reader(input bit master);
    logic [31:0] value;
    for (int index = 0; index < 40; index++) begin
      logic [7:0] offset = index % 2 ? 8'h18 : 8'h14;
      repeat ($urandom_range(1)) @(posedge clk);
      bus_access(master, 1'b0, offset, '0, value);
      reads++;
      if (value != word(master, offset))
        wrong++;
    end
  endtask

  initial begin
    logic [31:0] unused;
    #55;
    rst = 1'b0;

    for (int master = 0; master < 2; master++) begin
      bus_access(master[0], 1'b1, 8'h14, word(master[0], 8'h14), unused);
      bus_access(master[0], 1'b1, 8'h18, word(master[0], 8'h18), unused);
    end

    fork
      reader(1'b0);
      reader(1'b1);
    join

    $display("%0d reads, %0d wrong", reads, wrong);
    $finish;
  end

  // time-out
`ifdef TIME_OUT_ARGUMENT
  task automatic time_out_after(input realtime delay);
    #(delay);
    $display("time-out");
    $finish;
  endtask

  initial time_out_after(5ms);
`else
  initial begin
    #5ms;
    $display("time-out");
    $finish;
  end
`endif

endmodule
