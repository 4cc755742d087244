`timescale 1ns / 1ps

module tb_trace;

  import rpd_pkg::*;

`define CHECK_NAMED
`define CHECK_QUIET
`define CHECK_FAILURES_SHOWN 10
  `include "unit_check.svh"

  // clocks, res_clk unrelated to sys_clk
  logic sys_clk = 1'b0, res_clk = 1'b0, sdram_clk = 1'b0, usb_clk = 1'b0;

  always #10.0 sys_clk = ~sys_clk;
  always #5.0 sdram_clk = ~sdram_clk;
  initial begin
    #3.1;
    forever #(10.0 * (1.0 + 37.0e-6)) res_clk = ~res_clk;
  end
  initial begin
    #1.3;
    forever #(1000.0 / 120.0) usb_clk = ~usb_clk;
  end

  // Inputs are driven at the falling edge of their own clock. sdram_clk falls on every sys_clk
  // edge, so the sdram_clk reset is released SDRAM_SKEW after a rising edge of sdram_clk instead.
  localparam realtime SDRAM_SKEW = 1.0;

  logic rst_sys = 1'b1, rst_res = 1'b1, rst_sdram = 1'b1, rst_usb = 1'b1;

  // unit
  logic [PORTS-1:0]       sample_valid = '0;
  logic [PORTS-1:0][31:0] sample_data = '0;
  logic                   trace_valid = 1'b0;
  logic [71:0]            trace_dpll = '0;
  logic [PORTS-1:0][13:0] queue_level = '0;
  logic                   reg_req = 1'b0, reg_we = 1'b0, reg_ack;
  logic [7:0]             reg_addr = '0;
  logic [31:0]            reg_wdata = '0, reg_rdata;
  logic                   readout_ready, readout_start = 1'b0, readout_valid, readout_pop = 1'b0;
  logic [29:0]            readout_count = '0;
  logic [15:0]            readout_data;
  logic                   sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]             sdram_ba, sdram_dqm;
  logic [12:0]            sdram_a;
  logic [15:0]            sdram_dq_out;
  logic                   sdram_dq_enable;
  tri   [15:0]            sdram_dq;

  trace_unit dut (
    .sys_clk         (sys_clk),
    .rst_sys         (rst_sys),
    .res_clk         (res_clk),
    .rst_res         (rst_res),
    .sdram_clk       (sdram_clk),
    .rst_sdram       (rst_sdram),
    .usb_clk         (usb_clk),
    .rst_usb         (rst_usb),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .trace_valid     (trace_valid),
    .trace_dpll      (trace_dpll),
    .queue_level     (queue_level),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .readout_ready   (readout_ready),
    .readout_start   (readout_start),
    .readout_count   (readout_count),
    .readout_valid   (readout_valid),
    .readout_data    (readout_data),
    .readout_pop     (readout_pop),
    .sdram_ck        (sdram_ck),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq_out    (sdram_dq_out),
    .sdram_dq_enable (sdram_dq_enable),
    .sdram_dq_in     (sdram_dq)
  );

  assign sdram_dq = sdram_dq_enable ? sdram_dq_out : 16'hzzzz;

  // read data 7 ns after the clock edge, as Budgets (SDRAM, 100 MHz) gives for a model without pin delays
  sdram_model #(
    .T_AC (7.0),
    .T_OH (7.0)
  ) memory (
    .ck               (sdram_ck),
    .cke              (sdram_cke),
    .cs_n             (sdram_cs_n),
    .ras_n            (sdram_ras_n),
    .cas_n            (sdram_cas_n),
    .we_n             (sdram_we_n),
    .ba               (sdram_ba),
    .a                (sdram_a),
    .dqm              (sdram_dqm),
    .dq               (sdram_dq),
    .controller_drive (sdram_dq_enable),
    .controller_reset (rst_sdram)
  );

  // memory as the host sees it: byte addresses, big-endian 16-bit words, row 23:11, bank 10:9, column 8:0
  function automatic logic [15:0] word_at(input longint byte_address);
    longint word = (byte_address >> 1) & 64'hff_ffff;
    return memory.peek(int'(word[10:9]), int'(word[23:11]), int'(word[8:0]));
  endfunction

  function automatic logic [31:0] sample_at(input longint byte_address);
    return {word_at(byte_address), word_at(byte_address + 2)};
  endfunction

  function automatic logic [127:0] record_at(input longint byte_address);
    logic [127:0] value;
    for (int i = 0; i < 8; i++)
      value[127 - 16 * i -: 16] = word_at(byte_address + 2 * i);
    return value;
  endfunction

  // registers
  localparam logic [7:0] CONTROL = rpd_regs_pkg::TRACE_CONTROL_OFFSET, COMMAND = rpd_regs_pkg::TRACE_COMMAND_OFFSET,
                         STATUS = rpd_regs_pkg::TRACE_STATUS_OFFSET, SPLIT = rpd_regs_pkg::SPLIT_OFFSET,
                         SAMPLE_POINTER = rpd_regs_pkg::SAMPLE_POINTER_OFFSET,
                         RECORD_POINTER = rpd_regs_pkg::RECORD_POINTER_OFFSET,
                         LOST_SAMPLES = rpd_regs_pkg::LOST_SAMPLES_OFFSET,
                         LOST_RECORDS = rpd_regs_pkg::LOST_RECORDS_OFFSET,
                         READ_ADDRESS = rpd_regs_pkg::READ_ADDRESS_OFFSET;
  localparam int READY = 0, CAPTURE = 1, FULL = 2, INTERRUPTED = 3, WRAPPED = 4, RECORDING = 5;

  // the request is held until ack, and ack comes neither in reset nor before the request
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int cycles = 0;
    @(negedge sys_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    do begin
      @(negedge sys_clk);
      cycles++;
      check(!(reg_ack && rst_sys), "register", "ack during the sys_clk reset");
    end while (!(reg_ack === 1'b1 && !rst_sys) && cycles < 1000);
    check(reg_ack === 1'b1, "register", $sformatf("no ack at offset %02x", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_we  = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic wait_status(input int bit_index, input bit value, input real timeout_us, input string what);
    logic [31:0] status;
    realtime start = $realtime;
    do begin
      reg_read(STATUS, status);
      if (status[bit_index] != value)
        #500;
    end while (status[bit_index] != value && $realtime - start < timeout_us * 1000.0);
    check(status[bit_index] == value, "status", $sformatf("%s: STATUS %02x after %0.0f us", what, status, timeout_us));
  endtask

  // +plant= spoils one input of the checks, so that each can be seen to fail: skip_sample drops one
  // valid sample of every port, record_value changes every 50th record after it is given,
  // idle_as_overhead counts idle SDRAM cycles as overhead, no_overload keeps the normal rate where
  // the trace should fall behind, split_three writes SPLIT 3 where 2 is checked, skip_resets leaves
  // out the four domain resets
  string plant = "";

  initial
    void'($value$plusargs("plant=%s", plant));

  // samples: every port's value counts up with the port in bits 31:30; sample_period res_clk cycles
  // per sample, 2 for 25 MS/s
  int          sample_period = 2;
  int          sample_phase = 0;
  logic [29:0] sample_next [PORTS];
  bit          samples_on = 1'b1;

  initial
    for (int p = 0; p < PORTS; p++)
      sample_next[p] = 30'(p * 1000000);

  always @(posedge res_clk) begin
    sample_phase = (sample_phase + 1) % sample_period;
    if (samples_on && sample_phase == 0) begin
      sample_valid <= plant == "skip_sample" && sample_next[0] % 30'd3001 == 30'd1000 ? '0 : '1;
      for (int p = 0; p < PORTS; p++) begin
        sample_data[p] <= {2'(p), sample_next[p]};
        sample_next[p] = sample_next[p] + 1'b1;
      end
    end else
      sample_valid <= '0;
  end

  // records: one trace_valid per record_period sys_clk cycles, the record the unit should form kept
  // with the time of the edge that takes it
  int           record_period = 500;
  int           record_phase = 0;
  logic [127:0] records_sent [$];
  realtime      records_taken_at [$];
  bit           records_on = 1'b1;

  always @(posedge sys_clk) begin
    trace_valid <= 1'b0;
    record_phase = (record_phase + 1) % record_period;
    if (records_on && record_phase == 0 && !rst_sys) begin
      logic [71:0] dpll;
      logic [55:0] levels;
      dpll = {$urandom, $urandom, 8'($urandom)};
      trace_valid <= 1'b1;
      trace_dpll  <= dpll;
      for (int p = 0; p < PORTS; p++) begin
        levels[14 * p +: 14] = 14'($urandom_range(6656));
        queue_level[p] <= levels[14 * p +: 14];
      end
      records_sent.push_back({dpll, levels} ^ (plant == "record_value" && records_sent.size() % 50 == 7 ? 128'h1 : 128'h0));
      records_taken_at.push_back($realtime + 20.0);
    end
  end

  // readout port: a start of count units of 4 bytes, words popped with random stalls
  logic [15:0] readout_words [$];
  int          pop_percent = 70;

  always @(posedge usb_clk) begin
    if (readout_valid && readout_pop)
      readout_words.push_back(readout_data);
    readout_pop <= !rst_usb && readout_valid && $urandom_range(99) < pop_percent && !readout_pop;
  end

  always @(posedge usb_clk)
    check(!(rst_usb && readout_valid), "readout", "readout_valid while usb_clk is in reset");

  task automatic readout(input longint byte_address, input int count, input real timeout_us, output int received);
    realtime start;
    readout_words.delete();
    reg_write(READ_ADDRESS, 32'(byte_address));
    @(negedge usb_clk);
    while (!readout_ready)
      @(negedge usb_clk);
    readout_words.delete();
    readout_start = 1'b1;
    readout_count = 30'(count);
    @(negedge usb_clk);
    readout_start = 1'b0;
    start = $realtime;
    while (readout_words.size() < 2 * count && $realtime - start < timeout_us * 1000.0 && readout_ready)
      @(negedge usb_clk);
    repeat (20) @(negedge usb_clk);
    received = readout_words.size();
  endtask

  // a readout compared with the memory model
  task automatic readout_check(input longint byte_address, input int count, input string what);
    int received;
    int differ = 0;
    readout(byte_address, count, 2000.0, received);
    check(received == 2 * count, "readout", $sformatf("%s: %0d words of %0d", what, received, 2 * count));
    foreach (readout_words[i])
      if (readout_words[i] !== word_at(byte_address + 2 * i)) begin
        if (differ < 3)
          $display("  word %0d at byte %0d: read %04x, memory %04x", i, byte_address + 2 * i, readout_words[i],
                   word_at(byte_address + 2 * i));
        differ++;
      end
    check(differ == 0, "readout", $sformatf("%s: %0d of %0d words differ from the memory", what, differ, received));
  endtask

  // stored samples: the selected port in order, gaps only where samples were counted lost
  task automatic check_samples(input int port, input longint count, input longint lost, input string what,
                               output logic [29:0] first, output logic [29:0] last);
    longint gaps = 0;
    int     wrong_port = 0;
    logic [31:0] value, previous;
    for (longint i = 0; i < count; i++) begin
      value = sample_at(4 * i);
      if (value[31:30] != 2'(port))
        wrong_port++;
      if (i > 0 && value[29:0] != previous[29:0] + 1'b1)
        gaps += longint'(value[29:0] - previous[29:0]) - 1;
      if (i == 0)
        first = value[29:0];
      previous = value;
    end
    last = previous[29:0];
    check(count > 0, "samples", $sformatf("%s: no samples stored", what));
    check(wrong_port == 0, "samples", $sformatf("%s: %0d samples of another port", what, wrong_port));
    check(gaps == lost, "samples", $sformatf("%s: %0d samples missing in the stored sequence, %0d counted lost", what,
                                             gaps, lost));
  endtask

  // a capture at 25 MS/s of one port for duration_us
  task automatic capture(input int port, input real duration_us, output logic [31:0] pointer,
                         output logic [29:0] started_at);
    logic [31:0] status;
    reg_write(CONTROL, {26'd0, 2'(port), 3'd0, 1'b1});
    started_at = sample_next[port];
    reg_write(COMMAND, 32'h1);
    #(duration_us * 1000.0);
    reg_write(COMMAND, 32'h2);
    wait_status(CAPTURE, 1'b0, 100.0, "capture ends after STOP");
    reg_read(SAMPLE_POINTER, pointer);
  endtask

  // the first record of the ring, and the records sent since index from, compared in order
  task automatic check_records(input longint ring_start, input int from, input int count, input string what);
    int differ = 0;
    for (int i = 0; i < count; i++)
      if (record_at(ring_start + 16 * i) !== records_sent[from + i]) begin
        if (differ < 3)
          $display("  record %0d: stored %032x, sent %032x", i, record_at(ring_start + 16 * i), records_sent[from + i]);
        differ++;
      end
    check(differ == 0, "records", $sformatf("%s: %0d of %0d records differ", what, differ, count));
  endtask

  // efficiency of the bus while in use, from the memory model, over one interval
  longint data_mark, overhead_mark;

  longint idle_mark;

  task automatic efficiency_mark();
    data_mark = memory.data_cycles;
    overhead_mark = memory.overhead_cycles;
    idle_mark = memory.idle_cycles;
  endtask

  function automatic real efficiency_since();
    longint data = memory.data_cycles - data_mark;
    longint overhead = memory.overhead_cycles - overhead_mark
                       + (plant == "idle_as_overhead" ? memory.idle_cycles - idle_mark : 0);
    return data + overhead == 0 ? 0.0 : real'(data) / real'(data + overhead);
  endfunction

  // Request handshake between scheduler and controller. A request stays raised with
  // the same command, address and length until taken, is dropped in the cycle after
  // taken, and every taken comes with the activate of that request on the pins.
  logic        handshake_open = 1'b0, taken_last = 1'b0;
  logic        held_write;
  logic [23:0] held_address;
  logic [9:0]  held_length;
  longint      requests_taken = 0, handshake_errors = 0, reads_dropped = 0, dropped_address = -1;
  int          wait_cycles = 0, longest_wait = 0;

  always @(posedge sdram_clk)
    if (dut.rst_sdram) begin
      handshake_open = 1'b0;
      taken_last     = 1'b0;
    end else begin
      automatic logic same = dut.request_valid && dut.request_write == held_write &&
                             dut.request_address == held_address && dut.request_length == held_length;
      automatic logic activate = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} == 4'b0011;

      if (taken_last && dut.request_valid) begin
        handshake_errors++;
        check(1'b0, "handshake drop", "request still raised in the cycle after taken");
      end
      if (handshake_open && !same) begin
        handshake_errors++;
        check(1'b0, "handshake hold", $sformatf("second request before taken of the first (%0d %06x %0d, held %0d %06x %0d)",
                                           dut.request_valid ? int'(dut.request_write) : -1, dut.request_address,
                                           dut.request_length, held_write, held_address, held_length));
        handshake_open = 1'b0;
      end
      if (dut.request_taken != activate ||
          (activate && {sdram_a, sdram_ba} != {held_address[23:11], held_address[10:9]})) begin
        handshake_errors++;
        check(1'b0, "handshake activate", "taken without the activate of the held request");
      end

      if (dut.u_scheduler.read_dropped) begin
        reads_dropped++;
        dropped_address = longint'(dut.request_address);
      end

      if (dut.request_taken) begin
        check(handshake_open, "handshake activate", "taken without a request");
        handshake_open = 1'b0;
        requests_taken++;
        longest_wait = wait_cycles > longest_wait ? wait_cycles : longest_wait;
      end else if (!handshake_open && dut.request_valid && !taken_last) begin
        handshake_open = 1'b1;
        held_write     = dut.request_write;
        held_address   = dut.request_address;
        held_length    = dut.request_length;
        wait_cycles    = 0;
      end else if (handshake_open)
        wait_cycles++;
      taken_last = dut.request_taken;
    end

  // registered write_take against the controller's data phase
  always @(posedge sdram_clk)
    if (!dut.rst_sdram && dut.u_ctrl.write_take !=
        (dut.u_ctrl.write_burst && (dut.u_ctrl.state == 4'd6 ? dut.u_ctrl.count == '0 : dut.u_ctrl.state == 4'd7))) begin
      handshake_errors++;
      check(1'b0, "handshake write", "write_take outside the data phase of a write burst");
    end

  task automatic finish();
    memory.report();
    $display("request handshake: %0d requests taken, %0d stale reads dropped, longest wait %0d cycles, %0d errors",
             requests_taken, reads_dropped, longest_wait, handshake_errors);
    check(requests_taken > 0 && handshake_errors == 0, "handshake", "request handshake");
    summary();
    if (failed != 0)
      $fatal(1, "trace unit test failed");
    $finish;
  endtask

  `include "tb_trace_cases.svh"

endmodule
