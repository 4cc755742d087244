`timescale 1ns / 1ps

// Drives the SDRAM model with a legal sequence, or with the one violation named by +violation=.
module tb_sdram_model;

  logic        ck = 1'b0;
  logic        cke = 1'b0;
  logic        cs_n = 1'b1, ras_n = 1'b1, cas_n = 1'b1, we_n = 1'b1;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [1:0]  dqm = 2'b11;
  logic [15:0] dq_out = '0;
  logic        dq_enable = 1'b0;
  tri   [15:0] dq;
  real         half_period = 5.0;

  assign dq = dq_enable ? dq_out : 16'hzzzz;

  always #(half_period) ck = ~ck;

  // tRC longer than tRAS plus tRP, a tRAS maximum below the refresh limit and a refresh window of
  // 16 rows, so that each of those rules can be broken alone; every other figure is the default
  sdram_model #(
    .T_AC              (7.0),
    .T_OH              (7.0),
    .T_RC              (80.0),
    .T_RAS_MAX         (50000.0),
    .REFRESH_ROWS      (16),
    .REFRESH_WINDOW_NS (125000.0)
  ) memory (
    .ck               (ck),
    .cke              (cke),
    .cs_n             (cs_n),
    .ras_n            (ras_n),
    .cas_n            (cas_n),
    .we_n             (we_n),
    .ba               (ba),
    .a                (a),
    .dqm              (dqm),
    .dq               (dq),
    .controller_drive (dq_enable),
    .controller_reset (1'b0)
  );

  string violation = "";
  int    errors = 0;

  // commands change half a period before the model's edge, as from the inverted forwarded clock
  task automatic issue(input logic [3:0] code, input int bank = 0, input int address = 0);
    @(negedge ck);
    {cs_n, ras_n, cas_n, we_n} = code;
    ba = 2'(bank);
    a = 13'(address);
  endtask

  task automatic nop(input int cycles);
    repeat (cycles) begin
      @(negedge ck);
      {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    end
  endtask

  // a command and one NOP, so that two of them are two cycles apart
  task automatic command(input logic [3:0] code, input int bank = 0, input int address = 0);
    issue(code, bank, address);
    nop(1);
  endtask

  localparam logic [3:0] MODE = 4'b0000, REFRESH = 4'b0001, PRECHARGE = 4'b0010, ACTIVE = 4'b0011,
                         WRITE = 4'b0100, READ = 4'b0101;

  task automatic initialize(input int mode_register = 12'h037);
    cke = 1'b1;
    #(100.0 * 1000.0);
    command(PRECHARGE, 0, 13'h400);
    nop(1);
    command(REFRESH);
    nop(6);
    command(REFRESH);
    nop(6);
    command(MODE, 0, mode_register);
    nop(1);
  endtask

  // a full-page write of count words from column 0, masked after the last word and ended by a
  // precharge tWR after it
  task automatic write_page(input int bank, input int row, input int count, input int seed);
    command(ACTIVE, bank, row);
    issue(WRITE, bank, 0);
    dq_enable = 1'b1;
    dqm = 2'b00;
    dq_out = 16'(seed);
    for (int i = 1; i < count; i++) begin
      nop(1);
      dq_out = 16'(seed + i * 7);
    end
    nop(1);
    dqm = 2'b11;
    dq_enable = 1'b0;
    issue(PRECHARGE, bank, 0);
    nop(1);
  endtask

  // a read of count words from column 0, ended by a precharge count cycles after the read
  task automatic read_page(input int bank, input int row, input int count);
    command(ACTIVE, bank, row);
    dqm = 2'b00;
    issue(READ, bank, 0);
    nop(count - 1);
    issue(PRECHARGE, bank, 0);
    nop(4);
    dqm = 2'b11;
    nop(2);
  endtask

  // read words as the controller sees them at the model's edge
  logic [15:0] read_words [$];

  always @(posedge ck)
    if (!dq_enable && memory.dq_drive)
      read_words.push_back(dq);

  task automatic refresh();
    command(REFRESH);
    nop(6);
  endtask

  initial begin
    void'($value$plusargs("violation=%s", violation));
    cke = 1'b0;
    nop(10);
    case (violation)
      "power_up": begin
        cke = 1'b1;
        #(50.0 * 1000.0);
        command(PRECHARGE, 0, 13'h400);
      end
      "first_command": begin
        cke = 1'b1;
        #(100.0 * 1000.0);
        command(REFRESH);
      end
      "no_mode": begin
        cke = 1'b1;
        #(100.0 * 1000.0);
        command(PRECHARGE, 0, 13'h400);
        nop(1);
        refresh();
        refresh();
        command(ACTIVE, 0, 5);
      end
      "cas_latency":   initialize(12'h017);
      "burst_length":  initialize(12'h035);
      "mode_reserved": initialize(12'h437);
      default: initialize();
    endcase

    case (violation)
      "trcd": begin
        issue(ACTIVE, 1, 3);
        issue(READ, 1, 0);
      end
      "trp": begin
        command(ACTIVE, 1, 3);
        nop(5);
        issue(PRECHARGE, 1, 0);
        issue(ACTIVE, 1, 4);
      end
      "trc": begin
        command(ACTIVE, 1, 3);
        nop(3);
        command(PRECHARGE, 1, 0);
        issue(ACTIVE, 1, 4);
      end
      "tras": begin
        command(ACTIVE, 1, 3);
        issue(PRECHARGE, 1, 0);
      end
      "tras_max": begin
        command(ACTIVE, 1, 3);
        #(51.0 * 1000.0);
        command(PRECHARGE, 1, 0);
      end
      "twr": begin
        command(ACTIVE, 2, 3);
        issue(WRITE, 2, 0);
        dq_enable = 1'b1;
        dqm = 2'b00;
        nop(7);
        issue(PRECHARGE, 2, 0);
        dqm = 2'b11;
        dq_enable = 1'b0;
      end
      "trrd": begin
        issue(ACTIVE, 0, 3);
        issue(ACTIVE, 1, 3);
      end
      "trfc": begin
        command(REFRESH);
        nop(2);
        command(ACTIVE, 0, 3);
      end
      "tmrd": begin
        issue(MODE, 0, 12'h037);
        issue(ACTIVE, 0, 3);
      end
      "open_bank": begin
        command(ACTIVE, 0, 3);
        nop(10);
        command(ACTIVE, 0, 4);
      end
      "closed_bank":
        command(READ, 3, 0);
      "page_auto_precharge": begin
        command(ACTIVE, 0, 3);
        nop(2);
        command(READ, 0, 13'h400);
      end
      "refresh_open": begin
        command(ACTIVE, 0, 3);
        nop(8);
        command(REFRESH);
      end
      "contention": begin
        command(ACTIVE, 0, 3);
        nop(2);
        dqm = 2'b00;
        command(READ, 0, 0);
        nop(2);
        dq_enable = 1'b1;
        nop(4);
      end
      "undriven_write": begin
        command(ACTIVE, 0, 3);
        nop(2);
        dqm = 2'b00;
        command(WRITE, 0, 0);
      end
      "refresh_rate":
        #(100.0 * 1000.0);
      "refresh_window": begin
        repeat (16)
          refresh();
        #(130.0 * 1000.0);
        refresh();
      end
      "clock_period": begin
        half_period = 3.0;
        nop(10);
      end
      "cke_low": begin
        cke = 1'b0;
        nop(4);
      end
      default: begin
        // legal traffic: pages written and read back in every bank, refreshed every 7.5 us
        for (int round = 0; round < 8; round++) begin
          for (int bank = 0; bank < 4; bank++) begin
            write_page(bank, round * 3 + 1, 300, round * 1000 + bank * 100);
            refresh();
          end
          for (int bank = 0; bank < 4; bank++) begin
            read_words.delete();
            read_page(bank, round * 3 + 1, 256);
            if (read_words.size() != 256)
              errors++;
            foreach (read_words[i])
              if (read_words[i] != 16'(round * 1000 + bank * 100 + i * 7))
                errors++;
            refresh();
          end
        end
        $display("legal traffic: %0d read words wrong, %0d write beats, %0d read beats, %0d refreshes", errors,
                 memory.write_beats, memory.read_beats, memory.refreshes);
        memory.report();
        if (errors == 0 && memory.write_beats == 32 * 300 && memory.read_beats >= 32 * 256)
          $display("PASS sdram model legal traffic");
        $finish;
      end
    endcase
    nop(20);
    $display("FAIL sdram model did not stop on violation %s", violation);
    $finish;
  end

endmodule
