  // delay trim of the ports

  import "DPI-C" function real tb_latency_value(input int index);
  import "DPI-C" function int tb_latency_port(input int index);

  localparam logic [7:0] TRIM_OFFSET          = 8'h20;
  localparam logic [7:0] TRIM_LATE_DROPS      = 8'h04;
  localparam logic [7:0] TRIM_GRID_VIOLATIONS = 8'h18;
  localparam logic [7:0] TRIM_LAUNCHES        = 8'h1c;
  localparam real        TRIM_APPLY_NS        = 1000.0;
  // two ports launched together see the same phase error and slot-to-pin delay, so their
  // latencies differ by their trims to within the float arithmetic of the measurement
  localparam real        TRIM_LATENCY_RESOLUTION_NS = 0.01;

  localparam logic [15:0] TRIM_QUARTER   = 16'h4000;
  localparam logic [15:0] TRIM_MINUS_HALF = 16'h8000;
  localparam logic [15:0] TRIM_MAX       = 16'h7fff;

  task automatic run_trim_test(input string name, output bit found);
    found = 1'b1;
    case (name)
      "t_delay_trim":            t_delay_trim();
      "t_delay_trim_reset_soft": t_delay_trim_reset_res(1'b0);
      "t_delay_trim_reset_pllb": t_delay_trim_reset_res(1'b1);
      "t_delay_trim_reset_sys":  t_delay_trim_reset_sys();
      default:                   found = 1'b0;
    endcase
  endtask

  function automatic logic [15:0] trim_address(input int port);
    return REG_PORT + 16'(port) * 16'h100 + 16'(TRIM_OFFSET);
  endfunction

  function automatic real trim_to_ns(input logic [15:0] trim);
    return real'($signed(trim)) * 160.0 / 65536.0;
  endfunction

  // sample time of a launch tag, by the conversion of the specification
  function automatic logic [87:0] tag_time(input longint launch_ns);
    longint sec = to_sec(launch_ns);
    longint ns = longint'(to_ns(launch_ns));
    logic [47:0] whole = 48'(sec * 64'd6250000 + ns / 160);
    logic [63:0] fraction = (64'(ns % 160) << 40) / 64'd160;
    return {whole, fraction[39:0]};
  endfunction

  function automatic logic [87:0] trimmed_time(input longint launch_ns, input logic [15:0] trim);
    return tag_time(launch_ns) + {{48{trim[15]}}, trim, 24'd0};
  endfunction

  // register access, announced to the scoreboard with the 16 bits that the field keeps
  task automatic trim_write(input int port, input logic [31:0] data);
    tb_trim_write(port, int'(data[15:0]), $realtime, 0);
    reg_write(trim_address(port), data);
    tb_trim_write(port, int'(data[15:0]), $realtime, 1);
  endtask

  task automatic expect_trim(input int port, input logic [15:0] trim, input string when);
    logic [31:0] value;
    reg_read(trim_address(port), value);
    check(value == {16'd0, trim}, $sformatf("port %0d DELAY_TRIM reads %08x %s, expected %08x", port, value, when,
                                            {16'd0, trim}));
  endtask

  task automatic read_port_counter(input int port, input logic [7:0] offset, output longint value);
    read_counter(REG_PORT + 16'(port) * 16'h100 + 16'(offset), value);
  endtask

  // same samples on several ports

  // The frame builder draws a burst's samples from the port and the sequence number it is given,
  // and the header keeps 16 bits of the sequence number. Raising that number by 65,537 for every
  // port below port 3 therefore repeats one burst on every port, which is checked byte for byte.
  int same_burst_key = 0;

  task automatic send_same_burst(input bit [3:0] ports, input int count, input longint launch_ns[4]);
    int ids[4];
    int first = -1;
    for (int p = 0; p < 4; p++) begin
      byte unsigned bytes[];
      if (!ports[p])
        continue;
      ids[p] = tb_build_frame(F_GOOD, p, same_burst_key + (3 - p) * 65537, count, to_sec(launch_ns[p]),
                              to_ns(launch_ns[p]));
      if (first < 0)
        first = p;
      else
        for (int i = 32; i < 32 + 4 * count; i++)
          if (tb_frame_byte(ids[p], i) != tb_frame_byte(ids[first], i)) begin
            fail($sformatf("burst %0d: samples of ports %0d and %0d differ at frame byte %0d", same_burst_key,
                           first, p, i));
            break;
          end
      bytes = new[tb_frame_length(ids[p])];
      foreach (bytes[i])
        bytes[i] = 8'(tb_frame_byte(ids[p], i));
      phy_frame_ids.push_back(ids[p]);
      u_phy.push_frame(bytes, 12, tb_frame_rx_error_at(ids[p]), tb_frame_cut_at(ids[p]));
      frames_sent++;
    end
    same_burst_key++;
  endtask

  // bursts that continue each other on every port, port p shifted by shift_ns[p]
  task automatic run_same_streams(input bit [3:0] ports, input longint first_ns, input longint shift_ns[4],
                                  input int bursts, input int count, input longint lead_ns);
    longint next_ns = first_ns;
    for (int b = 0; b < bursts; b++) begin
      longint launch[4];
      while (next_ns - gm_ns() > lead_ns || u_phy.pending_bytes() > 6000)
        #200;
      for (int p = 0; p < 4; p++)
        launch[p] = next_ns + shift_ns[p];
      send_same_burst(ports, count, launch);
      next_ns += 64'(count) * 160;
    end
  endtask

  task automatic wait_gm(input longint until_ns);
    while (gm_ns() < until_ns)
      #200;
  endtask

  // pins of two ports

  int     pair_a[2] = '{-1, -1};
  int     pair_b[2] = '{-1, -1};
  bit     pair_same[2];
  longint pair_equal[2];
  longint pair_signal[2];
  longint pair_differ[2];

  function automatic logic [31:0] pin_iq(input bit [143:0] bits, input int port);
    logic [31:0] iq;
    for (int b = 0; b < 16; b++) begin
      iq[31 - b] = bits[9 * b + 2 * port];
      iq[15 - b] = bits[9 * b + 2 * port + 1];
    end
    return iq;
  endfunction

  task automatic pair_start(input int index, input int a, input int b, input bit same);
    pair_equal[index] = 0;
    pair_signal[index] = 0;
    pair_differ[index] = 0;
    pair_same[index] = same;
    pair_b[index] = b;
    pair_a[index] = a;
  endtask

  // at least minimum samples must be equal and non-zero, or differ where the ports must not agree
  task automatic pair_stop(input int index, input longint minimum, input string what);
    int a = pair_a[index];
    int b = pair_b[index];
    pair_a[index] = -1;
    if (pair_same[index]) begin
      check(pair_differ[index] == 0, $sformatf("%s: ports %0d and %0d differ in %0d of %0d pin samples", what, a, b,
                                               pair_differ[index], pair_differ[index] + pair_equal[index]));
      check(pair_signal[index] >= minimum, $sformatf("%s: only %0d non-zero pin samples of ports %0d and %0d compared",
                                                     what, pair_signal[index], a, b));
    end else begin
      check(pair_differ[index] >= minimum, $sformatf("%s: ports %0d and %0d differ in only %0d pin samples", what, a,
                                                     b, pair_differ[index]));
    end
    $display("checked: %s, ports %0d and %0d: %0d pin samples equal (%0d non-zero), %0d differ", what, a, b,
             pair_equal[index], pair_signal[index], pair_differ[index]);
  endtask

  always @(u_card.samples)
    for (int k = 0; k < 2; k++)
      if (pair_a[k] >= 0) begin
        logic [31:0] a, b;
        a = pin_iq(u_card.bit_times, pair_a[k]);
        b = pin_iq(u_card.bit_times, pair_b[k]);
        if (a == b) begin
          pair_equal[k]++;
          if (a != 0)
            pair_signal[k]++;
        end else begin
          pair_differ[k]++;
          if (pair_same[k] && pair_differ[k] <= 4)
            fail($sformatf("pins: port %0d I %04x Q %04x, port %0d I %04x Q %04x", pair_a[k], a[31:16], a[15:0],
                           pair_b[k], b[31:16], b[15:0]));
        end
      end

  // trim in use, against the writes acknowledged on the register bus

  logic [15:0] trim_observed[4];

  for (genvar p = 0; p < 4; p++) begin : g_trim_observe
    assign trim_observed[p] = dut.g_port[p].u_port.u_sched.delay_trim;
  end

  logic [15:0] trim_register[4] = '{default: 16'd0};
  logic [15:0] trim_allowed[4][$];
  realtime     trim_due_ns[4];
  realtime     trim_since_ns[4];
  bit          trim_pending[4] = '{default: 1'b0};
  realtime     trim_delay_max_ns = 0.0;
  longint      trim_slots_checked = 0;
  longint      trim_writes_seen = 0;
  longint      trim_reset_cycles = 0;
  realtime     trim_ack_ns[4];
  int          trim_errors = 0;

  initial
    for (int p = 0; p < 4; p++)
      trim_allowed[p] = '{16'd0};

  task automatic trim_expect_from(input int port, input logic [15:0] value, input realtime since_ns);
    if (trim_allowed[port].size() == 0)
      trim_allowed[port].push_back(16'd0);
    trim_allowed[port].push_back(value);
    trim_register[port] = value;
    trim_since_ns[port] = since_ns;
    trim_due_ns[port] = since_ns + TRIM_APPLY_NS;
    trim_pending[port] = 1'b1;
  endtask

  task automatic trim_fail(input string text);
    trim_errors++;
    if (trim_errors <= 8)
      fail(text);
  endtask

  always @(posedge sys_clk)
    if (dut.rst_sys === 1'b1) begin
      for (int p = 0; p < 4; p++) begin
        trim_register[p] = 16'd0;
        trim_allowed[p] = '{16'd0};
        trim_pending[p] = 1'b0;
      end
    end else if (dut.usb_ack === 1'b1 && dut.usb_we === 1'b1) begin
      for (int p = 0; p < 4; p++)
        if (dut.usb_addr == trim_address(p)) begin
          trim_expect_from(p, dut.usb_wdata[15:0], $realtime);
          trim_ack_ns[p] = $realtime;
          trim_writes_seen++;
        end
    end

  // the copy reads zero in reset and takes the register value again within the bound after it
  always @(negedge dut.u_resets.rst_res)
    if (dut.rst_sys !== 1'b1)
      for (int p = 0; p < 4; p++) begin
        trim_allowed[p] = '{16'd0};
        trim_expect_from(p, trim_register[p], $realtime);
      end

  always @(posedge res_clk)
    if (dut.u_resets.rst_res === 1'b1) begin
      trim_reset_cycles++;
      for (int p = 0; p < 4; p++)
        if (trim_observed[p] !== 16'd0)
          trim_fail($sformatf("port %0d: scheduler trim %04x in a res_clk reset", p, trim_observed[p]));
    end else if (!dut.u_timebase.rst && dut.u_timebase.slot) begin
      trim_slots_checked++;
      for (int p = 0; p < 4; p++) begin
        bit known;
        known = 1'b0;
        foreach (trim_allowed[p][i])
          if (trim_observed[p] === trim_allowed[p][i])
            known = 1'b1;
        if (trim_pending[p] && trim_observed[p] === trim_register[p]) begin
          if ($realtime - trim_since_ns[p] > trim_delay_max_ns)
            trim_delay_max_ns = $realtime - trim_since_ns[p];
          trim_allowed[p] = '{trim_register[p]};
          trim_pending[p] = 1'b0;
        end else if (trim_pending[p] && $realtime >= trim_due_ns[p]) begin
          trim_fail($sformatf("port %0d: scheduler trim %04x %0.0f ns after DELAY_TRIM became %04x (bound %0.0f ns)",
                              p, trim_observed[p], $realtime - trim_since_ns[p], trim_register[p], TRIM_APPLY_NS));
          trim_allowed[p] = '{trim_register[p]};
          trim_pending[p] = 1'b0;
        end else if (!known) begin
          trim_fail($sformatf("port %0d: scheduler trim %04x, DELAY_TRIM %04x", p, trim_observed[p],
                              trim_register[p]));
        end
      end
    end

  task automatic report_trim_monitor();
    $display("checked: scheduler trim in %0d slots and %0d res_clk reset cycles, %0d DELAY_TRIM writes, in use at most %0.1f ns after its acknowledge or reset (bound %0.0f ns)",
             trim_slots_checked, trim_reset_cycles, trim_writes_seen, trim_delay_max_ns, TRIM_APPLY_NS);
    check(trim_slots_checked > 1000 && trim_writes_seen > 0, "the scheduler trim was not watched");
  endtask

  // launches as the design reports them
  realtime launch_log[4][$];

  always @(posedge res_clk)
    if (!dut.u_timebase.rst)
      for (int p = 0; p < 4; p++)
        if (launch_seen[p])
          launch_log[p].push_back($realtime);

  task automatic wait_launches(input int port, input int count, input real timeout_us);
    realtime start = $realtime;
    while (launch_log[port].size() < count && $realtime - start < timeout_us * 1000.0)
      #200;
    check(launch_log[port].size() >= count, $sformatf("port %0d: %0d launches, %0d expected within %0.0f us", port,
                                                      launch_log[port].size(), count, timeout_us));
  endtask

  // launches of two ports since their marks, in the same res_clk cycles
  task automatic check_same_launches(input int a, input int mark_a, input int b, input int mark_b, input int minimum,
                                     input string what);
    int count = launch_log[a].size() - mark_a;
    int differ = 0;
    check(count >= minimum && launch_log[b].size() - mark_b == count,
          $sformatf("%s: %0d launches on port %0d and %0d on port %0d, at least %0d expected", what, count, a,
                    launch_log[b].size() - mark_b, b, minimum));
    for (int i = 0; i < count && mark_b + i < launch_log[b].size(); i++)
      if (launch_log[a][mark_a + i] != launch_log[b][mark_b + i])
        differ++;
    check(differ == 0, $sformatf("%s: %0d launches of ports %0d and %0d in different cycles", what, differ, a, b));
    $display("checked: %s, %0d launches of ports %0d and %0d compared cycle by cycle, %0d in different cycles", what,
             count, a, b, differ);
  endtask

  // Launch-to-pin latencies since a mark, port by port, less each port's trim. One round of
  // bursts must give the same figure on every port.
  task automatic check_trimmed_latencies(input int mark, input bit [3:0] ports, input logic [15:0] trims[4],
                                         input int minimum, input string what);
    real values[4][$];
    int rounds = 1 << 30;
    real worst = 0.0;
    for (int i = mark; i < tb_latency_count(); i++) begin
      int p = tb_latency_port(i);
      if (ports[p])
        values[p].push_back(tb_latency_value(i));
    end
    for (int p = 0; p < 4; p++)
      if (ports[p]) begin
        if (values[p].size() < rounds)
          rounds = values[p].size();
        foreach (values[p][i]) begin
          real wanted = LATENCY_NS + trim_to_ns(trims[p]);
          if (values[p][i] - wanted > LAUNCH_BUDGET_NS || wanted - values[p][i] > LAUNCH_BUDGET_NS)
            fail($sformatf("%s: port %0d launch to pin %0.3f ns, required %0.3f +- %0.0f ns", what, p, values[p][i],
                           wanted, LAUNCH_BUDGET_NS));
        end
      end
    check(rounds >= minimum, $sformatf("%s: %0d launches measured on every port, at least %0d expected", what, rounds,
                                       minimum));
    // a later port may still wait for the pins of its last launch
    for (int p = 0; p < 4; p++)
      if (ports[p])
        check(values[p].size() <= rounds + 1, $sformatf("%s: port %0d has %0d latencies, another port %0d", what, p,
                                                        values[p].size(), rounds));
    for (int i = 0; i < rounds; i++) begin
      int first = -1;
      for (int p = 0; p < 4; p++)
        if (ports[p]) begin
          real delta;
          if (first < 0) begin
            first = p;
            continue;
          end
          delta = (values[p][i] - trim_to_ns(trims[p])) - (values[first][i] - trim_to_ns(trims[first]));
          if (delta < 0.0)
            delta = -delta;
          if (delta > worst)
            worst = delta;
          if (delta > TRIM_LATENCY_RESOLUTION_NS)
            fail($sformatf("%s: launch %0d, port %0d at %0.4f ns and port %0d at %0.4f ns, trims %0.4f and %0.4f ns",
                           what, i, p, values[p][i], first, values[first][i], trim_to_ns(trims[p]),
                           trim_to_ns(trims[first])));
        end
    end
    for (int p = 0; p < 4; p++)
      if (ports[p] && values[p].size() > 0) begin
        real low = values[p][0];
        real high = values[p][0];
        foreach (values[p][i]) begin
          if (values[p][i] < low)
            low = values[p][i];
          if (values[p][i] > high)
            high = values[p][i];
        end
        $display("checked: %s, port %0d trim %0.4f ns, launch to pin %0.3f to %0.3f ns", what, p,
                 trim_to_ns(trims[p]), low, high);
      end
    $display("checked: %s, %0d launches a port, latency less trim equal across ports within %0.4f ns (limit %0.2f ns)",
             what, rounds, worst, TRIM_LATENCY_RESOLUTION_NS);
  endtask

  // last sample of a burst taken and the next burst's distance in that slot, for the grid case
  bit          grid_watch = 1'b0;
  logic [87:0] grid_first[4];
  logic [87:0] grid_second[4];
  int          grid_last_sample = 0;
  bit          grid_found[4];
  logic [87:0] grid_distance[4];

  always @(posedge res_clk)
    if (grid_watch && !dut.u_timebase.rst && dut.u_timebase.slot)
      for (int p = 0; p < 4; p++)
        if (!grid_found[p]) begin
          logic [87:0] phase;
          phase = dut.u_timebase.tb_time - grid_first[p];
          if (phase[87:40] == 48'(grid_last_sample)) begin
            grid_found[p] = 1'b1;
            grid_distance[p] = dut.u_timebase.tb_time - grid_second[p];
          end
        end

  // the tests

  task automatic t_delay_trim();
    logic [15:0] trims[4];
    int launch_mark[4];
    longint shift[4];
    longint base;
    int mark;
    note("checks: DELAY_TRIM reset value, field width and per-port storage; four ports with trims 0, +0.25,");
    note("        -0.5 and +0.49998 samples against the model, latency LATENCY_NS plus trim; trim t against a");
    note("        tag moved by t at the pins; a write mid-burst applies to the next burst only; trim changes");
    note("        between continuing bursts: grid violations and the late drop");
    // +tb_fault=trim_latency sets LATENCY_NS 60 ns above the value that the checks assume, before acquire ends
    bring_up(29.0, 0.0, planted_fault != "trim_latency");
    if (planted_fault == "trim_latency") begin
      reg_write(REG_LATENCY_NS, 32'd4060);
      wait_ports_released();
    end
    check_latency_on();

    // register
    for (int p = 0; p < 4; p++)
      expect_trim(p, 16'd0, "after reset");
    for (int p = 0; p < 4; p++)
      trim_write(p, {16'hffff - 16'(p), 16'h8001 + 16'(p) * 16'h1111});
    for (int p = 0; p < 4; p++)
      expect_trim(p, 16'h8001 + 16'(p) * 16'h1111, "after writes with bits 31:16 set");
    trim_write(0, 32'h5a5a_7fff);
    expect_trim(0, 16'h7fff, "after a write of 5a5a7fff");
    expect_trim(1, 16'h9112, "after a write to port 0");

    // four trims, same bursts at the same launch times
    trims = '{16'd0, TRIM_QUARTER, TRIM_MINUS_HALF, TRIM_MAX};
    for (int p = 0; p < 4; p++)
      trim_write(p, {16'd0, trims[p]});
    #2000;
    mark = tb_latency_count();
    shift = '{0, 0, 0, 0};
    base = gm_ns() + 100 * US;
    run_same_streams(4'hf, base, shift, 4, 368, 100 * US);
    wait_gm(base + 4 * 368 * 160 + 64'(LATENCY_NS) + 10 * US);
    check_trimmed_latencies(mark, 4'hf, trims, 4, "four trims");

    // trim t against a tag moved by t: port 1 +0.25 against port 2 at +40 ns, port 3 -0.5 at +80 ns
    // against port 0
    trim_write(2, 32'd0);
    trim_write(3, {16'd0, TRIM_MINUS_HALF});
    trims = '{16'd0, TRIM_QUARTER, 16'd0, TRIM_MINUS_HALF};
    #2000;
    mark = tb_latency_count();
    for (int p = 0; p < 4; p++)
      launch_mark[p] = launch_log[p].size();
    pair_start(0, 1, 2, 1'b1);
    pair_start(1, 3, 0, 1'b1);
    shift = '{0, 0, 40, 80};
    base = gm_ns() + 100 * US;
    run_same_streams(4'hf, base, shift, 3, 368, 100 * US);
    wait_gm(base + 3 * 368 * 160 + 64'(LATENCY_NS) + 10 * US);
    pair_stop(0, 2000, "trim +0.25 against a tag 40 ns later");
    pair_stop(1, 2000, "trim -0.5 against a tag 80 ns earlier");
    check_same_launches(1, launch_mark[1], 2, launch_mark[2], 3, "trim +0.25 against a tag 40 ns later");
    check_same_launches(3, launch_mark[3], 0, launch_mark[0], 3, "trim -0.5 against a tag 80 ns earlier");
    check_trimmed_latencies(mark, 4'hf, trims, 3, "trim against tag");

    // a write while a burst plays: port 1 follows port 0 to the end of the burst and port 2,
    // whose second burst is tagged 40 ns later, through both
    trim_write(1, 32'd0);
    trim_write(2, 32'd0);
    #2000;
    begin
      longint first_ns = gm_ns() + 100 * US;
      longint second_ns = first_ns + 368 * 160 + 40 * 160;
      longint launch[4];
      int launched = launch_log[1].size();
      pair_start(0, 1, 2, 1'b1);
      pair_start(1, 0, 1, 1'b1);
      launch = '{first_ns, first_ns, first_ns, 0};
      send_same_burst(4'b0111, 368, launch);
      launch = '{second_ns, second_ns, second_ns + 40, 0};
      send_same_burst(4'b0111, 200, launch);
      wait_launches(1, launched + 1, 120.0);
      #(10 * US);
      // +tb_fault=trim_write_late writes after the second burst has launched
      if (planted_fault == "trim_write_late")
        wait_launches(1, launched + 2, 120.0);
      trim_write(1, {16'd0, TRIM_QUARTER});
      check(trim_ack_ns[1] > launch_log[1][launched],
            "DELAY_TRIM of port 1 acknowledged before its first burst launched");
      wait_gm(second_ns + 1 * US);
      pair_stop(1, 1000, "first burst, port 1 written mid-burst against port 0");
      pair_start(1, 0, 1, 1'b0);
      wait_launches(1, launched + 2, 100.0);
      check(launch_log[1][launched + 1] - trim_ack_ns[1] >= TRIM_APPLY_NS,
            $sformatf("second burst of port 1 launched %0.0f ns after the write", launch_log[1][launched + 1] -
                      trim_ack_ns[1]));
      wait_gm(second_ns + 200 * 160 + 64'(LATENCY_NS) + 10 * US);
      pair_stop(1, 100, "second burst, port 1 with trim +0.25 against port 0");
      pair_stop(0, 1500, "port 1 written mid-burst against port 2 tagged 40 ns later in its second burst");
    end

    // a trim change between bursts that continue each other: raised by 0.25 on port 0, lowered by
    // 0.5 on port 1, lowered by 0.99998 on port 2, unchanged on port 3
    trim_write(0, 32'd0);
    trim_write(1, 32'd0);
    trim_write(2, {16'd0, TRIM_MAX});
    trim_write(3, 32'd0);
    #4000;
    begin
      logic [15:0] trim_from[4] = '{16'd0, 16'd0, TRIM_MAX, 16'd0};
      logic [15:0] trim_to[4] = '{TRIM_QUARTER, TRIM_MINUS_HALF, TRIM_MINUS_HALF, 16'd0};
      longint launches[4], late[4], grid[4], late_middle[4], grid_middle[4];
      longint first_ns = gm_ns() + 100 * US;
      longint second_ns = first_ns + 368 * 160;
      longint third_ns = second_ns + 368 * 160;
      int launched[4];
      for (int p = 0; p < 4; p++) begin
        read_port_counter(p, TRIM_LAUNCHES, launches[p]);
        read_port_counter(p, TRIM_LATE_DROPS, late[p]);
        read_port_counter(p, TRIM_GRID_VIOLATIONS, grid[p]);
        launched[p] = launch_log[p].size();
        // +tb_fault=trim_grid_unseen looks for the last sample of a burst tagged a second later
        grid_first[p] = trimmed_time(planted_fault == "trim_grid_unseen" ? first_ns + 64'd1000000000 : first_ns,
                                     trim_from[p]);
        grid_second[p] = trimmed_time(second_ns, trim_to[p]);
        grid_found[p] = 1'b0;
      end
      grid_last_sample = 367;
      grid_watch = 1'b1;
      shift = '{0, 0, 0, 0};
      run_same_streams(4'hf, first_ns, shift, 3, 368, 100 * US);
      for (int p = 0; p < 4; p++)
        wait_launches(p, launched[p] + 1, 120.0);
      #(10 * US);
      for (int p = 0; p < 4; p++)
        trim_write(p, {16'd0, trim_to[p]});
      for (int p = 0; p < 4; p++)
        check(launch_log[p][launched[p]] + 368.0 * 160.0 * 0.9999 - trim_ack_ns[p] > 2.0 * TRIM_APPLY_NS,
              $sformatf("port %0d: trim written too close to the end of the first burst", p));
      // counters after the second burst's launch or drop, before the third one's
      wait_gm(second_ns + 6 * US);
      for (int p = 0; p < 4; p++) begin
        read_port_counter(p, TRIM_LATE_DROPS, late_middle[p]);
        read_port_counter(p, TRIM_GRID_VIOLATIONS, grid_middle[p]);
      end
      check(gm_ns() < third_ns, "counters of the second bursts read after the third bursts launched");
      wait_gm(third_ns + 368 * 160 + 64'(LATENCY_NS) + 10 * US);
      grid_watch = 1'b0;
      #4000;
      for (int p = 0; p < 4; p++) begin
        longint value;
        bit dropped = $signed(grid_distance[p]) >= 0;
        check(late_middle[p] - late[p] == (dropped ? 1 : 0) &&
              grid_middle[p] - grid[p] == (trim_from[p] != trim_to[p] && !dropped ? 1 : 0),
              $sformatf("port %0d: %0d late drops and %0d grid violations at the second burst", p,
                        late_middle[p] - late[p], grid_middle[p] - grid[p]));
        check(grid_found[p], $sformatf("port %0d: the slot taking the last sample of the first burst was not seen", p));
        note($sformatf("port %0d: trim %04x to %04x, second burst at distance %0.6f samples in the slot of the last sample",
                       p, trim_from[p], trim_to[p], real'($signed(grid_distance[p])) / (2.0 ** 40)));
        if (p == 2)
          check(dropped, "port 2: trim lowered by 0.99998 samples and the second burst not due by the last sample");
        else
          check(!dropped, $sformatf("port %0d: second burst due by the last sample of the first", p));
        read_port_counter(p, TRIM_LAUNCHES, value);
        check(value - launches[p] == (dropped ? 2 : 3),
              $sformatf("port %0d: %0d launches, %0d expected", p, value - launches[p], dropped ? 2 : 3));
        read_port_counter(p, TRIM_LATE_DROPS, value);
        check(value - late[p] == (dropped ? 1 : 0),
              $sformatf("port %0d: %0d late drops, %0d expected", p, value - late[p], dropped ? 1 : 0));
        read_port_counter(p, TRIM_GRID_VIOLATIONS, value);
        check(value - grid[p] == (trim_from[p] != trim_to[p] && !dropped ? 1 : 0),
              $sformatf("port %0d: %0d grid violations, %0d expected", p, value - grid[p],
                        trim_from[p] != trim_to[p] && !dropped ? 1 : 0));
      end
    end

    check_counters();
    require_compared(20000);
    report_trim_monitor();
  endtask

  // res_clk and dac_clk reset: DELAY_TRIM keeps its value, the scheduler's copy is zero in the reset
  // and takes the value again before the ports are released
  task automatic t_delay_trim_reset_res(input bit by_pll);
    logic [15:0] trims[4] = '{16'd0, TRIM_QUARTER, 16'd0, TRIM_MINUS_HALF};
    longint shift[4] = '{0, 0, 40, 80};
    // ten bursts before the reset, the realign, then eight bursts
    int bursts = 10 + int'(acquire_ns() / (368 * 160)) + 8;
    longint base;
    int mark;
    int launch_mark[4];
    logic [31:0] value;
    if (by_pll)
      note("checks: res_clk and dac_clk reset by a PLL B unlock mid-traffic with trims set: DELAY_TRIM kept and read");
    else
      note("checks: res_clk and dac_clk reset by SOFT_RESET mid-traffic with trims set: DELAY_TRIM kept and read");
    note("        in the first usb_clk cycle after it, scheduler trim zero in the reset and back within 1 us,");
    note("        trimmed ports equal to ports with moved tags at the pins and latency LATENCY_NS plus trim");
    note("        before and after the relaunch");
    bring_up(-17.0);
    check_latency_on();
    for (int p = 0; p < 4; p++)
      trim_write(p, {16'd0, trims[p]});
    #2000;
    mark = tb_latency_count();
    for (int p = 0; p < 4; p++)
      launch_mark[p] = launch_log[p].size();
    pair_start(0, 1, 2, 1'b1);
    pair_start(1, 3, 0, 1'b1);
    base = gm_ns() + 100 * US;
    fork
      run_same_streams(4'hf, base, shift, bursts, 368, 100 * US);
      begin
        wait_gm(base + 10 * 368 * 160);
        check_trimmed_latencies(mark, 4'hf, trims, 6, "before the reset");
        latency_off();
        tb_blackout_begin($realtime, 4000.0, 2000.0);
        if (by_pll) begin
          force dut.u_clocks.dac_locked = 1'b0;
          #2000;
          release dut.u_clocks.dac_locked;
        end else begin
          reg_write(REG_SOFT_RESET, 32'h2);
        end
        wait (dut.u_resets.rst_res === 1'b1);
        wait (dut.u_resets.rst_res === 1'b0);
        @(posedge usb_clkout);
        reg_read(trim_address(1), value);
        check(value == {16'd0, TRIM_QUARTER},
              $sformatf("port 1 DELAY_TRIM reads %08x in the first usb_clk cycle after the reset", value));
        end_blackout_when_running();
        for (int p = 0; p < 4; p++)
          expect_trim(p, trims[p], "after the reset");
        wait_ports_released();
        for (int p = 0; p < 4; p++)
          check(trim_observed[p] === trims[p], $sformatf("port %0d: scheduler trim %04x at the release, DELAY_TRIM %04x",
                                                         p, trim_observed[p], trims[p]));
        check_latency_on();
        mark = tb_latency_count();
      end
    join
    wait_gm(base + 64'(bursts) * 368 * 160 + 64'(LATENCY_NS) + 10 * US);
    pair_stop(0, 20000, "trim +0.25 against a tag 40 ns later, through the reset");
    pair_stop(1, 20000, "trim -0.5 against a tag 80 ns earlier, through the reset");
    check_same_launches(1, launch_mark[1], 2, launch_mark[2], 16, "trim +0.25 against a tag 40 ns later");
    check_same_launches(3, launch_mark[3], 0, launch_mark[0], 16, "trim -0.5 against a tag 80 ns earlier");
    check_trimmed_latencies(mark, 4'hf, trims, 6, "after the reset");
    require_compared(20000);
    require_latencies(8);
    report_trim_monitor();
  endtask

  // board reset: every DELAY_TRIM returns to zero, and a write sent in the first usb_clk cycle
  // after the reset is dropped by the bridge's flush
  task automatic t_delay_trim_reset_sys();
    logic [15:0] trims[4] = '{16'd0, TRIM_QUARTER, TRIM_MINUS_HALF, TRIM_MAX};
    logic [15:0] zero[4] = '{default: 16'd0};
    longint shift[4] = '{0, 0, 0, 0};
    // six bursts before the reset, the bridge's flush and the realign, then eight bursts
    int bursts = 6 + int'((1100 * US + acquire_ns()) / (368 * 160)) + 8;
    longint base;
    int mark;
    int bridge_accesses = 0;
    note("checks: board reset mid-traffic with trims set: DELAY_TRIM zero after it on every port, a write");
    note("        sent in the first usb_clk cycle after it dropped by the flush, scheduler trim zero, all four");
    note("        ports equal at the pins and at LATENCY_NS after the relaunch");
    bring_up(44.0);
    check_latency_on();
    for (int p = 0; p < 4; p++)
      trim_write(p, {16'd0, trims[p]});
    #2000;
    mark = tb_latency_count();
    base = gm_ns() + 100 * US;
    fork
      run_same_streams(4'hf, base, shift, bursts, 368, 100 * US);
      begin
        byte unsigned command[$];
        wait_gm(base + 6 * 368 * 160);
        check_trimmed_latencies(mark, 4'hf, trims, 3, "before the reset");
        latency_off();
        tb_blackout_begin($realtime, 4000.0, 2000.0);
        board_rst_n = 1'b0;
        wait (dut.u_resets.rst_sys === 1'b1);
        #500;
        board_rst_n = 1'b1;
        wait (dut.u_resets.rst_sys === 1'b0);
        @(posedge usb_clkout);
        // +tb_fault=trim_no_flush ends the bridge's flush in the first cycle after its reset. Quiet is forced
        // for two cycles only, because a parser that saw it longer would drop a command at any gap in it.
        if (planted_fault == "trim_no_flush") begin
          wait (dut.u_usb_bridge.usb_rst === 1'b0);
          force dut.u_usb_bridge.u_port.quiet = 1'b1;
          repeat (2) @(posedge usb_clkout);
          release dut.u_usb_bridge.u_port.quiet;
        end
        u_host.write_command(trim_address(1), 32'h0000_1234, command);
        u_host.send(command);
        fork
          end_blackout_when_running();
          while (!u_host.ready) begin
            @(posedge sys_clk);
            if (dut.usb_ack === 1'b1)
              bridge_accesses++;
          end
        join
        check(bridge_accesses == 0, $sformatf("%0d bridge accesses from a command sent right after the reset",
                                              bridge_accesses));
        for (int p = 0; p < 4; p++)
          expect_trim(p, 16'd0, "after the board reset");
        hold_cpu();
        wait_status(STATUS_RUNNING, 1'b1, 300.0, "res_clk and dac_clk domains after the board reset");
        ptp_set_time();
        ptp_report(1'b1, 1'b1);
        wait_ports_released();
        for (int p = 0; p < 4; p++)
          check(trim_observed[p] === 16'd0, $sformatf("port %0d: scheduler trim %04x after the board reset", p,
                                                      trim_observed[p]));
        check_latency_on();
        mark = tb_latency_count();
        pair_start(0, 0, 1, 1'b1);
        pair_start(1, 2, 3, 1'b1);
      end
    join
    wait_gm(base + 64'(bursts) * 368 * 160 + 64'(LATENCY_NS) + 10 * US);
    pair_stop(0, 5000, "after the board reset");
    pair_stop(1, 5000, "after the board reset");
    check_trimmed_latencies(mark, 4'hf, zero, 4, "after the board reset");
    require_compared(20000);
    report_trim_monitor();
  endtask
