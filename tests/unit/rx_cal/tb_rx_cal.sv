`timescale 1ns/1fs

module tb_rx_cal;

`define CHECK_NAMED
`define CHECK_QUIET
`define CHECK_FAILURES_SHOWN 10
`define CHECK_TIME_NS
  `include "unit_check.svh"

  localparam int  TIMEOUT_BITS = 15;
  localparam real TAP_NS       = 0.025;
  localparam int  LAST_TAP     = 126;

  // rx_clk edge k is at 4 + 4k ns, rising for even k
  logic rx_clk = 1'b0;
  logic rst = 1'b1;
  logic rst_rx = 1'b1;

  initial begin
    #4.0;
    forever begin
      rx_clk = ~rx_clk;
      #4.0;
    end
  end

  // PHY stub: nibble k is valid at the pins from skew_ns - valid_ns / 2 to skew_ns + valid_ns / 2
  // around edge k, and every pin shows the complement of that value for the rest of the bit time
  real skew_ns  = 0.0;
  real valid_ns = 2.4;
  bit  traffic  = 1'b0;

  typedef struct packed {
    logic       dv;
    logic       er;
    logic [7:0] data;
  } symbol_t;

  symbol_t    symbols[$];
  symbol_t    current;
  logic [3:0] rxd = '0;
  logic       rx_ctl = 1'b0;

  initial begin
    longint     k = 0;
    realtime    start;
    logic [3:0] nibble;
    logic       control;
    current = '0;
    forever begin
      start = 4.0 + 4.0 * real'(k) + skew_ns - valid_ns / 2.0;
      if (start > $realtime)
        #(start - $realtime);
      if (k % 2 == 0) begin
        current = symbols.size() != 0 ? symbols.pop_front() : '0;
        nibble  = current.data[3:0];
        control = current.dv;
      end else begin
        nibble  = current.data[7:4];
        control = current.dv ^ current.er;
      end
      rxd    = nibble;
      rx_ctl = control;
      if (valid_ns < 4.0) begin
        #(valid_ns);
        rxd    = ~nibble;
        rx_ctl = ~control;
      end
      k++;
    end
  end

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

  bit corrupt_next = 1'b0;

  function automatic void push_frame();
    logic [31:0] crc = '1;
    logic [7:0]  data;
    for (int i = 0; i < 7; i++)
      symbols.push_back('{1'b1, 1'b0, 8'h55});
    symbols.push_back('{1'b1, 1'b0, 8'hD5});
    for (int i = 0; i < 60; i++) begin
      data = 8'($urandom);
      crc = crc_byte(crc, data);
      symbols.push_back('{1'b1, 1'b0, data});
    end
    crc = ~crc;
    if (corrupt_next) begin
      crc[0] = ~crc[0];
      corrupt_next = 1'b0;
    end
    for (int i = 0; i < 4; i++)
      symbols.push_back('{1'b1, 1'b0, crc[8 * i +: 8]});
    for (int i = 0; i < 12; i++)
      symbols.push_back('0);
  endfunction

  initial
    forever begin
      if (traffic && symbols.size() < 400)
        push_frame();
      else
        #200.0;
    end

  // receive path as at the top level
  logic [3:0] rxd_delayed;
  logic       rx_ctl_delayed;
  logic [4:0] delayed, rise, fall;
  logic [3:0] rxd_rise, rxd_fall;
  logic       rx_ctl_rise, rx_ctl_fall;
  logic       load_n, move;

  rpd_io_delay #(
    .OUTPUT  (1'b0),
    .TAPS    (0),
    .DYNAMIC (1'b1),
    .WIDTH   (4)
  ) u_rxd_delay (
    .a         (rxd),
    .z         (rxd_delayed),
    .load_n    (load_n),
    .move      (move),
    .direction (1'b0)
  );

  rpd_io_delay #(
    .OUTPUT  (1'b0),
    .TAPS    (0),
    .DYNAMIC (1'b1)
  ) u_rx_ctl_delay (
    .a         (rx_ctl),
    .z         (rx_ctl_delayed),
    .load_n    (load_n),
    .move      (move),
    .direction (1'b0)
  );

  assign delayed = {rx_ctl_delayed, rxd_delayed};

  for (genvar i = 0; i < 5; i++) begin : g_pin
    rpd_iddr u_iddr (
      .clk    (rx_clk),
      .reset  (1'b0),
      .d      (delayed[i]),
      .q_rise (rise[i]),
      .q_fall (fall[i])
    );
  end

  assign rxd_rise    = rise[3:0];
  assign rxd_fall    = fall[3:0];
  assign rx_ctl_rise = rise[4];
  assign rx_ctl_fall = fall[4];

  logic        frame_start, byte_valid, frame_end, frame_good, sfd_toggle;
  logic [7:0]  byte_data;
  logic [1:0]  sfd_tag;
  logic        accept_normal, accept_swapped;
  logic        attempt_start, attempt_end, attempt_good, frame_swapped;
  logic [31:0] result;
  logic        result_toggle;

  // the receiver shares the unit's reset and sees its own through rx_clk flops, as at the top level
  logic rx_clear;

  clear_sync u_rx_clear (
    .clk         (rx_clk),
    .rst         (rst),
    .async_clear (rst_rx),
    .pending     (),
    .clear       (rx_clear)
  );

  rgmii_rx u_mac_rx (
    .clk            (rx_clk),
    .rst            (rst),
    .clear          (rx_clear),
    .rxd_rise       (rxd_rise),
    .rxd_fall       (rxd_fall),
    .rx_ctl_rise    (rx_ctl_rise),
    .rx_ctl_fall    (rx_ctl_fall),
    .accept_normal  (accept_normal),
    .accept_swapped (accept_swapped),
    .frame_start    (frame_start),
    .byte_valid     (byte_valid),
    .byte_data      (byte_data),
    .frame_end      (frame_end),
    .frame_good     (frame_good),
    .sfd_toggle     (sfd_toggle),
    .sfd_tag        (sfd_tag),
    .attempt_start  (attempt_start),
    .attempt_end    (attempt_end),
    .attempt_good   (attempt_good),
    .frame_swapped  (frame_swapped)
  );

  rgmii_rx_cal #(
    .TIMEOUT_BITS (TIMEOUT_BITS)
  ) u_cal (
    .clk            (rx_clk),
    .rst            (rst),
    .attempt_start  (attempt_start),
    .attempt_end    (attempt_end),
    .attempt_good   (attempt_good),
    .frame_swapped  (frame_swapped),
    .accept_normal  (accept_normal),
    .accept_swapped (accept_swapped),
    .delay_load_n   (load_n),
    .delay_move     (move),
    .result         (result),
    .result_toggle  (result_toggle)
  );

  // result fields
  wire       calibrated = result[0];
  wire       narrow     = result[1];
  wire       swapped    = result[2];
  wire [1:0] reference  = result[4:3];
  wire [6:0] tap        = result[14:8];
  wire [7:0] width      = result[23:16];
  wire [3:0] correction = result[27:24];
  wire [3:0] sweeps     = result[31:28];

  int good_frames = 0;
  int bad_frames  = 0;

  always @(posedge rx_clk)
    if (frame_end) begin
      if (frame_good)
        good_frames++;
      else
        bad_frames++;
    end

  // every delay line follows the unit's count
  always @(negedge rx_clk)
    if (!rst && calibrated)
      if (u_rxd_delay.taps != tap || u_rx_ctl_delay.taps != tap)
        $error("delay lines at %0d and %0d taps, the result says %0d", u_rxd_delay.taps, u_rx_ctl_delay.taps, tap);

  // resets end at a falling edge, away from the edge that samples them
  task automatic restart();
    @(negedge rx_clk);
    rst = 1'b1;
    rst_rx = 1'b1;
    repeat (4) @(negedge rx_clk);
    rst = 1'b0;
    rst_rx = 1'b0;
  endtask

  // the line quiet, the PHY's timing set, a reset, then traffic again
  task automatic restart_traffic(input real skew, input real valid);
    traffic = 1'b0;
    #2000.0;
    symbols.delete();
    skew_ns  = skew;
    valid_ns = valid;
    restart();
    traffic = 1'b1;
  endtask

  // A reset of the receiver alone as SOFT_RESET bit 0 makes it, 16 sys_clk cycles long, starting
  // the given fraction of an rx_clk period after a rising edge.
  localparam int RESET_PHASES = 16;

  task automatic receiver_reset(input int phase, output bit counted_frame);
    @(posedge rx_clk);
    #(8.0 * real'(phase) / real'(RESET_PHASES));
    counted_frame = u_cal.counting;
    rst_rx = 1'b1;
    #320.0;
    rst_rx = 1'b0;
  endtask

  task automatic wait_result(input real limit_us, output bit seen);
    logic    last = result_toggle;
    realtime start = $realtime;
    seen = 1'b0;
    while (!seen && $realtime - start < limit_us * 1000.0) begin
      @(negedge rx_clk);
      seen = result_toggle != last;
    end
  endtask

  task automatic wait_calibrated(input real limit_us, output bit seen);
    realtime start = $realtime;
    seen = 1'b0;
    while (!seen && $realtime - start < limit_us * 1000.0) begin
      @(negedge rx_clk);
      seen = calibrated;
    end
  endtask

  // the windows that the stub's eye gives, points counted bad within 1 ps of an edge
  typedef struct {
    bit  found;
    bit  swapped;
    int  low;
    int  high;
  } window_t;

  function automatic bit point_good(input int point, input bit pairing);
    real delay = real'(point) * TAP_NS;
    real centre = (pairing ? 4.0 : 0.0) - skew_ns;
    return valid_ns > 0.0 && delay > centre - valid_ns / 2.0 + 0.001 && delay < centre + valid_ns / 2.0 - 0.001;
  endfunction

  function automatic window_t expected_window();
    window_t best = '{1'b0, 1'b0, 0, 0};
    for (int pairing = 0; pairing < 2; pairing++) begin
      int low = -1;
      for (int point = 0; point <= LAST_TAP + 2; point += 2) begin
        bit good = point <= LAST_TAP && point_good(point, pairing[0]);
        if (good && low < 0)
          low = point;
        if (!good && low >= 0) begin
          if (!best.found || point - 2 - low > best.high - best.low
              || (point - 2 - low == best.high - best.low && low < best.low))
            best = '{1'b1, pairing[0], low, point - 2};
          low = -1;
        end
      end
    end
    return best;
  endfunction

  // a window cut by an end of the range is taken as an eye of at least 60 taps
  function automatic int expected_tap(input window_t window);
    int centre = (window.low + window.high) / 2;
    if (window.low == 0 && window.high != LAST_TAP)
      return centre < window.high + 1 - 30 ? centre : (window.high + 1 - 30 > 0 ? window.high + 1 - 30 : 0);
    if (window.high == LAST_TAP && window.low != 0)
      return centre > window.low - 1 + 30 ? centre : (window.low - 1 + 30 < LAST_TAP ? window.low - 1 + 30 : LAST_TAP);
    return centre;
  endfunction

  // one eye: calibrate, compare the choice and the stamp correction with the stub, then receive
  task automatic eye_case(input string name, input real skew, input real valid, input int expected_reference,
                          input bit expected_narrow = 1'b0, input int corrupt_at = -1);
    window_t expected;
    bit      seen;
    real     transition, stamp_taps, error_taps, limit_taps;
    int      frames_before;

    $display("%0.3f us: %s, clock-to-data %0.2f ns, valid %0.2f ns", $realtime / 1000.0, name, skew, valid);
    $fflush();
    restart_traffic(skew, valid);
    expected = expected_window();
    if (corrupt_at >= 0) begin
      wait (u_cal.tap == 7'(corrupt_at));
      symbols.delete();
      corrupt_next = 1'b1;
    end
    wait_calibrated(2000.0, seen);
    check(seen, name, $sformatf("calibrated within 2 ms (sweeps %0d)", sweeps));
    if (!seen)
      return;

    check(swapped == expected.swapped, name,
          $sformatf("pairing %0d, the stub's widest window is in pairing %0d", swapped, expected.swapped));
    check(int'(width) >= expected.high - expected.low + 2 - 4 && int'(width) <= expected.high - expected.low + 2 + 4,
          name, $sformatf("window %0d taps wide, %0d to %0d expected", width, expected.low, expected.high));
    check(int'(tap) >= expected_tap(expected) - 3 && int'(tap) <= expected_tap(expected) + 3,
          name, $sformatf("tap %0d, %0d expected from the window %0d to %0d", tap, expected_tap(expected),
                          expected.low, expected.high));
    check(point_good(int'(tap), swapped), name, $sformatf("tap %0d inside the stub's eye", tap));
    check(int'(reference) == expected_reference, name,
          $sformatf("reference %0d, %0d expected", reference, expected_reference));
    check(narrow == expected_narrow, name, $sformatf("narrow %0d, %0d expected", narrow, expected_narrow));
    check(sweeps == 4'd1, name, $sformatf("%0d sweeps, 1 expected", sweeps));

    // The middle of the stub's transition into the nibble that the chosen edge takes, against the
    // unit's correction with its silicon terms (36 taps of data path, 2 of setup less hold). An
    // assumed transition of 60 taps is off by half the stub's own, and a transition beyond the
    // range by up to half the 34 taps there.
    transition = ((swapped ? 6.0 : 2.0) - skew_ns) / TAP_NS;
    limit_taps = 20.0 + 4.0;
    if (reference == 2'd3)
      limit_taps += ((4.0 - valid_ns) / TAP_NS - 60.0) / 2.0 < 0.0 ? (60.0 - (4.0 - valid_ns) / TAP_NS) / 2.0
                                                                     : ((4.0 - valid_ns) / TAP_NS - 60.0) / 2.0;
    if (reference == 2'd3 && width == 8'd128)
      limit_taps = 20.0 + 4.0 + 17.0;
    stamp_taps = 36.0 + 2.0 + transition + (swapped ? 160.0 : 0.0);
    error_taps = 40.0 * real'(correction) - stamp_taps;
    check(error_taps <= limit_taps && error_taps >= -limit_taps, name,
          $sformatf("correction %0d ns against %0.3f ns from the stub, %0.1f taps apart", correction,
                    stamp_taps / 40.0, error_taps));

    frames_before = good_frames;
    bad_frames = 0;
    #20000.0;
    check(good_frames - frames_before >= 25 && bad_frames == 0, name,
          $sformatf("%0d frames good and %0d bad after the calibration", good_frames - frames_before, bad_frames));
    check(accept_swapped == swapped && accept_normal == !swapped, name, "only the chosen pairing accepted");
  endtask

  initial begin
    bit seen;

    // eyes of a centred PHY like the top-level model, then clock-to-data offsets in both directions
    eye_case("top level PHY", 0.0, 4.0, 1);
    eye_case("skew -1.0", -1.0, 2.4, 3);
    eye_case("skew 0", 0.0, 2.4, 1);
    eye_case("skew -2.0", -2.0, 3.5, 3);
    eye_case("skew +1.0", 1.0, 3.5, 2);
    eye_case("skew +1.9", 1.9, 2.4, 3);
    eye_case("skew +0.3", 0.3, 2.0, 1);
    eye_case("narrow", 0.425, 1.3, 1, 1'b1);
    eye_case("no transition", -1.6, 4.0, 3);
    eye_case("eye in range", -1.575, 1.6, 0);

    // one frame with a bad FCS inside the eye leaves the window whole
    eye_case("one bad frame", -1.575, 1.6, 0, 1'b0, 60);

    // a reset of the receiver alone keeps the result and the delay
    begin
      logic [31:0] kept;
      int          frames_before;
      kept = result;
      frames_before = good_frames;
      @(negedge rx_clk);
      rst_rx = 1'b1;
      repeat (4) @(negedge rx_clk);
      rst_rx = 1'b0;
      bad_frames = 0;
      #20000.0;
      check(result == kept && u_rxd_delay.taps == tap, "receiver reset",
            $sformatf("result %08x after the receiver's reset, %08x before", result, kept));
      check(good_frames - frames_before >= 25 && bad_frames <= 1, "receiver reset",
            $sformatf("%0d frames good and %0d bad after the receiver's reset", good_frames - frames_before,
                      bad_frames));
    end

    // Receiver resets at every phase of rx_clk, one in every fourth point of a sweep and then
    // after it. The sweep goes on to the result of a clean sweep, and that result is kept.
    begin
      logic [31:0] clean;
      logic        last_toggle;
      realtime     start, clean_time, reset_time;
      int          frames_before, reset_frames, cut_frames;
      bit          counted_frame;

      restart_traffic(1.0, 3.5);
      start = $realtime;
      wait_calibrated(2000.0, seen);
      clean = result;
      clean_time = $realtime - start;
      check(seen && sweeps == 4'd1, "resets in a sweep", $sformatf("clean sweep calibrated (sweeps %0d)", sweeps));

      restart_traffic(skew_ns, valid_ns);
      start = $realtime;
      cut_frames = 0;
      for (int phase = 0; phase < RESET_PHASES; phase++) begin
        wait (u_cal.tap == 7'(8 * phase));
        #(real'(800 + phase * 397 % 2400));
        receiver_reset(phase, counted_frame);
        cut_frames += int'(counted_frame);
        repeat (4) @(negedge rx_clk);
        check(!calibrated && u_cal.tap >= 7'(8 * phase) && u_cal.tap <= 7'(8 * phase + 2), "resets in a sweep",
              $sformatf("phase %0d of %0d: sweep at tap %0d after the reset at tap %0d", phase, RESET_PHASES,
                        u_cal.tap, 8 * phase));
      end
      check(cut_frames >= RESET_PHASES / 2, "resets in a sweep",
            $sformatf("%0d of %0d resets cut a frame that the point counts", cut_frames, RESET_PHASES));
      wait_calibrated(2000.0, seen);
      reset_time = $realtime - start;
      check(seen && result == clean, "resets in a sweep",
            $sformatf("result %08x, %08x from the clean sweep", result, clean));
      // a reset costs its point at most one more frame of 672 ns
      check(reset_time < clean_time + 0.7 * real'(RESET_PHASES) * 1000.0, "resets in a sweep",
            $sformatf("sweep took %0.1f us with the resets, %0.1f us clean", reset_time / 1000.0,
                      clean_time / 1000.0));

      last_toggle = result_toggle;
      frames_before = good_frames;
      bad_frames = 0;
      for (int phase = 0; phase < RESET_PHASES; phase++) begin
        #(real'(300 + phase * 131 % 700));
        receiver_reset(phase, counted_frame);
        reset_frames = good_frames;
        #3000.0;
        check(result == clean && result_toggle == last_toggle && u_rxd_delay.taps == tap
              && u_rx_ctl_delay.taps == tap && accept_swapped == swapped && accept_normal == !swapped,
              "resets after a sweep", $sformatf("phase %0d of %0d: result %08x, %08x before", phase,
                                                 RESET_PHASES, result, clean));
        check(good_frames - reset_frames >= 2, "resets after a sweep",
              $sformatf("phase %0d of %0d: %0d frames good in 3 us after the reset", phase, RESET_PHASES,
                        good_frames - reset_frames));
      end
      check(bad_frames <= RESET_PHASES, "resets after a sweep",
            $sformatf("%0d frames good and %0d bad with %0d resets", good_frames - frames_before, bad_frames,
                      RESET_PHASES));
    end

    // a closed eye ends sweeps without a window until it opens
    restart_traffic(0.0, 0.0);
    wait_result(2000.0, seen);
    check(seen && !calibrated && sweeps == 4'd1, "closed eye",
          $sformatf("sweep ended without a window (seen %0d, calibrated %0d, sweeps %0d)", seen, calibrated, sweeps));
    wait_result(2000.0, seen);
    check(seen && !calibrated && sweeps == 4'd2, "closed eye", $sformatf("second sweep (sweeps %0d)", sweeps));
    valid_ns = 2.4;
    wait_calibrated(4000.0, seen);
    check(seen && sweeps >= 4'd3, "closed eye", $sformatf("calibrated once the eye opened (sweeps %0d)", sweeps));

    // no frames for 2^15 cycles in a sweep abandons it, and the next sweep starts at tap 0
    restart_traffic(-1.0, valid_ns);
    #60000.0;
    traffic = 1'b0;
    wait (u_cal.tap != '0);
    wait_result(400.0, seen);
    check(seen && !calibrated && sweeps == 4'd1, "time-out",
          $sformatf("sweep abandoned without frames (seen %0d, sweeps %0d)", seen, sweeps));
    #100.0;
    check(u_cal.tap == '0, "time-out", $sformatf("next sweep at tap %0d", u_cal.tap));
    traffic = 1'b1;
    wait_calibrated(2000.0, seen);
    check(seen && sweeps == 4'd2 && tap >= 7'd40 && tap <= 7'd46, "time-out",
          $sformatf("calibrated after frames returned (sweeps %0d, tap %0d)", sweeps, tap));

    // a reset in the middle of a sweep starts it again from its reset state
    restart();
    #60000.0;
    check(!calibrated && u_cal.tap > 7'd10, "reset", $sformatf("sweep under way at tap %0d", u_cal.tap));
    restart();
    check(result == '0 && u_cal.tap == '0, "reset", $sformatf("result %08x and tap %0d after the reset", result,
                                                              u_cal.tap));
    wait_calibrated(2000.0, seen);
    check(seen && sweeps == 4'd1, "reset", $sformatf("calibrated after the reset (sweeps %0d)", sweeps));

    summary();
    failed_names();
    $finish;
  end

  initial begin
    #40ms;
    time_out("bench did not finish in 40 ms");
  end

endmodule
