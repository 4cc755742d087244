  localparam int DEFAULT_SPLIT = 30720;

  logic [31:0] value;
  logic [31:0] pointer;
  logic [29:0] first, last, started;
  longint      ring_start = longint'(DEFAULT_SPLIT) * 1024;
  int          record_from;
  longint      lost_before, lost_after;

  // records from the next trace_valid on, with the ring restarted
  task automatic records_start();
    records_on = 1'b0;
    repeat (2) @(negedge sys_clk);
    reg_write(CONTROL, 32'h0);
    reg_write(CONTROL, 32'h1);
    record_from = records_sent.size();
    records_on = 1'b1;
  endtask

  task automatic records_stop();
    records_on = 1'b0;
    repeat (20) @(negedge sys_clk);
    reg_write(CONTROL, 32'h0);
  endtask

  task automatic ring_check(input string what);
    logic [31:0] record_pointer, lost;
    int          stored;
    reg_read(RECORD_POINTER, record_pointer);
    reg_read(LOST_RECORDS, lost);
    stored = int'((longint'(record_pointer) - ring_start) / 16);
    check(stored > 0 && stored <= records_sent.size() - record_from, "records",
          $sformatf("%s: RECORD_POINTER %08x for %0d records sent", what, record_pointer, records_sent.size() - record_from));
    check(lost == 0, "records", $sformatf("%s: LOST_RECORDS %0d", what, lost));
    if (stored > 0 && stored <= records_sent.size() - record_from)
      check_records(ring_start, record_from, stored, what);
  endtask

  // normal operation

  task automatic case_capture_and_records();
    real efficiency;
    longint count;
    records_start();
    efficiency_mark();
    capture(2, 200.0, pointer, started);
    efficiency = efficiency_since();
    count = longint'(pointer) / 4;
    reg_read(LOST_SAMPLES, value);
    check(value == 0, "samples", $sformatf("LOST_SAMPLES %0d at 25 MS/s", value));
    check(count > 4900 && count < 5100, "samples", $sformatf("%0d samples stored in 200 us at 25 MS/s", count));
    check_samples(2, count, 0, "capture of port 2", first, last);
    check(first >= started && first < started + 100, "samples",
          $sformatf("first sample %0d, the capture began at %0d", first, started));
    $display("capture of port 2: %0d samples, %0d to %0d, bus efficiency %0.2f %%", count, first, last,
             100.0 * efficiency);
    check(efficiency >= 0.70, "efficiency", $sformatf("SDRAM efficiency %0.2f %% at 25 MS/s", 100.0 * efficiency));
    reg_read(STATUS, value);
    check(value[RECORDING] && !value[CAPTURE] && !value[FULL] && !value[INTERRUPTED], "status",
          $sformatf("STATUS %02x after a stopped capture with records on", value));
    ring_check("records beside a capture");

    // both areas through the readout port, the ring while it runs
    readout_check(0, 256, "first page of samples");
    readout_check(4000, 300, "samples across a page boundary");
    readout_check(ring_start, 40, "record ring while it runs");
  endtask

  // the trace falls behind: twice the sample rate of one port, with a readout beside it
  task automatic case_behind();
    logic [31:0] status;
    longint      count;
    longint      beats, cycles;
    int          received;
    real         throughput;
    reg_read(LOST_SAMPLES, value);
    lost_before = longint'(value);
    sample_period = plant == "no_overload" ? 2 : 1;
    beats = memory.write_beats + memory.read_beats;
    cycles = memory.cycle;
    fork
      capture(1, 300.0, pointer, started);
      begin
        #(20 * 1000);
        readout(ring_start, 2048, 300.0, received);
      end
    join
    throughput = real'(memory.write_beats + memory.read_beats - beats) / real'(memory.cycle - cycles);
    sample_period = 2;
    reg_read(LOST_SAMPLES, value);
    lost_after = longint'(value);
    count = longint'(pointer) / 4;
    $display("falling behind: %0d samples stored, %0d lost, bus carrying data %0.2f %% of the cycles", count,
             lost_after - lost_before, 100.0 * throughput);
    check(lost_after > lost_before, "behind", "no sample counted lost at twice the sample rate");
    check_samples(1, count, lost_after - lost_before, "capture falling behind", first, last);
    check(throughput >= 0.70, "efficiency", $sformatf("bus carried data in %0.2f %% of the cycles while saturated",
                                                      100.0 * throughput));
  endtask

  // the sample area fills, and a SPLIT of 0 ends a capture at once
  task automatic case_full();
    logic [127:0] beyond;
    records_stop();
    reg_write(SPLIT, plant == "split_three" ? 32'd3 : 32'd2);
    beyond = record_at(2048);
    reg_write(CONTROL, 32'h30);
    reg_write(COMMAND, 32'h1);
    #(40 * 1000);
    reg_read(STATUS, value);
    check(value[FULL] && !value[CAPTURE], "full", $sformatf("STATUS %02x after the sample area filled", value));
    reg_read(SAMPLE_POINTER, pointer);
    check(pointer == 2048, "full", $sformatf("SAMPLE_POINTER %0d after a capture into 2,048 bytes", pointer));
    check_samples(3, 512, 0, "full sample area", first, last);
    check(record_at(2048) === beyond, "full", "a full capture wrote past the sample area");

    reg_write(SPLIT, 32'd0);
    reg_write(COMMAND, 32'h1);
    #(5 * 1000);
    reg_read(STATUS, value);
    reg_read(SAMPLE_POINTER, pointer);
    check(value[FULL] && !value[CAPTURE] && pointer == 0, "full",
          $sformatf("STATUS %02x and SAMPLE_POINTER %0d after a capture with SPLIT 0", value, pointer));

    // the ring wraps when SPLIT leaves it one page
    reg_write(SPLIT, 32'd32767);
    ring_start = 64'd32767 * 1024;
    record_period = 100;
    records_start();
    #(75 * 2 * 1000);
    records_on = 1'b0;
    #(5 * 1000);
    reg_read(STATUS, value);
    reg_read(RECORD_POINTER, pointer);
    begin
      int sent = records_sent.size() - record_from;
      longint expected = ring_start + 16 * ((sent) % 64);
      check(value[WRAPPED] && longint'(pointer) == expected, "records",
            $sformatf("%0d records into a ring of 64: STATUS %02x, RECORD_POINTER %08x, expected %08x", sent, value,
                      pointer, expected));
      for (int i = 0; i < 64; i++) begin
        int index = sent - 64 + i;
        int slot = (sent - 64 + i) % 64;
        check(record_at(ring_start + 16 * slot) === records_sent[record_from + index], "records",
              $sformatf("record %0d of the wrapped ring", index));
      end
    end
    records_stop();
    record_period = 500;
    reg_write(SPLIT, DEFAULT_SPLIT);
    ring_start = longint'(DEFAULT_SPLIT) * 1024;
  endtask

  // restarts of a running capture

  task automatic wait_pointer(input longint bytes, input real timeout_us, input string what);
    realtime start = $realtime;
    do begin
      reg_read(SAMPLE_POINTER, pointer);
      if (longint'(pointer) < bytes)
        #500;
    end while (longint'(pointer) < bytes && $realtime - start < timeout_us * 1000.0);
    check(longint'(pointer) >= bytes, "restart", $sformatf("%s: SAMPLE_POINTER %0d after %0.0f us", what, pointer,
                                                           timeout_us));
    #(1000);
  endtask

  // the first samples of a restarted capture: its own port, in order, none from before the START
  task automatic restart_check(input int port, input logic [29:0] restarted, input longint count, input string name,
                               input string what, output bit port_wrong, output logic [29:0] head);
    int          wrong_port = 0;
    int          breaks = 0;
    logic [31:0] value, previous;
    for (longint i = 0; i < count; i++) begin
      value = sample_at(4 * i);
      if (value[31:30] != 2'(port))
        wrong_port++;
      if (i == 0)
        head = value[29:0];
      else if (value[29:0] != previous[29:0] + 1'b1)
        breaks++;
      previous = value;
    end
    port_wrong = wrong_port != 0;
    check(wrong_port == 0, name, $sformatf("%s: %0d of the first %0d samples are of another port", what, wrong_port,
                                           count));
    check(head >= restarted && head < restarted + 400 && breaks == 0, name,
          $sformatf("%s: first sample %0d with the START at %0d, %0d breaks in the first %0d", what, head, restarted,
                    breaks, count));
  endtask

  // a START while a burst of samples is on the SDRAM
  task automatic case_restart_burst();
    logic [29:0] restarted, head;
    bit          port_wrong;
    reg_write(CONTROL, 32'h10);
    reg_write(COMMAND, 32'h1);
    #(25 * 1000);
    wait (dut.u_scheduler.source != 2'd2);
    wait (dut.u_scheduler.source == 2'd2);
    #(1000);
    restarted = sample_next[1];
    reg_write(COMMAND, 32'h1);
    check(dut.u_scheduler.source == 2'd2, "restart", "the START did not fall in a burst of samples");
    #(2 * 1000);
    wait_pointer(2048, 60.0, "restart in a burst");
    restart_check(1, restarted, 512, "restart_burst", "restart in a burst", port_wrong, head);
    $display("restart in a burst: first sample %0d after the START", longint'(head) - longint'(restarted));
    reg_write(COMMAND, 32'h2);
    wait_status(CAPTURE, 1'b0, 100.0, "capture ends after STOP");
    reg_read(SAMPLE_POINTER, pointer);
    restart_check(1, restarted, longint'(pointer) / 4, "restart_burst", "capture restarted in a burst, after STOP",
                  port_wrong, head);
  endtask

  // Each restart changes PORT. res_clk drifts against sdram_clk by 20 ns in 540 us, so 32
  // restarts about 18 us apart meet every phase of the two clocks.
  task automatic case_restart_port();
    int          port = 0;
    int          missed = 0;
    bit          port_wrong;
    logic [29:0] head;
    reg_write(CONTROL, 32'h00);
    reg_write(COMMAND, 32'h1);
    #(5 * 1000);
    for (int i = 0; i < 32; i++) begin
      logic [29:0] restarted;
      port = (port + 1) % PORTS;
      reg_write(CONTROL, 32'(port) << 4);
      restarted = sample_next[port];
      reg_write(COMMAND, 32'h1);
      #(2 * 1000);
      wait_pointer(1024, 60.0, $sformatf("restart %0d", i));
      restart_check(port, restarted, 256, "restart_port", $sformatf("restart %0d onto port %0d", i, port), port_wrong,
                    head);
      missed += int'(port_wrong);
    end
    $display("restarts with a new PORT: %0d of 32 recorded another port", missed);
    reg_write(COMMAND, 32'h2);
    wait_status(CAPTURE, 1'b0, 100.0, "capture ends after STOP");
  endtask

  // three STARTs while the FIFO still holds about 200 samples of the first capture
  task automatic case_restart_alias();
    logic [29:0] restarted, head;
    bit          port_wrong;
    reg_write(CONTROL, 32'h00);
    reg_write(COMMAND, 32'h1);
    wait (dut.fifo_sample_level >= 10'd200);
    check(dut.u_scheduler.source != 2'd2, "restart", "a burst of samples began before the second START");
    reg_write(COMMAND, 32'h1);
    restarted = sample_next[0];
    reg_write(COMMAND, 32'h1);
    #(2 * 1000);
    wait_pointer(1024, 60.0, "third START");
    restart_check(0, restarted, 256, "restart_alias", "three STARTs within the FIFO's drain time", port_wrong, head);
    $display("three STARTs: first sample %0d after the last START", longint'(head) - longint'(restarted));
    reg_write(COMMAND, 32'h2);
    wait_status(CAPTURE, 1'b0, 100.0, "capture ends after STOP");
  endtask

  // a read held while the controller runs a read burst with many words left, so that it waits
  // longer than any crossing to sdram_clk
  task automatic wait_held_read(output longint held_word);
    @(posedge sdram_clk);
    while (!(dut.request_valid && dut.u_scheduler.request_source == 2'd3 && dut.u_ctrl.state == 4'd7 &&
             !dut.u_ctrl.write_burst && dut.u_ctrl.words_left > 10'd64))
      @(posedge sdram_clk);
    held_word = longint'(dut.request_address);
  endtask

  // resets of one domain in mid-traffic, each with an access in the first cycle after it

  task automatic case_reset_usb();
    int     received;
    longint dropped, held_word;
    records_start();
    reg_write(CONTROL, 32'h01);
    reg_write(COMMAND, 32'h1);
    started = sample_next[0];
    readout_words.delete();
    fork
      readout(0, 4096, 200.0, received);
      begin
        // The reset falls on a read held behind a read burst with more than 64 words left, so
        // that the clear reaches sdram_clk while the read still waits, and the read must run
        // stale. Only the first bursts of a read find room in the FIFO to wait that way.
        wait_held_read(held_word);
        dropped = reads_dropped;
        rst_usb = plant != "skip_resets";
        repeat (20) @(negedge usb_clk);
        check(!readout_ready, "reset_usb", "readout_ready during the usb_clk reset");
        rst_usb = 1'b0;
        @(negedge usb_clk);
        // first cycle after the reset: a start, which readout_ready low must refuse
        check(!readout_ready, "reset_usb", "readout_ready in the first cycle after the usb_clk reset");
        readout_start = 1'b1;
        readout_count = 30'd4;
        @(negedge usb_clk);
        readout_start = 1'b0;
      end
    join
    received = readout_words.size();
    #(5 * 1000);
    check(readout_words.size() == received, "reset_usb", "a start in the first cycle after the reset delivered words");
    check(received < 8192, "reset_usb", "the read cut by the reset delivered every word");
    check(reads_dropped == dropped + 1, "reset_usb", $sformatf("%0d held reads dropped stale at the usb_clk reset",
                                                              reads_dropped - dropped));
    readout_check(1000, 64, "readout after the usb_clk reset");
    reg_write(COMMAND, 32'h2);
    wait_status(CAPTURE, 1'b0, 100.0, "capture ends after STOP");
    reg_read(SAMPLE_POINTER, pointer);
    check_samples(0, longint'(pointer) / 4, 0, "capture across a usb_clk reset", first, last);
    ring_check("records across a usb_clk reset");
  endtask

  // stale reads outside a reset
  // Both cases break the bridge's rules on purpose (a start before every word of the last read
  // was taken, a READ_ADDRESS write during a read), because only then can a read wait for the
  // controller while its request or address changes.

  task automatic readout_begin(input int count);
    @(negedge usb_clk);
    while (!readout_ready)
      @(negedge usb_clk);
    readout_start = 1'b1;
    readout_count = 30'(count);
    @(negedge usb_clk);
    readout_start = 1'b0;
  endtask

  // words up to total, then 5 us more for any extra
  task automatic readout_collect(input int total, input real timeout_us);
    realtime start = $realtime;
    while (readout_words.size() < total && $realtime - start < timeout_us * 1000.0)
      @(negedge usb_clk);
    #(5 * 1000);
  endtask

  function automatic int stream_differ(input int from, input longint byte_address, input int count);
    int differ = 0;
    for (int i = 0; i < count; i++)
      if (from + i >= readout_words.size() || readout_words[from + i] !== word_at(byte_address + 2 * i)) begin
        if (differ < 3 && from + i < readout_words.size())
          $display("  word %0d: read %04x, memory at byte %0d %04x", from + i, readout_words[from + i],
                   byte_address + 2 * i, word_at(byte_address + 2 * i));
        differ++;
      end
    return differ;
  endfunction

  // a read that continues at the readout pointer, without a READ_ADDRESS write
  task automatic next_read_check(input longint byte_address, input string name, input string what);
    readout_words.delete();
    readout_begin(64);
    readout_collect(128, 200.0);
    check(readout_words.size() == 128, name, $sformatf("%s: %0d words of 128", what, readout_words.size()));
    check(stream_differ(0, byte_address, 128) == 0, name,
          $sformatf("%s: words differ from the memory from byte %0d on", what, byte_address));
  endtask

  // A start of 4 units while the second burst of a 1,024-unit read waits. The held read stands
  // at the readout pointer, so the new read begins at its address, and none of its 256 words
  // may be delivered or counted.
  task automatic case_stale_request();
    longint held_word, dropped, total;
    int     differ;
    capture(3, 80.0, pointer, started);
    readout_words.delete();
    reg_write(READ_ADDRESS, 32'h0);
    readout_begin(1024);
    wait_held_read(held_word);
    dropped = reads_dropped;
    readout_begin(4);
    total = held_word + 8;
    readout_collect(int'(total), 200.0);
    check(reads_dropped == dropped + 1 && dropped_address == held_word, "stale_request",
          $sformatf("%0d held reads dropped at a new readout request, the last at word %06x, held at %06x",
                    reads_dropped - dropped, dropped_address, held_word));
    check(readout_words.size() == total, "stale_request",
          $sformatf("%0d words after a new readout request, expected %0d before the held read and 8",
                    readout_words.size(), total));
    differ = stream_differ(0, 0, int'(total));
    check(differ == 0, "stale_request", $sformatf("%0d words differ from the memory after a new readout request",
                                                  differ));
    $display("stale read at a readout request: word %0d held, %0d words delivered", held_word,
             readout_words.size());
    next_read_check(2 * total, "stale_request", "read after a new readout request");
  endtask

  // A READ_ADDRESS write of 0x1000 while the second burst of a 256-unit read from 0x100 waits.
  // The words before the held read come from 0x100 on, the rest of the 512 from 0x1000 on.
  task automatic case_stale_address();
    longint held_word, dropped, leading;
    int     differ;
    readout_words.delete();
    reg_write(READ_ADDRESS, 32'h100);
    readout_begin(256);
    wait_held_read(held_word);
    dropped = reads_dropped;
    reg_write(READ_ADDRESS, 32'h1000);
    leading = held_word - 64'h80;
    readout_collect(512, 200.0);
    check(reads_dropped == dropped + 1 && dropped_address == held_word, "stale_address",
          $sformatf("%0d held reads dropped at a READ_ADDRESS write, the last at word %06x, held at %06x",
                    reads_dropped - dropped, dropped_address, held_word));
    check(readout_words.size() == 512, "stale_address",
          $sformatf("%0d words of 512 with READ_ADDRESS written during the read", readout_words.size()));
    differ = stream_differ(0, 32'h100, int'(leading)) + stream_differ(int'(leading), 32'h1000, 512 - int'(leading));
    check(differ == 0, "stale_address",
          $sformatf("%0d words differ from %0d words at 0x100 and %0d at 0x1000", differ, leading, 512 - leading));
    $display("stale read at a READ_ADDRESS write: word %0d held, %0d words delivered", held_word,
             readout_words.size());
    next_read_check(32'h1000 + 2 * (512 - leading), "stale_address", "read after a READ_ADDRESS write");
  endtask

  task automatic case_reset_res();
    logic [29:0] at_reset;
    logic [29:0] after_reset;
    reg_write(CONTROL, 32'h11);
    reg_write(COMMAND, 32'h1);
    #(50 * 1000);
    at_reset = sample_next[1];
    rst_res = plant != "skip_resets";
    repeat (30) @(negedge res_clk);
    // a valid sample in the first cycle after the reset
    sample_phase = sample_period - 1;
    rst_res = 1'b0;
    @(negedge res_clk);
    after_reset = sample_next[1];
    #(5 * 1000);
    reg_read(STATUS, value);
    check(!value[CAPTURE] && value[INTERRUPTED] && value[READY], "reset_res",
          $sformatf("STATUS %02x after a res_clk reset in a capture", value));
    reg_read(LOST_SAMPLES, value);
    check(value == 0, "reset_res", $sformatf("LOST_SAMPLES %0d after a res_clk reset", value));
    reg_read(SAMPLE_POINTER, pointer);
    check_samples(1, longint'(pointer) / 4, 0, "capture cut by a res_clk reset", first, last);
    check(last < at_reset, "reset_res", $sformatf("sample %0d stored, the reset came at %0d", last, at_reset));
    check(sample_at(pointer) !== {2'd1, after_reset}, "reset_res", "the sample of the first cycle after the reset was stored");
    ring_check("records across a res_clk reset");
    capture(1, 20.0, pointer, started);
    reg_read(STATUS, value);
    check(!value[INTERRUPTED], "reset_res", "INTERRUPTED not cleared by START");
    check_samples(1, longint'(pointer) / 4, 0, "capture after a res_clk reset", first, last);
  endtask

  task automatic case_reset_sdram();
    int received;
    logic [31:0] control, split, read_address;
    reg_read(CONTROL, control);
    reg_read(SPLIT, split);
    reg_write(COMMAND, 32'h1);
    readout_words.delete();
    fork
      readout(32'h100, 4096, 100.0, received);
      begin
        wait (readout_words.size() > 1000);
        reg_read(STATUS, value);
        check(value[CAPTURE], "reset_sdram", $sformatf("STATUS %02x before the sdram_clk reset, capture expected", value));
        rst_sdram = plant != "skip_resets";
        repeat (10) @(negedge sys_clk);
        reg_read(STATUS, value);
        check(value == 0, "reset_sdram", $sformatf("STATUS %02x in the sdram_clk reset", value));
        rst_sdram = 1'b0;
        @(posedge sdram_clk);
        @(negedge sys_clk);
        reg_read(STATUS, value);
        check(!value[READY], "reset_sdram", $sformatf("STATUS %02x in the first cycle after the sdram_clk reset", value));
      end
    join
    check(readout_words.size() < 8192, "reset_sdram", "the read cut by the reset delivered every word");
    wait_status(READY, 1'b1, 400.0, "READY after the sdram_clk reset");
    check(memory.initializations == 2, "reset_sdram",
          $sformatf("%0d initializations of the SDRAM after the sdram_clk reset", memory.initializations));
    reg_read(STATUS, value);
    check(value[INTERRUPTED] && !value[CAPTURE], "reset_sdram", $sformatf("STATUS %02x after the reset", value));
    reg_read(LOST_SAMPLES, value);
    check(value == 0, "reset_sdram", $sformatf("LOST_SAMPLES %0d after the reset", value));
    reg_read(LOST_RECORDS, value);
    check(value > 0, "reset_sdram", "no record counted lost while the SDRAM was initialized");
    reg_write(LOST_RECORDS, 32'h0);
    reg_read(CONTROL, value);
    check(value == control, "reset_sdram", $sformatf("CONTROL %08x after the reset, %08x before", value, control));
    reg_read(SPLIT, value);
    check(value == split, "reset_sdram", $sformatf("SPLIT %08x after the reset, %08x before", value, split));
    reg_read(READ_ADDRESS, read_address);
    check(read_address == 32'h100, "reset_sdram", $sformatf("READ_ADDRESS %08x after the reset", read_address));

    // the ring restarted at its first record, holding the records sent since READY
    // The pointer is read halfway between two records, when none is on its way to the SDRAM.
    #(60 * 1000);
    wait (record_phase == record_period / 2);
    reg_read(RECORD_POINTER, pointer);
    begin
      int stored = int'((longint'(pointer) - ring_start) / 16);
      int from = records_sent.size() - stored;
      check(stored > 0 && stored < 10, "reset_sdram", $sformatf("%0d records in the ring 60 us after READY", stored));
      if (stored > 0 && stored < 10)
        check_records(ring_start, from, stored, "records after the sdram_clk reset");
    end
    capture(2, 20.0, pointer, started);
    check_samples(2, longint'(pointer) / 4, 0, "capture after an sdram_clk reset", first, last);
  endtask

  // the sys_clk reset takes every domain with it, as the reset controller does
  task automatic case_reset_sys();
    bit acked_in_reset = 1'b0;
    reg_write(SPLIT, 32'd100);
    reg_write(CONTROL, 32'h21);
    reg_write(COMMAND, 32'h1);
    #(20 * 1000);
    rst_sys = plant != "skip_resets";
    rst_sdram = rst_sys;
    rst_res = rst_sys;
    rst_usb = rst_sys;
    @(negedge sys_clk);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = SPLIT;
    repeat (10) begin
      @(negedge sys_clk);
      acked_in_reset |= reg_ack;
    end
    rst_sys = 1'b0;
    do
      @(negedge sys_clk);
    while (!reg_ack);
    value = reg_rdata;
    reg_req = 1'b0;
    check(!acked_in_reset, "reset_sys", "access acknowledged in the sys_clk reset");
    check(value == DEFAULT_SPLIT, "reset_sys", $sformatf("SPLIT %0d in the first access after the reset", value));
    repeat (3) @(posedge sdram_clk);
    #(SDRAM_SKEW);
    rst_sdram = 1'b0;
    repeat (3) @(negedge res_clk);
    rst_res = 1'b0;
    repeat (3) @(negedge usb_clk);
    rst_usb = 1'b0;
    reg_read(CONTROL, value);
    check(value == 0, "reset_sys", $sformatf("CONTROL %08x after the sys_clk reset", value));
    wait_status(READY, 1'b1, 400.0, "READY after the sys_clk reset");
    reg_read(STATUS, value);
    check(value == 32'h1, "reset_sys", $sformatf("STATUS %02x after the sys_clk reset", value));
    check(memory.initializations == 3, "reset_sys", $sformatf("%0d initializations", memory.initializations));
    capture(3, 20.0, pointer, started);
    check_samples(3, longint'(pointer) / 4, 0, "capture after a sys_clk reset", first, last);
  endtask

  // the whole sample area at 25 MS/s with records every 1 ms and the ring read out beside it
  task automatic case_full_length();
    realtime start;
    longint  count;
    int      reads = 0;
    int      received;
    real     efficiency;
    bit      done = 1'b0;
    record_period = 50000;
    records_start();
    reg_write(CONTROL, 32'h21);
    efficiency_mark();
    start = $realtime;
    reg_write(COMMAND, 32'h1);
    fork
      begin
        do begin
          #(1000 * 1000);
          reg_read(STATUS, value);
        end while (value[CAPTURE]);
        done = 1'b1;
      end
      while (!done) begin
        readout(ring_start, 4096, 2000.0, received);
        reads++;
      end
    join
    efficiency = efficiency_since();
    reg_read(SAMPLE_POINTER, pointer);
    reg_read(STATUS, value);
    count = longint'(pointer) / 4;
    $display("full length: %0.1f ms to fill the sample area, %0d samples, %0d ring readouts, efficiency %0.2f %%",
             ($realtime - start) / 1.0e6, count, reads, 100.0 * efficiency);
    check(value[FULL] && pointer == DEFAULT_SPLIT * 1024, "full_length",
          $sformatf("STATUS %02x, SAMPLE_POINTER %0d at the end", value, pointer));
    reg_read(LOST_SAMPLES, value);
    check(value == 0, "full_length", $sformatf("LOST_SAMPLES %0d", value));
    check_samples(2, count, 0, "full sample area", first, last);
    records_on = 1'b0;
    #(20 * 1000);
    ring_check("records of the full-length capture");
    check(efficiency >= 0.70, "efficiency", $sformatf("SDRAM efficiency %0.2f %%", 100.0 * efficiency));
  endtask

  // resets at every phase of the clocks that read the crossing clears, while transfers run

  // the words read out, taken in pairs, as samples of one port, each one more than the last
  function automatic int sample_breaks(input int port);
    int          breaks = 0;
    logic [31:0] value, previous;
    for (int i = 0; 2 * i + 1 < readout_words.size(); i++) begin
      value = {readout_words[2 * i], readout_words[2 * i + 1]};
      if (value[31:30] != 2'(port) || (i > 0 && value[29:0] != previous[29:0] + 1'b1))
        breaks++;
      previous = value;
    end
    return breaks;
  endfunction

  task automatic idle_check(input string name, input string what);
    check(dut.u_scheduler.read_left == '0 && dut.u_scheduler.discard == '0 && dut.u_scheduler.in_flight == '0 &&
          !(dut.request_valid && dut.u_scheduler.request_source == 2'd3) && dut.readout_level == '0 &&
          !readout_valid, name,
          $sformatf("%s: readout not idle, %0d words left, %0d to discard, %0d in flight, %0d in the FIFO", what,
                    dut.u_scheduler.read_left, dut.u_scheduler.discard, dut.u_scheduler.in_flight,
                    dut.readout_level));
    check(!dut.u_scheduler.capturing && !dut.u_scheduler.restart && !dut.u_scheduler.draining &&
          dut.u_scheduler.capture_tag == '0 && dut.u_scheduler.accept_tag == '0 &&
          dut.u_scheduler.source != 2'd2 && dut.fifo_sample_level == '0 && !dut.fifo_sample_valid, name,
          $sformatf("%s: capture not idle, tag %0d, burst source %0d, %0d in the FIFO", what,
                    dut.u_scheduler.capture_tag, dut.u_scheduler.source, dut.fifo_sample_level));
  endtask

  // usb_clk resets during a read, at 16 phases of sdram_clk, which reads the readout clear
  task automatic phases_usb();
    int words_before = 0;
    capture(0, 100.0, pointer, started);
    for (int trial = 0; trial < 16; trial++) begin
      string what = $sformatf("usb_clk reset %0.3f ns after sdram_clk", 0.625 * trial);
      int    delivered;
      readout_words.delete();
      reg_write(READ_ADDRESS, 32'h0);
      readout_begin(2048);
      while (readout_words.size() < 100 + 61 * trial)
        @(negedge usb_clk);
      @(posedge sdram_clk);
      #(0.625 * trial);
      rst_usb = plant != "skip_resets";
      repeat (20) @(negedge usb_clk);
      delivered = readout_words.size();
      rst_usb = 1'b0;
      #(5 * 1000);
      check(readout_words.size() == delivered && delivered < 4096, "phase_usb",
            $sformatf("%s: %0d words after the reset, %0d in all", what, readout_words.size() - delivered,
                      readout_words.size()));
      check(sample_breaks(0) == 0, "phase_usb",
            $sformatf("%s: %0d breaks in the %0d words read", what, sample_breaks(0), readout_words.size()));
      idle_check("phase_usb", what);
      words_before += delivered;
    end
    $display("usb_clk resets at 16 phases of sdram_clk: %0d words read before them, in order", words_before);
    readout_check(32'h400, 64, "readout after the usb_clk resets");
  endtask

  // res_clk resets in a burst of samples, at 16 phases of sys_clk and sdram_clk, which read the
  // sample clears
  task automatic phases_res();
    longint samples_before = 0;
    for (int trial = 0; trial < 16; trial++) begin
      string       what = $sformatf("res_clk reset %0.2f ns after sys_clk", 1.25 * trial);
      int          port = trial % PORTS;
      logic [29:0] at_reset;
      reg_write(CONTROL, (32'(port) << 4) | 32'h1);
      started = sample_next[port];
      reg_write(COMMAND, 32'h1);
      @(posedge sdram_clk);
      while (dut.u_scheduler.source != 2'd2)
        @(posedge sdram_clk);
      #(300.0 * trial);
      @(posedge sys_clk);
      #(1.25 * trial);
      at_reset = sample_next[port];
      rst_res = plant != "skip_resets";
      repeat (20) @(negedge res_clk);
      rst_res = 1'b0;
      #(5 * 1000);
      reg_read(STATUS, value);
      check(!value[CAPTURE] && value[INTERRUPTED] && value[READY], "phase_res",
            $sformatf("%s: STATUS %02x", what, value));
      reg_read(LOST_SAMPLES, value);
      check(value == 0, "phase_res", $sformatf("%s: LOST_SAMPLES %0d", what, value));
      reg_read(SAMPLE_POINTER, pointer);
      check_samples(port, longint'(pointer) / 4, 0, what, first, last);
      check(first >= started && last < at_reset, "phase_res",
            $sformatf("%s: samples %0d to %0d stored, START at %0d, reset at %0d", what, first, last, started,
                      at_reset));
      idle_check("phase_res", what);
      samples_before += longint'(pointer) / 4;
    end
    $display("res_clk resets at 16 phases of sys_clk: %0d samples stored before them, in order", samples_before);
  endtask

  // sdram_clk resets during a capture and a read, at eight phases of sys_clk from 60 ns before
  // to just after the edge that takes a record, so that the record meets the clear on either
  // side. usb_clk runs unrelated, so its phase differs in every trial.
  task automatic phases_sdram();
    for (int trial = 0; trial < 8; trial++) begin
      string       what = $sformatf("sdram_clk reset %0.2f ns after sys_clk", 8.75 * trial);
      int          port = trial % PORTS;
      int          delivered, given, stored, uncounted;
      realtime     reset_at, first_after;
      logic [31:0] lost;
      reg_write(CONTROL, (32'(port) << 4) | 32'h1);
      reg_write(LOST_RECORDS, 32'h0);
      reg_write(COMMAND, 32'h1);
      do
        reg_read(SAMPLE_POINTER, pointer);
      while (pointer < 1024);
      readout_words.delete();
      reg_write(READ_ADDRESS, 32'h0);
      readout_begin(2048);
      while (readout_words.size() < 200)
        @(negedge usb_clk);

      @(posedge sys_clk);
      while (record_phase != record_period - 3)
        @(posedge sys_clk);
      #(8.75 * trial);
      reset_at = $realtime;
      rst_sdram = plant != "skip_resets";
      repeat (10) @(negedge sys_clk);
      delivered = readout_words.size();
      rst_sdram = 1'b0;
      wait_status(READY, 1'b1, 400.0, what);

      check(readout_words.size() == delivered, "phase_sdram",
            $sformatf("%s: %0d words after the reset", what, readout_words.size() - delivered));
      check(sample_breaks(port) == 0, "phase_sdram",
            $sformatf("%s: %0d breaks in the %0d words read", what, sample_breaks(port), readout_words.size()));
      reg_read(STATUS, value);
      check(!value[CAPTURE] && value[INTERRUPTED], "phase_sdram", $sformatf("%s: STATUS %02x", what, value));

      // The ring holds the newest records, in order, and every record given after the reset
      // is stored or counted lost, except one taken within three sys_clk cycles of it.
      #(35 * 1000);
      wait (record_phase == record_period / 2);
      reg_read(RECORD_POINTER, pointer);
      reg_read(LOST_RECORDS, lost);
      stored = int'((longint'(pointer) - ring_start) / 16);
      given = 0;
      first_after = 0.0;
      for (int i = records_taken_at.size() - 1; i >= 0 && records_taken_at[i] > reset_at; i--) begin
        given++;
        first_after = records_taken_at[i];
      end
      check(stored > 0 && stored <= given, "phase_sdram",
            $sformatf("%s: %0d records stored, %0d given after the reset", what, stored, given));
      if (stored > 0 && stored <= given)
        check_records(ring_start, records_sent.size() - stored, stored, what);
      uncounted = given - stored - int'(lost);
      check(uncounted == 0 || (uncounted == 1 && first_after - reset_at < 60.0), "phase_sdram",
            $sformatf("%s: %0d records given after it, %0d stored, %0d counted lost, the first %0.1f ns after it",
                      what, given, stored, lost, first_after - reset_at));
      idle_check("phase_sdram", what);
      $display("%s: %0d words read before it, %0d records given after it, %0d stored, %0d counted lost, %0d not",
               what, delivered, given, stored, lost, uncounted);
    end
  endtask

  task automatic case_reset_phases();
    records_start();
    phases_usb();
    phases_res();
    phases_sdram();
  endtask

  real watchdog_ms = 20.0;

  initial begin
    if ($test$plusargs("full"))
      watchdog_ms = 600.0;
    #(watchdog_ms * 1.0e6);
    check(1'b0, "watchdog", $sformatf("the test did not finish in %0.0f ms", watchdog_ms));
    finish();
  end

  initial begin
    repeat (5) @(negedge sys_clk);
    rst_sys = 1'b0;
    repeat (3) @(posedge sdram_clk);
    #(SDRAM_SKEW);
    rst_sdram = 1'b0;
    repeat (3) @(negedge res_clk);
    rst_res = 1'b0;
    repeat (3) @(negedge usb_clk);
    rst_usb = 1'b0;

    // reset values
    reg_read(CONTROL, value);
    check(value == 0, "register", $sformatf("CONTROL %08x after reset", value));
    reg_read(SPLIT, value);
    check(value == DEFAULT_SPLIT, "register", $sformatf("SPLIT %0d after reset", value));
    reg_read(STATUS, value);
    check(value == 0, "register", $sformatf("STATUS %02x before the SDRAM is initialized", value));
    wait_status(READY, 1'b1, 400.0, "READY after power-up");
    check(memory.initializations == 1, "init", "SDRAM not initialized once");

    if ($test$plusargs("full"))
      case_full_length();
    else begin
      case_capture_and_records();
      case_behind();
      case_full();
      case_restart_burst();
      case_restart_port();
      case_restart_alias();
      case_reset_usb();
      case_stale_request();
      case_stale_address();
      case_reset_res();
      case_reset_sdram();
      case_reset_sys();
      case_reset_phases();
    end
    finish();
  end
