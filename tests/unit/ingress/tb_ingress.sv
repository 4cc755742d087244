`timescale 1ns / 1fs

module tb_ingress;

  import rpd_pkg::*;

  localparam real RX_PERIOD  = 8.0004;
  localparam real SYS_PERIOD = 20.0;

`define CHECK_QUIET
`define CHECK_FAILURES_SHOWN 29
  `include "unit_check.svh"
  `include "reg_access.svh"

  logic rx_clk = 1'b0;
  logic sys_clk = 1'b0;
  logic rx_rst = 1'b1;
  logic sys_rst = 1'b1;

  always #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  always #(SYS_PERIOD / 2.0) sys_clk = ~sys_clk;

  // 1588 time stand-in: 20 ns per cycle, loaded between the edges to keep clear of them, so the
  // value seen at a rising edge is the time of the falling edge before it
  logic [47:0] tod_sec = 48'd1_700_000_000;
  logic [29:0] tod_ns = 30'd999_000_000;

  always @(negedge sys_clk)
    if (tod_ns >= 30'd999_999_980) begin
      tod_ns  <= tod_ns + 30'd20 - 30'd1_000_000_000;
      tod_sec <= tod_sec + 1'b1;
    end else begin
      tod_ns <= tod_ns + 30'd20;
    end

  // receive path
  logic [3:0]  rxd_rise = '0, rxd_fall = '0;
  logic        rx_ctl_rise = 1'b0, rx_ctl_fall = 1'b0;
  logic        frame_start, byte_valid, frame_end, frame_good, sfd_toggle;
  logic [7:0]  byte_data;
  logic [1:0]  sfd_tag, word_kind, word_bytes;
  logic        bridge_clear, word_valid, word_ready;
  logic [31:0] word_data;
  logic        res_running = 1'b1;

  logic [PORTS-1:0]       q_accept = '1;
  logic [PORTS-1:0][13:0] q_level_words = '0;
  logic [PORTS-1:0][7:0]  q_level_descs = '0;
  logic [PORTS-1:0]       q_write, q_rewind, q_commit, q_full_drop;
  logic [31:0]            q_data;
  stime_t                 q_time;
  logic [8:0]             q_count;
  logic [15:0]            q_sequence;

  logic        reg_req = 1'b0, reg_we = 1'b0, ptp_req = 1'b0, ptp_we = 1'b0;
  logic [7:0]  reg_addr = '0, ptp_addr = '0;
  logic [31:0] reg_wdata = '0, ptp_wdata = '0;
  logic        reg_ack, ptp_ack;
  logic [31:0] reg_rdata, ptp_rdata;

  // receiver resets as at the top level
  logic rx_base_rst, rx_clear;

  reset_sync u_rx_base_reset (.clk (rx_clk), .async_reset (sys_rst), .rst (rx_base_rst));
  clear_sync u_rx_clear (.clk (rx_clk), .rst (rx_base_rst), .async_clear (rx_rst), .pending (), .clear (rx_clear));

  rgmii_rx u_mac_rx (
    .clk (rx_clk), .rst (rx_base_rst), .clear (rx_clear), .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall,
    .frame_start, .byte_valid, .byte_data, .frame_end, .frame_good, .sfd_toggle, .sfd_tag
  );

  rx_bridge u_rx_bridge (
    .rx_clk, .rx_rst, .frame_start, .sfd_tag, .byte_valid, .byte_data, .frame_end, .frame_good,
    .sys_clk, .sys_rst, .rd_clear (bridge_clear), .word_valid, .word_ready, .word_kind,
    .word_bytes, .word_data
  );

  payload_parser u_parser (
    .clk (sys_clk), .rst (sys_rst), .res_running, .tod_sec, .tod_ns, .sfd_toggle, .sfd_tag,
    .bridge_clear, .word_valid, .word_ready, .word_kind, .word_bytes, .word_data,
    .q_accept, .q_level_words, .q_level_descs, .q_write, .q_data, .q_rewind, .q_commit,
    .q_time, .q_count, .q_sequence, .q_full_drop,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .ptp_req, .ptp_we, .ptp_addr, .ptp_wdata, .ptp_ack, .ptp_rdata
  );

  // CRC-32 of the FCS, checked against the usual check value below
  function automatic logic [31:0] crc32(input byte unsigned data [$]);
    logic [31:0] crc;
    crc = '1;
    foreach (data[i])
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ (crc[0] ^ data[i][b] ? 32'hEDB8_8320 : 32'h0);
    return ~crc;
  endfunction

  function automatic stime_t sample_time(input logic [47:0] seconds, input logic [31:0] ns);
    logic [127:0] integer_part;
    logic [127:0] fraction;
    integer_part = (128'(seconds) * 128'd6_250_000 + 128'(ns) / 128'd160) % (128'd1 << 48);
    fraction     = ((128'(ns) % 128'd160) << 40) / 128'd160;
    return {integer_part[47:0], fraction[39:0]};
  endfunction

  // expected outcome of every frame, in order
  typedef enum {OUT_GOOD, OUT_CRC, OUT_FORMAT, OUT_OTHER, OUT_PTP, OUT_RESET, OUT_FULL, OUT_PTP_DROP} outcome_t;

  typedef struct {
    outcome_t    outcome;
    int          port;
    stime_t      launch;
    int          count;
    int          sequence_number;
    logic [31:0] samples [$];
  } expect_t;

  expect_t expected_good [$];
  int      expected_count [8];

  // RGMII driver: low nibble on the rising edge, RX_CTL is DV then DV xor ER, driven at the
  // falling edge as the I/O register outputs would be seen one half period after a rising edge
  realtime sfd_times [$];
  bit      keep_carrier = 0;
  int      carrier_cut_at = -1;
  bit      no_preamble_bytes = 0;

  task automatic send_bytes(input byte unsigned data [$], input int error_at, input int cut_at);
    byte unsigned line [$];
    int           preamble;
    // the PHY may shorten the preamble
    preamble = $urandom % 4 == 0 ? 1 + $urandom % 7 : 7;
    repeat (preamble) line.push_back(8'h55);
    line.push_back(8'hD5);
    foreach (data[i])
      line.push_back(data[i]);
    foreach (line[i]) begin
      if (cut_at >= 0 && i >= cut_at + preamble + 1)
        break;
      @(negedge rx_clk);
      rxd_rise    = line[i][3:0];
      rxd_fall    = line[i][7:4];
      rx_ctl_rise = 1'b1;
      rx_ctl_fall = !(error_at >= 0 && i == error_at + preamble + 1);
      if (i == preamble)
        sfd_times.push_back($realtime - RX_PERIOD / 2.0);
    end
    // a cut with the carrier kept runs straight into the next frame
    if (keep_carrier) begin
      keep_carrier = 0;
      return;
    end
    @(negedge rx_clk);
    rx_ctl_rise = 1'b0;
    rx_ctl_fall = 1'b0;
    rxd_rise    = '0;
    rxd_fall    = '0;
    repeat (12) @(posedge rx_clk);
  endtask

  function automatic void put16(ref byte unsigned data [$], input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref byte unsigned data [$], input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void ethernet_header(ref byte unsigned data [$], input logic [15:0] ether_type);
    put32(data, 32'h0102_0304);
    put16(data, 16'h0506);
    put32(data, 32'h0A0B_0C0D);
    put16(data, 16'h0E0F);
    put16(data, ether_type);
  endfunction

  function automatic void append_fcs(ref byte unsigned data [$]);
    logic [31:0] fcs;
    fcs = crc32(data);
    for (int b = 0; b < 4; b++)
      data.push_back(fcs[8*b +: 8]);
  endfunction

  typedef enum {
    FRAME_GOOD, FRAME_BAD_FCS, FRAME_RX_ER, FRAME_CUT, FRAME_VERSION, FRAME_PORT, FRAME_ZERO,
    FRAME_LONG, FRAME_NS, FRAME_RESERVED, FRAME_SHORT, FRAME_OTHER
  } frame_kind_t;

  int sequence_counter = 0;

  task automatic send_payload(input frame_kind_t kind, input int port, input int count, input int padding);
    byte unsigned data [$];
    expect_t      want;
    logic [47:0]  seconds;
    logic [31:0]  ns;
    int           error_at;
    int           cut_at;
    int           samples_sent;

    seconds = {$urandom, $urandom};
    ns      = $urandom % 1_000_000_000;
    if ($urandom % 8 == 0)
      ns = 1_000_000_000 - 1 - ($urandom % 400);
    error_at = -1;
    cut_at   = -1;
    samples_sent = count;

    ethernet_header(data, 16'h88B5);
    data.push_back(kind == FRAME_VERSION ? 8'd2 : 8'd1);
    data.push_back(kind == FRAME_PORT ? 8'(4 + $urandom % 250) : 8'(port));
    put16(data, 16'(sequence_counter));
    put16(data, kind == FRAME_ZERO ? 16'd0 : kind == FRAME_LONG ? 16'd369 : 16'(count));
    put16(data, seconds[47:32]);
    put32(data, seconds[31:0]);
    put32(data, kind == FRAME_NS ? 32'd1_000_000_000 + ($urandom % 5) : ns);
    put16(data, kind == FRAME_RESERVED ? 16'd1 << ($urandom % 16) : 16'd0);
    if (kind == FRAME_SHORT)
      samples_sent = count - 1;
    for (int i = 0; i < samples_sent; i++) begin
      logic [31:0] sample;
      sample = $urandom;
      if (no_preamble_bytes)
        for (int b = 0; b < 4; b++)
          if (sample[8*b +: 8] == 8'h55)
            sample[8*b +: 8] = 8'h56;
      put32(data, sample);
      want.samples.push_back(sample);
    end
    // a short frame ends inside its last sample, so it takes no padding
    if (kind == FRAME_SHORT)
      data.push_back(8'hAA);
    else
      repeat (padding) data.push_back(8'($urandom));
    append_fcs(data);

    case (kind)
      FRAME_BAD_FCS: begin
        int position;
        position = $urandom % data.size();
        data[position] ^= 8'(1 << ($urandom % 8));
      end
      FRAME_RX_ER:   error_at = $urandom % data.size();
      FRAME_CUT:     cut_at = 1 + $urandom % (data.size() - 2);
      default: ;
    endcase

    want.port            = port;
    want.launch          = sample_time(seconds, ns);
    want.count           = count;
    want.sequence_number = sequence_counter;
    case (kind)
      FRAME_GOOD:                          want.outcome = OUT_GOOD;
      FRAME_BAD_FCS, FRAME_RX_ER, FRAME_CUT: want.outcome = OUT_CRC;
      default:                             want.outcome = OUT_FORMAT;
    endcase
    if (want.outcome == OUT_GOOD && !res_running)
      want.outcome = OUT_RESET;
    if (want.outcome == OUT_GOOD && 32'(q_level_words[port]) + 32'(count) > QUEUE_WORDS)
      want.outcome = OUT_FULL;
    expected_count[want.outcome]++;
    if (want.outcome == OUT_GOOD)
      expected_good.push_back(want);
    sequence_counter++;
    if (carrier_cut_at >= 0) begin
      cut_at         = carrier_cut_at;
      keep_carrier   = 1;
      carrier_cut_at = -1;
    end
    send_bytes(data, error_at, cut_at);
  endtask

  task automatic send_other(input logic [15:0] ether_type, input int length);
    byte unsigned data [$];
    ethernet_header(data, ether_type);
    repeat (length) data.push_back(8'($urandom));
    append_fcs(data);
    expected_count[OUT_OTHER]++;
    send_bytes(data, -1, -1);
  endtask

  byte unsigned ptp_sent [$][$];

  task automatic send_ptp(input int length, input bit kept);
    byte unsigned data [$];
    ethernet_header(data, 16'h88F7);
    repeat (length) data.push_back(8'($urandom));
    if (kept)
      ptp_sent.push_back(data);
    append_fcs(data);
    expected_count[kept ? OUT_PTP : OUT_PTP_DROP]++;
    send_bytes(data, -1, -1);
  endtask

  // queue port model: writes collected until commit or rewind
  logic [31:0] port_writes [PORTS][$];
  int          commits = 0;
  int          rewinds = 0;
  int          full_pulses = 0;

  always @(posedge sys_clk)
    if (!sys_rst) begin
      for (int p = 0; p < PORTS; p++) begin
        if (q_write[p])
          port_writes[p].push_back(q_data);
        if (q_full_drop[p])
          full_pulses++;
        if (q_rewind[p]) begin
          port_writes[p].delete();
          rewinds++;
        end
        if (q_commit[p]) begin
          expect_t want;
          commits++;
          if (expected_good.size() == 0) begin
            check(0, "commit without an expected frame");
          end else begin
            want = expected_good.pop_front();
            check(p == want.port && q_time == want.launch && 32'(q_count) == want.count
                  && 32'(q_sequence) == want.sequence_number && port_writes[p] == want.samples,
                  $sformatf("commit port %0d time %h count %0d sequence %0d words %0d, expected %0d %h %0d %0d %0d",
                            p, q_time, q_count, q_sequence, port_writes[p].size(), want.port,
                            want.launch, want.count, want.sequence_number, want.samples.size()));
          end
          port_writes[p].delete();
        end
      end
      check($countones(q_write) <= 1 && $countones(q_commit) <= 1, "one port at a time");
    end

  // register access, driven and sampled at the falling edge of sys_clk, away from the rising edge
  // where the parser samples the bus
  `UNIT_REG_ACCESS(ptp_access, sys_clk, ptp_req, ptp_we, ptp_addr, ptp_wdata, ptp_ack, ptp_rdata, 1)
  `UNIT_REG_ACCESS(parser_access, sys_clk, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata, 1)

  task automatic bus(input bit ptp, input bit write, input logic [7:0] address, input logic [31:0] data,
                     output logic [31:0] value);
    if (ptp)
      ptp_access(write, address, data, value);
    else
      parser_access(write, address, data, value);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge sys_clk);
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    idle(200);
    $display("%0t: %s", $time, what);
    bus(0, 0, 8'h00, 0, value);
    check(value == 32'(expected_count[OUT_GOOD]), $sformatf("%s: GOOD_FRAMES %0d, expected %0d", what, value, expected_count[OUT_GOOD]));
    bus(0, 0, 8'h04, 0, value);
    check(value == 32'(expected_count[OUT_CRC]), $sformatf("%s: CRC_ERRORS %0d, expected %0d", what, value, expected_count[OUT_CRC]));
    bus(0, 0, 8'h08, 0, value);
    check(value == 32'(expected_count[OUT_FORMAT]), $sformatf("%s: FORMAT_ERRORS %0d, expected %0d", what, value, expected_count[OUT_FORMAT]));
    bus(0, 0, 8'h0C, 0, value);
    check(value == 32'(expected_count[OUT_OTHER]), $sformatf("%s: OTHER_FRAMES %0d, expected %0d", what, value, expected_count[OUT_OTHER]));
    bus(0, 0, 8'h10, 0, value);
    check(value == 32'(expected_count[OUT_PTP] + expected_count[OUT_PTP_DROP]),
          $sformatf("%s: PTP_FRAMES %0d, expected %0d", what, value, expected_count[OUT_PTP] + expected_count[OUT_PTP_DROP]));
    bus(0, 0, 8'h14, 0, value);
    check(value == 32'(expected_count[OUT_RESET]), $sformatf("%s: RESET_DROPS %0d, expected %0d", what, value, expected_count[OUT_RESET]));
    bus(1, 0, 8'h18, 0, value);
    check(value == 32'(expected_count[OUT_PTP_DROP]), $sformatf("%s: PTP_DROPS %0d, expected %0d", what, value, expected_count[OUT_PTP_DROP]));
    check(full_pulses == expected_count[OUT_FULL], $sformatf("%s: full drops %0d, expected %0d", what, full_pulses, expected_count[OUT_FULL]));
    check(expected_good.size() == 0, $sformatf("%s: %0d good frames not committed", what, expected_good.size()));
  endtask

  // PTP buffer read back, with the timestamp against the time the SFD was driven
  realtime stamp_offsets [$];

  task automatic read_ptp(input int index);
    logic [31:0]  value;
    logic [31:0]  length;
    logic [47:0]  seconds;
    logic [29:0]  ns;
    byte unsigned want [$];
    want = ptp_sent.pop_front();
    bus(1, 0, 8'h00, 0, value);
    check(value[0] == 1'b1, "PTP frame available");
    bus(1, 0, 8'h04, 0, length);
    check(length == 32'(want.size()), $sformatf("PTP length %0d, expected %0d", length, want.size()));
    for (int w = 0; w < (want.size() + 3) / 4; w++) begin
      logic [31:0] expected_word;
      expected_word = '0;
      for (int b = 0; b < 4; b++)
        if (4 * w + b < want.size())
          expected_word[31 - 8*b -: 8] = want[4 * w + b];
      bus(1, 0, 8'(8'h40 + 4 * w), 0, value);
      check(value == expected_word, $sformatf("PTP word %0d is %h, expected %h", w, value, expected_word));
    end
    bus(1, 0, 8'h08, 0, value);
    seconds[47:32] = value[15:0];
    bus(1, 0, 8'h0C, 0, value);
    seconds[31:0] = value;
    bus(1, 0, 8'h10, 0, value);
    ns = value[29:0];
    stamp_offsets.push_back(real'(seconds - 48'd1_700_000_000) * 1.0e9 + real'(ns) - 999_000_000.0 - sfd_times[index]);
    bus(1, 1, 8'h14, 1, value);
  endtask

  initial begin
    logic [31:0] value;
    byte unsigned check_string [$] = {"1", "2", "3", "4", "5", "6", "7", "8", "9"};
    frame_kind_t  kinds [12] = '{FRAME_GOOD, FRAME_BAD_FCS, FRAME_RX_ER, FRAME_CUT, FRAME_VERSION, FRAME_PORT,
                                 FRAME_ZERO, FRAME_LONG, FRAME_NS, FRAME_RESERVED, FRAME_SHORT, FRAME_OTHER};

    check(crc32(check_string) == 32'hCBF4_3926, "testbench CRC-32 check value");

    repeat (4) @(negedge sys_clk);
    sys_rst = 1'b0;
    rx_rst  = 1'b0;
    idle(10);

    // every frame kind, once each, then at random
    for (int k = 0; k < 12; k++)
      if (kinds[k] == FRAME_OTHER)
        send_other(16'h0800, 50);
      else
        send_payload(kinds[k], k % 4, 1 + k * 30, 0);
    for (int i = 0; i < 300; i++) begin
      int k;
      k = $urandom % 100 < 60 ? 0 : $urandom % 12;
      if (kinds[k] == FRAME_OTHER)
        send_other(16'($urandom), 46 + $urandom % 200);
      else
        send_payload(kinds[k], $urandom % 4, 1 + $urandom % ($urandom % 3 == 0 ? 368 : 20), $urandom % 4 == 0 ? $urandom % 30 : 0);
    end
    check_counters("mixed frames");

    // line rate: back-to-back full frames, none may be lost
    for (int i = 0; i < 40; i++)
      send_payload(FRAME_GOOD, i % 4, 368, 0);
    check_counters("line rate");

    // PTP: two frames kept, a third dropped, then read back and released
    sfd_times.delete();
    send_ptp(44, 1);
    send_ptp(170, 1);
    send_ptp(60, 0);
    send_ptp(200, 0);
    idle(100);
    bus(1, 0, 8'h00, 0, value);
    check(value[2:0] == 3'b101, $sformatf("PTP status %b with two frames", value[2:0]));
    read_ptp(0);
    send_ptp(70, 1);
    idle(100);
    read_ptp(1);
    read_ptp(4);
    bus(1, 0, 8'h00, 0, value);
    check(value[2:0] == 3'b000, $sformatf("PTP status %b when empty", value[2:0]));
    // toggle two receive cycles after the SFD leaves the I/O registers, time taken one to two
    // system cycles later; the stand-in clock reads 10 ns late at every rising edge
    foreach (stamp_offsets[i]) begin
      $display("receive timestamp less SFD time: %0.1f ns", stamp_offsets[i] - 10.0);
      check(stamp_offsets[i] - 10.0 > 35.9 && stamp_offsets[i] - 10.0 < 56.1,
            $sformatf("timestamp offset %0.1f ns outside 36 to 56 ns", stamp_offsets[i] - 10.0));
    end
    check_counters("PTP");

    // full queue and stopped read side
    q_level_words[2] = 14'(QUEUE_WORDS - 10);
    send_payload(FRAME_GOOD, 2, 11, 0);
    send_payload(FRAME_GOOD, 2, 10, 0);
    q_level_words[2] = '0;
    q_level_descs[1] = 8'(DESC_ENTRIES);
    expected_count[OUT_FULL]++;
    expected_count[OUT_GOOD]--;
    send_payload(FRAME_GOOD, 1, 5, 0);
    void'(expected_good.pop_back());
    q_level_descs[1] = '0;
    idle(100);
    res_running = 1'b0;
    send_payload(FRAME_GOOD, 3, 20, 0);
    idle(100);
    res_running = 1'b1;
    check_counters("full and stopped");

    // queue cleared during a frame: no commit
    fork
      send_payload(FRAME_GOOD, 0, 200, 0);
      begin
        idle(60);
        q_accept[0] = 1'b0;
        idle(3);
        q_accept[0] = 1'b1;
      end
    join
    expected_count[OUT_GOOD]--;
    expected_count[OUT_RESET]++;
    void'(expected_good.pop_back());
    check_counters("queue reset in a frame");

    // receive reset in a frame: the frame is lost as a CRC error, the next one is good
    fork
      send_payload(FRAME_GOOD, 1, 200, 0);
      begin
        idle(80);
        @(negedge rx_clk);
        rx_rst = 1'b1;
        repeat (16) @(negedge sys_clk);
        @(negedge rx_clk);
        rx_rst = 1'b0;
      end
    join
    expected_count[OUT_GOOD]--;
    expected_count[OUT_CRC]++;
    void'(expected_good.pop_back());
    send_payload(FRAME_GOOD, 1, 30, 0);
    check_counters("receive reset");

    // receive reset in a frame whose remainder runs into the next preamble without a gap
    no_preamble_bytes = 1;
    fork
      begin
        carrier_cut_at = 300;
        send_payload(FRAME_GOOD, 2, 200, 0);
      end
      begin
        idle(60);
        @(negedge rx_clk);
        rx_rst = 1'b1;
        repeat (16) @(negedge sys_clk);
        @(negedge rx_clk);
        rx_rst = 1'b0;
      end
    join
    expected_count[OUT_GOOD]--;
    expected_count[OUT_CRC]++;
    void'(expected_good.pop_back());
    send_payload(FRAME_GOOD, 2, 30, 0);
    no_preamble_bytes = 0;
    check_counters("reset and no gap");

    // parser stalled: the bridge fills, later frames are cut or skipped, never merged
    begin
      int crc_before;
      crc_before = expected_count[OUT_CRC];
      force word_ready = 1'b0;
      send_payload(FRAME_GOOD, 0, 368, 0);
      for (int i = 0; i < 4; i++) begin
        int good_before;
        good_before = expected_count[OUT_GOOD];
        send_payload(FRAME_GOOD, 1 + i % 3, 368, 0);
        expected_count[OUT_GOOD] = good_before;
        void'(expected_good.pop_back());
      end
      release word_ready;
      idle(3000);
      bus(0, 0, 8'h04, 0, value);
      check(value > 32'(crc_before) && value <= 32'(crc_before + 4),
            $sformatf("overflow: CRC_ERRORS %0d, before %0d", value, crc_before));
      expected_count[OUT_CRC] = int'(value);
      send_payload(FRAME_GOOD, 2, 100, 0);
      check_counters("after overflow");
    end

    // counters clear on write
    bus(0, 1, 8'h04, 0, value);
    bus(0, 0, 8'h04, 0, value);
    check(value == 0, "CRC_ERRORS cleared by a write");

    $display("%0d commits, %0d rewinds", commits, rewinds);
    summary();
    $finish;
  end

endmodule
