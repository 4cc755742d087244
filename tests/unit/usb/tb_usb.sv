`timescale 1ns / 1ps

module tb_usb;

  import usb_pkg::*;

`define CHECK_NAMED
`define CHECK_QUIET
`define CHECK_FAILURES_SHOWN 10
  `include "unit_check.svh"

  // clocks
  // usb_clk stands for PLL C's output, aligned with CLKOUT at the pins
  real ppm = 0.0;
  real usb_period;

  initial begin
    void'($value$plusargs("ppm=%f", ppm));
    usb_period = 1000.0 / 60.0 * (1.0 + ppm * 1.0e-6);
  end

  logic usb_clk = 1'b0;
  logic sys_clk = 1'b0;

  // CLKOUT stops while clock_stopped is set
  bit clock_stopped = 1'b0;

  initial begin
    #1;
    forever #(usb_period / 2.0) if (!clock_stopped) usb_clk = ~usb_clk;
  end

  always #10.0 sys_clk = ~sys_clk;

  logic rst_usb = 1'b1;
  logic rst_sys = 1'b1;

  // bridge
  localparam real FPGA_OUTPUT_DELAY = 3.0;
  localparam real CHIP_ENABLE_DELAY = 5.0;

  logic [7:0]  usb_d_in;
  logic        usb_rd_n, usb_wr_n, usb_oe_n, usb_d_enable;
  logic [7:0]  usb_d_out;
  logic        rxf_n = 1'b1, txe_n = 1'b1;
  logic [7:0]  chip_data = '0;
  logic        bus_req, bus_we, bus_ack = 1'b0, bus_err = 1'b0;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata = '0;
  logic        readout_ready = 1'b1, readout_start, readout_valid = 1'b0, readout_pop;
  logic [29:0] readout_count;
  logic [15:0] readout_data = '0;

  usb_bridge dut (
    .usb_clk      (usb_clk),
    .rst_usb      (rst_usb),
    .sys_clk      (sys_clk),
    .rst_sys      (rst_sys),
    .usb_d_in     (usb_d_in),
    .usb_rxf_n    (rxf_n),
    .usb_txe_n    (txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_d_out    (usb_d_out),
    .usb_d_enable (usb_d_enable),
    .bus_req      (bus_req),
    .bus_we       (bus_we),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_ack       (bus_ack),
    .bus_err       (bus_err),
    .bus_rdata     (bus_rdata),
    .readout_ready (readout_ready),
    .readout_start (readout_start),
    .readout_count (readout_count),
    .readout_valid (readout_valid),
    .readout_data  (readout_data),
    .readout_pop   (readout_pop)
  );

  // pins as the bridge chip sees them
  logic       rd_pin, wr_pin, oe_pin, enable_pin, chip_drive;
  logic [7:0] data_pin;

  assign #(FPGA_OUTPUT_DELAY) rd_pin     = usb_rd_n;
  assign #(FPGA_OUTPUT_DELAY) wr_pin     = usb_wr_n;
  assign #(FPGA_OUTPUT_DELAY) oe_pin     = usb_oe_n;
  assign #(FPGA_OUTPUT_DELAY) enable_pin = usb_d_enable;
  assign #(FPGA_OUTPUT_DELAY) data_pin   = usb_d_out;
  assign #(CHIP_ENABLE_DELAY) chip_drive = !oe_pin;

  assign usb_d_in = chip_drive ? chip_data : enable_pin ? data_pin : 8'h00;

  always @(chip_drive, enable_pin, oe_pin)
    if (enable_pin)
      check(!chip_drive && oe_pin, "contention", "usb_d driven by the bridge while OE# is low or the chip drives");

  // bridge chip model
  // Outputs change 1.0 to 7.15 ns after CLKOUT, the assumed figures of the I/O budget.
  byte unsigned host_out[$];
  byte unsigned host_in[$];
  bit           rx_starve = 1'b0, tx_full = 1'b0;
  int           toggle_percent = 0;
  int           chip_reads = 0;
  bit           previous_oe = 1'b1;
  bit           previous_wr = 1'b1;
  bit           previous_enable = 1'b0;
  bit           previous_reset = 1'b1;

  always @(posedge usb_clk) begin : chip
    logic       oe, rd, wr, enable;
    logic [7:0] data;
    real        delay;

    oe     = oe_pin;
    rd     = rd_pin;
    wr     = wr_pin;
    enable = enable_pin;
    data   = data_pin;

    if (!rd)
      check(!previous_oe && !oe, "pin_sequence", "RD# low without OE# low at this edge and the one before");

    if (!rxf_n && !oe && !rd) begin
      check(!previous_reset, "reset_transfer", "byte read while a side of the bridge is in reset");
      check(host_out.size() != 0, "pin_sequence", "read with nothing to read");
      if (host_out.size() != 0)
        void'(host_out.pop_front());
      chip_reads++;
    end

    // the enable route gets a whole cycle before the first byte of a write
    if (!wr && previous_wr)
      check(previous_enable, "enable_lead", "WR# fell without usb_d driven for the cycle before");

    if (!txe_n && !wr) begin
      check(!previous_reset, "reset_transfer", "byte written while a side of the bridge is in reset");
      check(enable && oe, "contention", "WR# low without the bridge driving usb_d");
      host_in.push_back(data);
    end
    previous_oe     = oe;
    previous_wr     = wr;
    previous_enable = enable;
    previous_reset  = rst_usb || rst_sys;

    if (toggle_percent != 0 && $urandom_range(99) < toggle_percent)
      rx_starve = !rx_starve;
    if (toggle_percent != 0 && $urandom_range(99) < toggle_percent)
      tx_full = !tx_full;

    delay = 1.0 + 6.15 * real'($urandom_range(1000)) / 1000.0;
    #(delay);
    rxf_n     = host_out.size() == 0 || rx_starve;
    txe_n     = tx_full;
    chip_data = host_out.size() != 0 ? host_out[0] : 8'($urandom);
  end

  // register file on the bus, standing in for the register bus
  // While HOLD (bit 0 of CPU_CONTROL) is clear, a write of CONTROL, TOD_CTRL or RATE_ADJ is
  // acknowledged with err and not carried out. err is driven at random outside ack, because it is
  // valid only with ack.
  localparam logic [15:0] CPU_CONTROL = rpd_regs_pkg::CPU_CONTROL_ADDRESS;

  function automatic bit firmware_owned(input logic [15:0] addr);
    return rpd_regs_pkg::firmware_owned(addr);
  endfunction

  logic [31:0] memory [logic [15:0]];
  typedef struct {
    bit          we;
    logic [15:0] addr;
    logic [31:0] data;
    bit          refused;
  } access_t;
  access_t expected_access[$];
  int      accesses = 0;
  int      slave_latency_max = 3;

  // The slave samples the request and answers at the falling edge of sys_clk, away from the edge
  // where the bridge samples its answer.
  initial begin : slave
    forever begin
      @(negedge sys_clk);
      bus_err = 1'($urandom);
      if (bus_req) begin
        access_t     seen;
        int          latency;
        bit          stable;
        bit          aborted;
        logic [31:0] control;

        check(!rst_sys, "bus_protocol", "request during the sys_clk reset");
        control = memory.exists(CPU_CONTROL) ? memory[CPU_CONTROL] : 32'h0;
        seen    = '{bus_we, bus_addr, bus_wdata, bus_we && !control[0] && firmware_owned(bus_addr)};
        latency = $urandom_range(slave_latency_max);
        stable  = 1'b1;
        aborted = 1'b0;
        for (int i = 0; i <= latency && !aborted; i++) begin
          @(negedge sys_clk);
          bus_err = 1'($urandom);
          aborted = rst_sys;
          stable &= aborted || (bus_req && bus_we == seen.we && bus_addr == seen.addr && bus_wdata == seen.data);
        end
        check(stable, "bus_protocol", "request not held until ack");
        if (aborted)
          continue;

        accesses++;
        if (expected_access.size() == 0)
          check(1'b0, "access", $sformatf("unexpected access we %0d address %h", seen.we, seen.addr));
        else begin
          access_t want;
          want = expected_access.pop_front();
          check(want.we == seen.we && want.addr == seen.addr && (!want.we || want.data == seen.data) &&
                want.refused == seen.refused,
                "access", $sformatf("access we %0d address %h data %h refused %0d, expected we %0d address %h data %h refused %0d",
                                    seen.we, seen.addr, seen.data, seen.refused, want.we, want.addr, want.data,
                                    want.refused));
        end

        if (seen.we && !seen.refused)
          memory[seen.addr] = seen.data;
        if (seen.we && seen.addr == READ_ADDRESS)
          readout_pointer = longint'(seen.data[24:2]) << 2;
        bus_rdata = seen.we ? 32'h0 : (memory.exists(seen.addr) ? memory[seen.addr] : 32'h0);
        bus_ack   = 1'b1;
        bus_err   = seen.refused;
        @(negedge sys_clk);
        bus_ack   = 1'b0;
        bus_err   = 1'($urandom);
      end
    end
  end

  // trace unit on the readout port: READ_ADDRESS taken from the bus, words of a known pattern
  // handed out with random gaps, exactly two per unit of readout_count
  localparam logic [15:0] READ_ADDRESS = rpd_regs_pkg::READ_ADDRESS_ADDRESS;
  localparam logic [15:0] TRACE_STATUS = rpd_regs_pkg::TRACE_STATUS_ADDRESS;

  function automatic logic [15:0] trace_word(input longint byte_address);
    longint word = (byte_address >> 1) & 64'hff_ffff;
    return 16'(word * 40503 + 17);
  endfunction

  function automatic byte unsigned trace_byte(input longint byte_address);
    logic [15:0] word = trace_word(byte_address);
    return byte_address[0] ? word[7:0] : word[15:8];
  endfunction

  longint readout_pointer = 0;
  longint readout_left = 0;
  int     readout_starts = 0;
  int     readout_gap_percent = 30;

  always @(posedge usb_clk) begin
    if (readout_valid && readout_pop) begin
      readout_valid <= 1'b0;
      readout_pointer += 2;
      readout_left--;
    end
    check(!(readout_pop && !readout_valid), "readout", "readout_pop without readout_valid");
    if (readout_start) begin
      check(readout_ready, "readout", "readout_start while readout_ready is low");
      check(readout_left == 0, "readout", "readout_start before every word of the last read was taken");
      if (readout_ready) begin
        readout_left = 2 * longint'(readout_count);
        readout_starts++;
      end
    end
    // the unit clears its readout side at a reset of the bridge's clock
    if (!readout_ready || dut.usb_rst)
      readout_left = 0;
    if (readout_left > 0 && (!readout_valid || readout_pop) && $urandom_range(99) >= readout_gap_percent) begin
      readout_valid <= 1'b1;
      readout_data  <= trace_word(readout_pointer);
    end else if (readout_valid && readout_pop || readout_left == 0)
      readout_valid <= 1'b0;
  end

  // Gray pointers move by one bit per clock
  logic [4:0] command_write_gray, command_read_gray, answer_write_gray, answer_read_gray;
  bit         command_write_running, command_read_running, answer_write_running, answer_read_running;

  function automatic bit one_step(input logic [4:0] previous, input logic [4:0] gray);
    return $countones(previous ^ gray) <= 1;
  endfunction

  always @(posedge usb_clk) begin
    #0.1;
    if (command_write_running && !dut.u_command_fifo.write_rst)
      check(one_step(command_write_gray, dut.u_command_fifo.write_gray), "gray", "command write pointer");
    if (answer_read_running && !dut.u_answer_fifo.read_rst)
      check(one_step(answer_read_gray, dut.u_answer_fifo.read_gray), "gray", "answer read pointer");
    command_write_running = !dut.u_command_fifo.write_rst;
    answer_read_running   = !dut.u_answer_fifo.read_rst;
    command_write_gray    = dut.u_command_fifo.write_gray;
    answer_read_gray      = dut.u_answer_fifo.read_gray;
  end

  always @(posedge sys_clk) begin
    #0.1;
    if (command_read_running && !dut.u_command_fifo.read_rst)
      check(one_step(command_read_gray, dut.u_command_fifo.read_gray), "gray", "command read pointer");
    if (answer_write_running && !dut.u_answer_fifo.write_rst)
      check(one_step(answer_write_gray, dut.u_answer_fifo.write_gray), "gray", "answer write pointer");
    command_read_running = !dut.u_command_fifo.read_rst;
    answer_write_running = !dut.u_answer_fifo.write_rst;
    command_read_gray    = dut.u_command_fifo.read_gray;
    answer_write_gray    = dut.u_answer_fifo.write_gray;
  end

  // receive buffer within its eight bytes
  always @(posedge usb_clk)
    if (!dut.usb_rst)
      check(dut.u_port.skid_count <= 8, "receive_buffer", "receive buffer holds more than eight bytes");

  // outputs stay inactive while either side is in reset
  always @(posedge usb_clk)
    if (rst_usb || rst_sys)
      check(usb_rd_n && usb_wr_n && usb_oe_n && !usb_d_enable, "reset_transfer",
            "strobes or data enable active during reset");

  // host
  logic [31:0]  reference [logic [15:0]];
  logic [15:0]  pool [64];
  byte unsigned expected_answer[$];
  int           command_bytes[$];
  localparam logic [15:0] MARKER = 16'hFFFC;

  function automatic logic [31:0] reference_read(input logic [15:0] addr);
    return reference.exists(addr) ? reference[addr] : 32'h0;
  endfunction

  // one command of a random kind, its bytes to the chip and its answer to the expectation
  task automatic send_random();
    int          choice = $urandom_range(99);
    logic [15:0] addr = pool[$urandom_range(63)];
    logic [31:0] data = $urandom;

    if (choice < 45) begin
      send_write(addr, data);
    end else if (choice < 90) begin
      send_read(addr);
    end else if (choice < 93) begin
      send_trace_status();
    end else if (choice < 96) begin
      send_trace_read($urandom_range(3) == 0 ? 0 : $urandom_range(64), $urandom_range(1) == 0 || need_address);
      trace_outstanding = 1'b1;
    end else begin
      byte unsigned code;
      do
        code = 8'($urandom);
      while (code inside {COMMAND_WRITE, COMMAND_READ, COMMAND_TRACE_STATUS, COMMAND_TRACE_READ});
      host_out.push_back(code);
      expected_answer.push_back(STATUS_UNKNOWN);
      command_bytes.push_back(1);
    end
  endtask

  // a write, expected refused where the bus refuses it
  int refusals_sent = 0;
  int refusal_positions[$];

  task automatic send_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] control = reference_read(CPU_CONTROL);
    bit          refused = !control[0] && firmware_owned(addr);
    host_out.push_back(COMMAND_WRITE);
    host_out.push_back(addr[15:8]);
    host_out.push_back(addr[7:0]);
    for (int i = 3; i >= 0; i--)
      host_out.push_back(data[8*i +: 8]);
    if (!refused)
      reference[addr] = data;
    if (refused) begin
      refusals_sent++;
      refusal_positions.push_back(expected_answer.size());
    end
    expected_access.push_back('{1'b1, addr, data, refused});
    expected_answer.push_back(refused ? STATUS_REFUSED : STATUS_DONE);
    command_bytes.push_back(7);
  endtask

  task automatic send_read(input logic [15:0] addr);
    logic [31:0] data = reference_read(addr);
    host_out.push_back(COMMAND_READ);
    host_out.push_back(addr[15:8]);
    host_out.push_back(addr[7:0]);
    expected_access.push_back('{1'b0, addr, 32'h0, 1'b0});
    expected_answer.push_back(STATUS_DONE);
    for (int i = 3; i >= 0; i--)
      expected_answer.push_back(data[8*i +: 8]);
    command_bytes.push_back(3);
  endtask

  // trace commands, answered as not available while readout_ready is low
  longint reference_pointer = 0;
  bit     need_address = 1'b1;
  bit     trace_outstanding = 1'b0;

  task automatic send_trace_status();
    logic [31:0] data = reference_read(TRACE_STATUS);
    host_out.push_back(COMMAND_TRACE_STATUS);
    command_bytes.push_back(1);
    if (!readout_ready) begin
      expected_answer.push_back(STATUS_NOT_AVAILABLE);
      return;
    end
    expected_access.push_back('{1'b0, TRACE_STATUS, 32'h0, 1'b0});
    expected_answer.push_back(STATUS_DONE);
    for (int i = 3; i >= 0; i--)
      expected_answer.push_back(data[8*i +: 8]);
  endtask

  // READ_ADDRESS must not be written while a trace read is in progress, because the bridge goes on
  // with later commands while it waits for trace data
  task automatic send_trace_read(input int count, input bit set_address);
    if (set_address && !trace_outstanding) begin
      logic [31:0] address = {7'd0, 23'($urandom), 2'b00};
      host_out.push_back(COMMAND_WRITE);
      host_out.push_back(READ_ADDRESS[15:8]);
      host_out.push_back(READ_ADDRESS[7:0]);
      for (int i = 3; i >= 0; i--)
        host_out.push_back(address[8*i +: 8]);
      reference[READ_ADDRESS] = address;
      expected_access.push_back('{1'b1, READ_ADDRESS, address, 1'b0});
      expected_answer.push_back(STATUS_DONE);
      command_bytes.push_back(7);
      reference_pointer = longint'(address);
      need_address = 1'b0;
    end
    host_out.push_back(COMMAND_TRACE_READ);
    for (int i = 3; i >= 0; i--)
      host_out.push_back(8'(count >> (8 * i)));
    command_bytes.push_back(5);
    if (!readout_ready) begin
      expected_answer.push_back(STATUS_NOT_AVAILABLE);
      return;
    end
    expected_answer.push_back(STATUS_DONE);
    for (int i = 0; i < count / 4 * 4; i++)
      expected_answer.push_back(trace_byte(reference_pointer + i));
    expected_answer.push_back(STATUS_DONE);
    reference_pointer += count / 4 * 4;
  endtask

  // the trace unit becomes unavailable in the middle of a read: the bytes already read, then zeros
  // and the final status 0x02
  task automatic trace_lost_case();
    int boundary = 0;
    int nonzero = 0;
    int starts;
    toggle_percent = 0;
    rx_starve      = 1'b0;
    tx_full        = 1'b0;
    starts = readout_starts;
    send_trace_read(400, 1'b1);
    wait (readout_starts > starts && readout_left < 150);
    readout_ready = 1'b0;
    #3000;
    readout_ready = 1'b1;
    wait_quiet(20000.0);
    // the answer of the READ_ADDRESS write, the status byte, 400 bytes and the final status
    check(host_in.size() == 403, "trace_read",
          $sformatf("trace read cut by readout_ready: %0d answer bytes, expected 403", host_in.size()));
    if (host_in.size() == 403) begin
      check(host_in[0] == STATUS_DONE && host_in[1] == STATUS_DONE, "trace_read", "status of the cut trace read");
      while (boundary < 400 && host_in[2 + boundary] == expected_answer[2 + boundary])
        boundary++;
      for (int i = boundary; i < 400; i++)
        nonzero += host_in[2 + i] != 0;
      check(boundary > 0 && boundary < 400 && nonzero == 0, "trace_read",
            $sformatf("trace read cut after %0d bytes, %0d bytes after it not zero", boundary, nonzero));
      check(host_in[402] == STATUS_NOT_AVAILABLE, "trace_read",
            $sformatf("final status %02x after readout_ready fell", host_in[402]));
      $display("trace read cut by readout_ready: %0d of 400 bytes read before the zeros", boundary);
    end
    host_in.delete();
    expected_answer.delete();
    expected_access.delete();
    command_bytes.delete();
    need_address = 1'b1;
  endtask

  // wait until the answers stop for a while
  task automatic wait_quiet(input real quiet_ns);
    int  seen = -1;
    real last = $realtime;
    while ($realtime - last < quiet_ns) begin
      #100;
      if (host_in.size() != seen || host_out.size() != 0) begin
        seen = host_in.size();
        last = $realtime;
      end
    end
  endtask

  // every expected answer arrives, exactly
  task automatic compare_answers(input string what);
    int errors = 0;
    check(host_in.size() == expected_answer.size(), "answer",
          $sformatf("%s: %0d answer bytes, expected %0d", what, host_in.size(), expected_answer.size()));
    foreach (expected_answer[i])
      if (i < host_in.size() && host_in[i] != expected_answer[i]) begin
        if (errors < 4)
          $display("  answer byte %0d: %02x, expected %02x", i, host_in[i], expected_answer[i]);
        errors++;
      end
    check(errors == 0, "answer", $sformatf("%s: %0d answer bytes differ", what, errors));
    check(expected_access.size() == 0, "access",
          $sformatf("%s: %0d accesses missing", what, expected_access.size()));
    host_in.delete();
    expected_answer.delete();
    command_bytes.delete();
    expected_access.delete();
    trace_outstanding = 1'b0;
  endtask

  task automatic run_batch(input int count, input string what);
    for (int i = 0; i < count; i++)
      send_random();
    wait_quiet(20000.0);
    compare_answers(what);
  endtask

  // the host reads every register back
  task automatic read_back(input string what);
    toggle_percent = 0;
    rx_starve      = 1'b0;
    tx_full        = 1'b0;
    foreach (pool[i])
      send_read(pool[i]);
    wait_quiet(20000.0);
    compare_answers(what);
  endtask

  // writes of the registers that the firmware owns (interface reference, Register bus), with
  // HOLD clear, right after it is set and once it is cleared again
  task automatic refusal_case();
    int refused = 0;
    int expected;
    toggle_percent = 0;
    rx_starve      = 1'b0;
    tx_full        = 1'b0;
    expected       = refusals_sent;
    refusal_positions.delete();
    send_write(CPU_CONTROL, 32'h0);
    send_write(16'h0004, 32'h1);
    send_read(16'h0004);
    send_write(16'h010C, 32'h4);
    send_read(16'h010C);
    send_write(16'h0110, 32'h55);
    send_read(16'h0110);
    send_write(16'h0008, 32'h2);
    send_write(16'h0114, 32'h3);
    send_write(CPU_CONTROL, 32'h1);
    send_write(16'h0004, 32'h3);
    send_write(16'h010C, 32'h4);
    send_write(16'h0110, 32'h66);
    send_read(16'h0004);
    send_read(16'h0110);
    send_write(CPU_CONTROL, 32'h0);
    send_write(16'h0110, 32'h77);
    send_read(16'h0110);
    expected = refusals_sent - expected;
    wait_quiet(20000.0);
    foreach (refusal_positions[i])
      refused += int'(refusal_positions[i] < host_in.size() && host_in[refusal_positions[i]] == STATUS_REFUSED);
    check(expected == 4 && refused == expected, "refused",
          $sformatf("%0d refused writes sent, %0d answered with 0x03", expected, refused));
    compare_answers("writes of the firmware's registers");
  endtask

  localparam real HOST_PAUSE = 1200000.0;

  // a reset of one side in mid-traffic, then a command in the first cycle after it ends
  // At a bus access the host takes no answers before the reset, so that an answer
  // that survives the reset would stand in the place of another.
  task automatic reset_case(input bit usb_side, input bit at_bus_access, input string what);
    logic [31:0]  saved [logic [15:0]];
    access_t      batch_access[$];
    byte unsigned batch_answer[$];
    bit           boundary [int];
    int           offset = 0;
    int           start = chip_reads;
    int           cut;
    int           executed;
    int           prefix;

    saved             = reference;
    slave_latency_max = 8;
    if (at_bus_access) begin
      toggle_percent = 0;
      rx_starve      = 1'b0;
      tx_full        = 1'b1;
      for (int i = 0; i < 30; i++)
        send_read(pool[$urandom_range(63)]);
    end else begin
      toggle_percent = 10;
      for (int i = 0; i < 30; i++)
        send_random();
    end
    batch_access = expected_access;
    batch_answer = expected_answer;

    if (at_bus_access) begin
      repeat (3 + $urandom_range(10)) @(posedge bus_req);
      #1;
    end else begin
      foreach (command_bytes[i]) begin
        offset += command_bytes[i];
        boundary[offset] = 1'b1;
      end
      cut = 20 + $urandom_range(40);
      while (boundary.exists(cut))
        cut++;
      wait (chip_reads >= start + cut);
      #2;
    end

    if (usb_side) begin
      rst_usb = 1'b1;
      repeat (1 + $urandom_range(40)) @(negedge usb_clk);
      rst_usb = 1'b0;
      @(negedge usb_clk);
    end else begin
      rst_sys = 1'b1;
      repeat (2 + $urandom_range(30)) @(negedge sys_clk);
      rst_sys = 1'b0;
      @(negedge sys_clk);
    end

    // first cycle after the reset, a write that the flush must drop
    host_out.push_back(COMMAND_WRITE);
    host_out.push_back(MARKER[15:8]);
    host_out.push_back(MARKER[7:0]);
    repeat (4)
      host_out.push_back(8'hA5);

    tx_full = 1'b0;
    wait_quiet(20000.0);
    #(HOST_PAUSE);
    wait_quiet(20000.0);

    // what ran is a prefix of the batch, and the answers are a prefix of its answers
    executed = batch_access.size() - expected_access.size();
    for (int i = 0; i < executed; i++)
      if (batch_access[i].we && !batch_access[i].refused)
        saved[batch_access[i].addr] = batch_access[i].data;
    reference = saved;

    prefix = 0;
    while (prefix < host_in.size() && prefix < batch_answer.size() && host_in[prefix] == batch_answer[prefix])
      prefix++;
    check(prefix == host_in.size(), "answer",
          $sformatf("%s: %0d answer bytes, only %0d match the batch", what, host_in.size(), prefix));
    $display("%s: %0d of %0d accesses ran, %0d of %0d answer bytes arrived", what, executed,
             batch_access.size(), host_in.size(), batch_answer.size());

    host_in.delete();
    expected_answer.delete();
    expected_access.delete();
    command_bytes.delete();
    slave_latency_max = 3;
    need_address = 1'b1;

    read_back({what, ", read back"});
  endtask

  // PLL C unlock with the host streaming commands, rst_usb asserted at an offset from the
  // sys_clk edge at which the master accepts a command, CLKOUT stopped for a while in every
  // other case. Zero-delay simulation cannot show the disagreement of the master's flops that
  // an unsynchronized clear could cause, so this checks the protocol around it: the accesses
  // and answers form a prefix, the master is back in IDLE without a request once the access
  // on the bus has ended, and the bridge answers again after its flush.
  task automatic unlock_case(input int offset, input bit stop_clock);
    logic [31:0]  saved [logic [15:0]];
    access_t      batch_access[$];
    byte unsigned batch_answer[$];
    string        what;
    int           executed;
    int           prefix;
    int           accepts;

    what              = $sformatf("PLL C unlock %0d ns from an accept%s", offset, stop_clock ? ", CLKOUT stopped" : "");
    saved             = reference;
    toggle_percent    = 0;
    rx_starve         = 1'b0;
    tx_full           = 1'b0;
    slave_latency_max = 3;
    for (int i = 0; i < 40; i++)
      if (i % 2 == 0)
        send_write(pool[$urandom_range(60)], $urandom);
      else
        send_read(pool[$urandom_range(63)]);
    batch_access = expected_access;
    batch_answer = expected_answer;

    // the accept cycle ends at the next edge, which is offset 0
    accepts = 3 + $urandom_range(8);
    while (accepts > 0) begin
      @(posedge sys_clk);
      #0.1;
      if (dut.u_master.accept)
        accepts--;
    end
    #(19.9 + real'(offset));
    rst_usb = 1'b1;

    if (stop_clock) begin
      #(50.0 + real'($urandom_range(3000)));
      clock_stopped = 1'b1;
      #(2000.0 + real'($urandom_range(2000)));
      clock_stopped = 1'b0;
    end
    repeat (2 + $urandom_range(10)) @(negedge usb_clk);
    rst_usb = 1'b0;

    // the access already on the bus ends within the slave's latency, then the master waits
    repeat (20) @(posedge sys_clk);
    #0.1;
    check(dut.u_master.state == 2'd0 && !bus_req, "unlock",
          $sformatf("%s: master in state %0d with bus_req %0d", what, dut.u_master.state, bus_req));

    wait_quiet(20000.0);
    #(HOST_PAUSE);
    wait_quiet(20000.0);

    executed = batch_access.size() - expected_access.size();
    for (int i = 0; i < executed; i++)
      if (batch_access[i].we && !batch_access[i].refused)
        saved[batch_access[i].addr] = batch_access[i].data;
    reference = saved;

    prefix = 0;
    while (prefix < host_in.size() && prefix < batch_answer.size() && host_in[prefix] == batch_answer[prefix])
      prefix++;
    check(prefix == host_in.size(), "unlock",
          $sformatf("%s: %0d answer bytes, only %0d match the batch", what, host_in.size(), prefix));
    $display("%s: %0d of %0d accesses ran, %0d of %0d answer bytes arrived", what, executed,
             batch_access.size(), host_in.size(), batch_answer.size());

    host_in.delete();
    expected_answer.delete();
    expected_access.delete();
    command_bytes.delete();
    need_address = 1'b1;

    // the bridge answers again
    send_read(pool[0]);
    send_write(pool[1], $urandom);
    send_read(pool[1]);
    wait_quiet(20000.0);
    compare_answers({what, ", commands after the flush"});
  endtask

  task automatic finish();
    $display("%0d writes refused by the bus, as the firmware's registers while HOLD was clear", refusals_sent);
    summary();
    if (failed != 0)
      $fatal(1, "usb bridge test failed");
    $finish;
  endtask

  // a normal run takes about 35 ms
  initial begin
    #80ms;
    check(1'b0, "watchdog", "the test did not finish");
    finish();
  end

  initial begin
    for (int i = 0; i < 64; i++)
      pool[i] = {8'($urandom_range(9)), 6'($urandom), 2'b00};
    pool[61] = 16'h0004;
    pool[62] = 16'h010C;
    pool[63] = 16'h0110;

    // power-up, then the flush that follows every reset
    repeat (5) @(negedge sys_clk);
    rst_sys = 1'b0;
    repeat (5) @(negedge usb_clk);
    rst_usb = 1'b0;
    #(HOST_PAUSE);

    run_batch(200, "random commands");
    read_back("read back");
    refusal_case();

    toggle_percent = 20;
    run_batch(300, "RXF# and TXE# toggling");
    toggle_percent = 50;
    run_batch(200, "RXF# and TXE# toggling fast");
    toggle_percent = 0;
    rx_starve      = 1'b0;

    // the host stops taking answers until every buffer in the bridge is full
    tx_full = 1'b1;
    slave_latency_max = 8;
    for (int i = 0; i < 80; i++)
      send_random();
    #30000;
    $display("answers held back: %0d command bytes left in the chip", host_out.size());
    check(host_out.size() != 0, "back_pressure", "the bridge took every command without room for their answers");
    tx_full = 1'b0;
    wait_quiet(20000.0);
    compare_answers("answers held back");
    slave_latency_max = 3;

    // a command cut short by the host is dropped after a pause
    host_out.push_back(COMMAND_WRITE);
    host_out.push_back(MARKER[15:8]);
    host_out.push_back(MARKER[7:0]);
    #(HOST_PAUSE);
    send_read(pool[0]);
    wait_quiet(20000.0);
    compare_answers("partial command");

    // trace commands while the trace unit is not ready, then one cut by it
    readout_ready = 1'b0;
    run_batch(60, "trace unit not ready");
    readout_ready = 1'b1;
    trace_lost_case();

    reset_case(1'b1, 1'b0, "usb_clk reset in a command");
    reset_case(1'b1, 1'b1, "usb_clk reset at a bus access");
    reset_case(1'b0, 1'b0, "sys_clk reset in a command");
    reset_case(1'b0, 1'b1, "sys_clk reset at a bus access");

    for (int offset = -10; offset < 10; offset++)
      unlock_case(offset, offset % 2 != 0);

    toggle_percent = 20;
    run_batch(200, "random commands after the resets");
    toggle_percent = 0;
    read_back("final read back");

    // the register file holds exactly what the reference holds
    foreach (pool[i])
      check((memory.exists(pool[i]) ? memory[pool[i]] : 32'h0) == reference_read(pool[i]), "register_file",
            $sformatf("address %h holds %h, expected %h", pool[i],
                      memory.exists(pool[i]) ? memory[pool[i]] : 32'h0, reference_read(pool[i])));
    check(!memory.exists(MARKER), "register_file", "a dropped command reached the bus");
    finish();
  end

endmodule
