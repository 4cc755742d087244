  // trace unit window and its registers
  localparam logic [15:0] REG_TRACE_CONTROL        = 16'h0b00;
  localparam logic [15:0] REG_TRACE_COMMAND        = 16'h0b04;
  localparam logic [15:0] REG_TRACE_STATUS         = 16'h0b08;
  localparam logic [15:0] REG_TRACE_SPLIT          = 16'h0b0c;
  localparam logic [15:0] REG_TRACE_SAMPLE_POINTER = 16'h0b10;
  localparam logic [15:0] REG_TRACE_RECORD_POINTER = 16'h0b14;
  localparam logic [15:0] REG_TRACE_LOST_SAMPLES   = 16'h0b18;
  localparam logic [15:0] REG_TRACE_LOST_RECORDS   = 16'h0b1c;
  localparam logic [15:0] REG_TRACE_READ_ADDRESS   = 16'h0b20;

  localparam int TRACE_READY = 0, TRACE_CAPTURE = 1, TRACE_FULL = 2, TRACE_INTERRUPTED = 3;
  localparam int TRACE_SPLIT = 30720;
  localparam longint TRACE_RING_START = longint'(TRACE_SPLIT) * 1024;

  task automatic run_trace_test(input string name, output bit found);
    found = 1'b1;
    case (name)
      "t_reset_sdram":     t_reset_sdram();
      "t_trace_capture":   t_trace_capture(600 * US, 1'b0);
      "t_trace_full":      t_trace_capture(0, 1'b1);
      default:             found = 1'b0;
    endcase
  endtask

  // what the unit is given: the selected port's resampler output and every DPLL record
  int           trace_port = 0;
  logic [31:0]  trace_samples[$];
  logic [127:0] trace_records[$];
  bit           trace_observe = 1'b0;

  always @(posedge res_clk)
    if (trace_observe && dut.out_valid[trace_port] === 1'b1)
      trace_samples.push_back(dut.tx_sample[trace_port]);

  always @(posedge sys_clk)
    if (dut.trace_valid === 1'b1)
      trace_records.push_back({dut.trace_dpll, dut.q_level_words});

  // the SDRAM as the host sees it: byte addresses, big-endian words, row 23:11, bank 10:9, column 8:0
  function automatic logic [15:0] trace_word(input longint byte_address);
    longint word = (byte_address >> 1) & 64'hff_ffff;
    return u_sdram.peek(int'(word[10:9]), int'(word[23:11]), int'(word[8:0]));
  endfunction

  function automatic logic [31:0] trace_sample(input longint index);
    return {trace_word(4 * index), trace_word(4 * index + 2)};
  endfunction

  function automatic logic [127:0] trace_record(input longint slot);
    logic [127:0] value;
    for (int i = 0; i < 8; i++)
      value[127 - 16 * i -: 16] = trace_word(TRACE_RING_START + 16 * slot + 2 * i);
    return value;
  endfunction

  // the stored samples must be one unbroken run of the port's output
  task automatic check_trace_samples(input longint count, input string what);
    int          start = -1;
    int          differ = 0;
    logic [31:0] head[32];
    logic [31:0] stored, given;
    int          first = 0;

    // the port sends zeros until its first burst, so the run is found from the first stored non-zero sample
    while (longint'(first) < count && trace_sample(longint'(first)) == 0)
      first++;
    for (int i = 0; i < 32; i++)
      head[i] = trace_sample(longint'(first + i));
    for (int k = first; k + 32 <= trace_samples.size() && start < 0; k++) begin
      bit match = 1'b1;
      for (int i = 0; i < 32 && match; i++)
        match = trace_samples[k + i] == head[i];
      if (match)
        start = k - first;
    end
    check(count > 0 && start >= 0, $sformatf("%s: the first %0d stored samples are no run of port %0d's output", what,
                                             count < 32 ? count : 32, trace_port));
    if (start >= 0) begin
      check(longint'(start) + count <= longint'(trace_samples.size()),
            $sformatf("%s: %0d samples stored from output %0d, only %0d seen", what, count, start, trace_samples.size()));
      for (int i = 0; longint'(i) < count && start + i < trace_samples.size(); i++) begin
        stored = trace_sample(longint'(i));
        given = trace_samples[start + i];
        if (stored != given) begin
          if (differ < 4)
            fail($sformatf("%s: stored sample %0d is %08x, port %0d gave %08x", what, i, stored, trace_port, given));
          differ++;
        end
      end
      note($sformatf("%s: %0d samples of port %0d stored from its output %0d, %0d differ", what, count, trace_port,
                     start, differ));
    end
  endtask

  // the stored records must be the DPLL's records from the first one after the ring started
  task automatic check_trace_records(input int from, input longint count, input string what);
    int differ = 0;
    check(count > 0, $sformatf("%s: no record stored", what));
    for (int i = 0; longint'(i) < count; i++) begin
      logic [127:0] stored = trace_record(longint'(i));
      if (from + i >= trace_records.size() || stored != trace_records[from + i]) begin
        if (differ < 4)
          fail($sformatf("%s: stored record %0d is %032x", what, i, stored));
        differ++;
      end
    end
    note($sformatf("%s: %0d records stored, %0d differ", what, count, differ));
  endtask

  // host reads through the bridge: trace status and trace read against the SDRAM model
  task automatic check_trace_readout(input longint byte_address, input int length, input string what);
    byte unsigned data[$];
    byte unsigned final_status;
    bit           available, done;
    int           differ = 0;
    reg_write(REG_TRACE_READ_ADDRESS, 32'(byte_address));
    u_host.trace_read(length, data, final_status, available, done);
    check(done && available, $sformatf("%s: trace read %0sanswered%0s", what, done ? "" : "not ",
                                       done && !available ? " as not available" : ""));
    if (done && available) begin
      check(final_status == 8'h00, $sformatf("%s: final status %02x", what, final_status));
      foreach (data[i]) begin
        logic [15:0] word;
        word = trace_word(byte_address + longint'(i & ~1));
        if (data[i] != (i % 2 == 0 ? word[15:8] : word[7:0]))
          differ++;
      end
      check(differ == 0, $sformatf("%s: %0d of %0d bytes read through the bridge differ from the SDRAM", what, differ,
                                   data.size()));
      note($sformatf("%s: %0d bytes read through the bridge, %0d differ", what, data.size(), differ));
    end
  endtask

  // capture of one port with records beside it and the ring read through the bridge while it runs;
  // with full set, until the sample area is full (0.315 s)
  task automatic t_trace_capture(input longint duration_ns, input bit full);
    logic [31:0] value, pointer, status;
    bit          available, done;
    int          record_from;
    longint      samples, records, data_mark, overhead_mark;
    real         efficiency;
    realtime     started;
    bit          capture_done = 1'b0;
    int          ring_reads = 0;
    bring_up(29.0);
    note("checks: one port's resampler output stored in order without loss, DPLL records stored as given,");
    note("        both areas read back through the bridge, SDRAM timing and efficiency, pins bit for bit");
    check_latency_on();
    trace_port = 2;
    start_streams(gm_ns() + 150 * US);
    fork
      run_streams(4'hf, full ? gm_ns() + 64'd330000 * US : gm_ns() + duration_ns + 300 * US, 150 * US);
      begin
        #(100 * US);
        reg_write(REG_TRACE_CONTROL, 32'h20);
        reg_write(REG_TRACE_CONTROL, 32'h21);
        record_from = trace_records.size();
        data_mark = u_sdram.data_cycles;
        overhead_mark = u_sdram.overhead_cycles;
        trace_observe = 1'b1;
        started = $realtime;
        reg_write(REG_TRACE_COMMAND, 32'h1);
        if (full) begin
          do begin
            #(1000 * US);
            reg_read(REG_TRACE_STATUS, status);
          end while (status[TRACE_CAPTURE]);
          check(status[TRACE_FULL], $sformatf("trace STATUS %02x after the capture ended", status));
        end else begin
          #(real'(duration_ns));
          reg_write(REG_TRACE_COMMAND, 32'h2);
          do
            reg_read(REG_TRACE_STATUS, status);
          while (status[TRACE_CAPTURE]);
        end
        capture_done = 1'b1;
        trace_observe = 1'b0;
        efficiency = real'(u_sdram.data_cycles - data_mark)
                     / real'(u_sdram.data_cycles - data_mark + u_sdram.overhead_cycles - overhead_mark);
        note($sformatf("capture of %0.1f us, SDRAM efficiency %0.2f %%", ($realtime - started) / 1000.0,
                       100.0 * efficiency));
        check(efficiency >= 0.70, $sformatf("SDRAM efficiency %0.2f %% during the capture", 100.0 * efficiency));
      end
      // the record ring read through the bridge while the capture runs
      begin
        #(150 * US);
        // only records at least four slots behind the pointer, because a slot being written may mix two records;
        // the reads end 40 us before a timed STOP, which would otherwise wait behind one on the bridge
        while (!capture_done && (full || $realtime < started + real'(duration_ns) - 40000.0)) begin
          logic [31:0] record_pointer;
          longint      behind;
          reg_read(REG_TRACE_RECORD_POINTER, record_pointer);
          behind = (longint'(record_pointer) - TRACE_RING_START) / 16 - 4;
          if (behind > 0) begin
            check_trace_readout(TRACE_RING_START, 16 * int'(behind < 8 ? behind : 8), "record ring during the capture");
            ring_reads++;
          end
          #(20 * US);
        end
      end
    join
    note($sformatf("%0d reads of the record ring during the capture", ring_reads));
    check(ring_reads > 0, "no read of the record ring during the capture");
    drain(150 * US);

    // samples
    reg_read(REG_TRACE_SAMPLE_POINTER, pointer);
    samples = longint'(pointer) / 4;
    reg_read(REG_TRACE_LOST_SAMPLES, value);
    check(value == 0, $sformatf("LOST_SAMPLES %0d", value));
    if (full)
      check(pointer == TRACE_SPLIT * 1024, $sformatf("SAMPLE_POINTER %0d with the sample area full", pointer));
    else
      check(samples > longint'(duration_ns) / 40 - 200 && samples <= longint'(duration_ns) / 40 + 100,
            $sformatf("%0d samples stored in %0d us", samples, duration_ns / 1000));
    check_trace_samples(samples, "sample area");

    // records
    reg_write(REG_TRACE_CONTROL, 32'h20);
    reg_read(REG_TRACE_RECORD_POINTER, pointer);
    records = (longint'(pointer) - TRACE_RING_START) / 16;
    reg_read(REG_TRACE_LOST_RECORDS, value);
    check(value == 0, $sformatf("LOST_RECORDS %0d", value));
    check_trace_records(record_from, records, "record ring");

    // both areas through the bridge
    u_host.trace_status(status, available, done);
    reg_read(REG_TRACE_STATUS, value);
    check(done && available && status == value, $sformatf("trace status command answered %08x, STATUS reads %08x",
                                                         status, value));
    check_trace_readout(0, 1024, "head of the sample area");
    check_trace_readout(TRACE_RING_START, 16 * int'(records < 8 ? records : 8), "record ring");

    require_compared(10000);
    check(hold_rises == 0, "ports were held during the trace capture");
    u_sdram.report();
  endtask

  // reset of sdram_clk alone in mid-traffic, with a capture, records and register reads around it
  task automatic t_reset_sdram();
    longint loads_before, loads_after;
    logic [31:0] value, status, pointer;
    int          record_from;
    int          answered = 0;
    bring_up(-11.0);
    note("checks: sdram_clk reset alone mid-capture leaves the data path running bit for bit, the trace window");
    note("        answers every access in and right after the reset, the SDRAM is initialized again by the rules");
    note("        of the memory model, the capture ends as interrupted, the ring restarts with the records given");
    check_latency_on();
    trace_port = 0;
    start_streams(gm_ns() + 150 * US);
    fork
      run_streams(4'hf, gm_ns() + 700 * US, 150 * US);
      begin
        #(100 * US);
        reg_write(REG_TRACE_CONTROL, 32'h01);
        reg_write(REG_TRACE_COMMAND, 32'h1);
        #(100 * US);
        read_counter(REG_PHASE_LOADS, loads_before);

        // the reset and 16 reads of the window in one transfer, because reads sent after the answer
        // to the reset would reach the bus only after its 16 cycles
        begin
          byte unsigned command[$], part[$];
          realtime      start;
          int           in_reset = 0;
          u_host.write_command(REG_SOFT_RESET, 32'h8, command);
          for (int i = 0; i < 16; i++) begin
            u_host.read_command(REG_TRACE_STATUS, part);
            command = {command, part};
          end
          u_host.send(command);
          start = $realtime;
          while (u_host.from_device.size() < 1 + 16 * 5 && $realtime - start < 100.0 * 1000.0) begin
            @(posedge sys_clk);
            if (dut.usb_ack === 1'b1 && dut.u_resets.rst_sdram === 1'b1)
              in_reset++;
          end
          check(u_host.from_device.size() != 0 && u_host.from_device[0] == 8'h00, "SOFT_RESET not answered as done");
          answered = u_host.from_device.size() > 1 ? (u_host.from_device.size() - 1) / 5 : 0;
          for (int i = 0; i < answered; i++)
            check(u_host.from_device[1 + 5 * i] == 8'h00, "trace STATUS read not answered as done");
          u_host.from_device.delete();
          check(in_reset > 0, "no trace STATUS read acknowledged while sdram_clk was in reset");
          note($sformatf("%0d trace STATUS reads acknowledged while sdram_clk was in reset", in_reset));
        end
        check(answered == 16, $sformatf("%0d of 16 trace STATUS reads answered around the sdram_clk reset", answered));
        check(dut.u_resets.rst_sdram === 1'b0, "sdram_clk still in reset after the reads");

        reg_read(REG_TRACE_STATUS, status);
        check(!status[TRACE_READY], $sformatf("trace STATUS %02x right after the sdram_clk reset", status));
        record_from = trace_records.size();
        begin
          realtime start = $realtime;
          do begin
            #(10 * US);
            reg_read(REG_TRACE_STATUS, status);
          end while (!status[TRACE_READY] && $realtime - start < 400.0 * 1000.0);
        end
        check(status[TRACE_READY], "the trace unit not ready 400 us after the sdram_clk reset");
        check(status[TRACE_INTERRUPTED] && !status[TRACE_CAPTURE],
              $sformatf("trace STATUS %02x after the sdram_clk reset in a capture", status));
        check(u_sdram.initializations == 2, $sformatf("%0d initializations of the SDRAM", u_sdram.initializations));
        reg_read(REG_TRACE_LOST_RECORDS, value);
        check(value > 0, "no record counted lost while the SDRAM was initialized again");
        read_counter(REG_PHASE_LOADS, loads_after);
        check(loads_after == loads_before, "phase load after an sdram_clk reset");

        // the ring restarted at its first record with the records given since READY
        #(4 * real'(SLOTS_PER_CAPTURE) * 40.0);
        reg_read(REG_TRACE_RECORD_POINTER, pointer);
        begin
          longint       stored = (longint'(pointer) - TRACE_RING_START) / 16;
          int           first = -1;
          logic [127:0] head;
          check(stored > 0 && stored <= trace_records.size() - record_from,
                $sformatf("%0d records in the ring after the reset, %0d given since", stored,
                          trace_records.size() - record_from));
          head = trace_record(0);
          for (int k = record_from; k < trace_records.size() && first < 0; k++)
            if (trace_records[k] == head)
              first = k;
          check(first >= 0, "the first record after the reset is none of those given");
          if (first >= 0)
            check_trace_records(first, stored, "records after the sdram_clk reset");
        end
      end
    join
    drain(150 * US);
    check_counters();
    require_compared(10000);
    check(hold_rises == 0, "ports were held by an sdram_clk reset");
  endtask
