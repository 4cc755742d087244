module capture_latch (
  input  logic        tx_clk,
  input  logic        rst_tx,
  input  logic        cap_toggle,

  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] tod_sec,
  input  logic [29:0] tod_ns,

  output logic        capture,
  output logic [47:0] capture_sec,
  output logic [29:0] capture_ns,
  output logic        tx_running,
  output logic [15:0] phase_faults
);

  // sys_clk parity, sampled in tx_clk to find the common 40 ns period
  logic sys_parity;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      sys_parity <= 1'b0;
    else
      sys_parity <= !sys_parity;

  // Phase search. Of the two sys_clk edges in 40 ns, one falls on a tx_clk edge and
  // one lies 4 ns from the tx_clk edges on either side. While sys_parity arrives after
  // the hold time of the coincident edge and 4 ns before the next one, five samples
  // form runs of two and three, and the run of three begins at the tx_clk edge 4 ns
  // after the edge that lies between. That edge is phase 0 and its parity is the
  // reference.
  (* async_reg = "true" *) logic [1:0] parity_sync;
  logic sys_parity_delayed;

  // the parity sample has a minimum arrival after the coincident edge as well as a maximum
  rpd_delay_cell u_parity_delay (
    .a (sys_parity),
    .z (sys_parity_delayed)
  );

  logic [4:0] history;
  logic [2:0] fill;
  logic       run_start;
  logic [2:0] phase;
  logic       found;
  logic       known;
  logic       reference_parity;

  assign run_start = fill == 3'd7 && history[0] == history[1] && history[1] == history[2] &&
                     history[2] != history[3] && history[3] == history[4];

  always_ff @(posedge tx_clk or posedge rst_tx)
    if (rst_tx) begin
      parity_sync      <= 2'b00;
      history          <= '0;
      fill             <= '0;
      phase            <= '0;
      found            <= 1'b0;
      known            <= 1'b0;
      reference_parity <= 1'b0;
      phase_faults     <= '0;
    end else begin
      parity_sync <= {parity_sync[0], sys_parity_delayed};
      history     <= {history[3:0], parity_sync[1]};
      if (fill != 3'd7)
        fill <= fill + 3'd1;

      // history[2] was sampled four edges ago, so this edge is phase 4
      if (run_start) begin
        phase            <= 3'd0;
        reference_parity <= history[0];
        found            <= 1'b1;
        known            <= found && phase == 3'd4 && history[0] == reference_parity;
        if (known && !(phase == 3'd4 && history[0] == reference_parity) && phase_faults != '1)
          phase_faults <= phase_faults + 16'd1;
      end else begin
        phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
        if (found && phase == 3'd4) begin
          found <= 1'b0;
          known <= 1'b0;
          if (known && phase_faults != '1)
            phase_faults <= phase_faults + 16'd1;
        end
      end
    end

  // capture toggle from dac_clk
  // The first sample after reset is taken as the level, because a dac_clk reset
  // leaves the toggle at either value. A toggle seen before the phase is known is lost.
  (* async_reg = "true" *) logic [1:0] toggle_sync;
  logic       toggle_seen;
  logic [1:0] settle;
  logic       event_toggle;
  logic [2:0] event_phase;
  logic       event_reference;

  always_ff @(posedge tx_clk or posedge rst_tx)
    if (rst_tx) begin
      toggle_sync     <= 2'b00;
      toggle_seen     <= 1'b0;
      settle          <= '0;
      event_toggle    <= 1'b0;
      event_phase     <= '0;
      event_reference <= 1'b0;
    end else begin
      toggle_sync <= {toggle_sync[0], cap_toggle};
      toggle_seen <= toggle_sync[1];
      if (settle != 2'd3)
        settle <= settle + 2'd1;

      // toggle_sync[0] took the new level one edge before this phase
      if (settle == 2'd3 && known && toggle_sync[1] != toggle_seen) begin
        event_toggle    <= !event_toggle;
        event_phase     <= phase == 3'd0 ? 3'd4 : phase - 3'd1;
        event_reference <= reference_parity;
      end
    end

  // event in sys_clk
  // A reset of tx_clk reaches this side through flops of its own clock, so capture and
  // tx_running change only at sys_clk edges.
  logic tx_stopped;

  clear_sync u_tx_stopped (
    .clk         (clk),
    .rst         (rst),
    .async_clear (rst_tx),
    .pending     (),
    .clear       (tx_stopped)
  );

  (* async_reg = "true" *) logic [1:0] event_sync;
  (* async_reg = "true" *) logic [1:0] known_sync;
  logic event_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      event_sync <= 2'b00;
      known_sync <= 2'b00;
      event_seen <= 1'b0;
    end else if (tx_stopped) begin
      event_sync <= 2'b00;
      known_sync <= 2'b00;
      event_seen <= 1'b0;
    end else begin
      event_sync <= {event_sync[0], event_toggle};
      known_sync <= {known_sync[0], known};
      event_seen <= event_sync[1];
    end

  assign tx_running = !tx_stopped && known_sync[1];
  assign capture    = !tx_stopped && event_sync[1] != event_seen;

  // Distance from the catching tx_clk edge to the sys_clk edge whose 1588 time is
  // read now. It lies between 36 and 56 ns, and phase and parity give it modulo 40 ns.
  // event_phase and event_reference are held for the whole capture interval.
  logic       parity_other;
  logic [6:0] distance;

  assign parity_other = sys_parity != event_reference;

  always_comb
    case ({event_phase, parity_other})
      {3'd0, 1'b0}: distance = 7'd36;
      {3'd0, 1'b1}: distance = 7'd56;
      {3'd1, 1'b0}: distance = 7'd28;
      {3'd1, 1'b1}: distance = 7'd48;
      {3'd2, 1'b0}: distance = 7'd60;
      {3'd2, 1'b1}: distance = 7'd40;
      {3'd3, 1'b0}: distance = 7'd52;
      {3'd3, 1'b1}: distance = 7'd32;
      {3'd4, 1'b0}: distance = 7'd44;
      default:      distance = 7'd64;
    endcase

  // 1588 time of that edge
  logic borrow;

  assign borrow      = tod_ns < 30'(distance);
  assign capture_ns  = borrow ? tod_ns + 30'd1_000_000_000 - 30'(distance) : tod_ns - 30'(distance);
  assign capture_sec = borrow ? tod_sec - 48'd1 : tod_sec;

endmodule
