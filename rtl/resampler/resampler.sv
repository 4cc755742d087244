module resampler
  import resampler_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        rs_slot,
  input  logic        rs_clear,
  input  logic        rs_advance,
  input  logic [31:0] rs_sample,
  input  logic [15:0] rs_frac,

  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // A value enters stage n of a control chain n cycles after the input register. Each
  // stage feeds one tap or one coefficient memory, so no control net spans the array.
  localparam int LAST_MARK = LOAD_STAGE + TAP_COUNT + 3;

  // input register; the first slot after reset also clears, because the delay line has no reset
  logic        slot_in;
  logic        clear_in;
  logic        advance_in;
  logic        fresh;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_in <= 1'b0;
      fresh   <= 1'b1;
    end else begin
      slot_in <= rs_slot;
      if (rs_slot)
        fresh <= 1'b0;
    end

  always_ff @(posedge clk)
    if (rs_slot) begin
      clear_in   <= rs_clear | fresh;
      advance_in <= rs_advance;
    end

  // slot marker chain, high in the first (I) cycle of a slot at each stage
  logic [LAST_MARK:0] mark;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      mark[LAST_MARK:1] <= '0;
    else
      mark[LAST_MARK:1] <= mark[LAST_MARK-1:0];

  assign mark[0] = slot_in;

  // shift and clear pulses
  localparam int LAST_SHIFT = SHIFT_STAGE + TAP_COUNT - 1;

  logic [LAST_SHIFT:0] shift_pulse;
  logic [LAST_SHIFT:0] clear_pulse;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      shift_pulse[LAST_SHIFT:1] <= '0;
      clear_pulse[LAST_SHIFT:1] <= '0;
    end else begin
      shift_pulse[LAST_SHIFT:1] <= shift_pulse[LAST_SHIFT-1:0];
      clear_pulse[LAST_SHIFT:1] <= clear_pulse[LAST_SHIFT-1:0];
    end

  assign shift_pulse[0] = slot_in & advance_in;
  assign clear_pulse[0] = slot_in & clear_in;

  // branch and mu chains, each value held for the two cycles of its slot
  localparam int LAST_BRANCH = TAP_COUNT - 1;
  localparam int LAST_MU     = TAP_COUNT + 1;

  logic [7:0] branch [LAST_BRANCH+1];
  logic [7:0] mu     [LAST_MU+1];

  always_ff @(posedge clk) begin
    if (rs_slot) begin
      branch[0] <= rs_frac[15:8];
      mu[0]     <= rs_frac[7:0];
    end
    for (int n = 1; n <= LAST_BRANCH; n++)
      branch[n] <= branch[n-1];
    for (int n = 1; n <= LAST_MU; n++)
      mu[n] <= mu[n-1];
  end

  // new sample, delayed to the shift of the head tap
  logic [31:0] sample_delay [SHIFT_STAGE+1];

  always_ff @(posedge clk) begin
    if (rs_slot)
      sample_delay[0] <= rs_sample;
    for (int n = 1; n <= SHIFT_STAGE; n++)
      sample_delay[n] <= sample_delay[n-1];
  end

  // coefficient memories, tap 2e in the first cycle and tap 2e+1 in the second
  logic signed [17:0] coeff [ROM_COUNT];

  for (genvar e = 0; e < ROM_COUNT; e++) begin : g_rom
    resampler_coeff #(
      .INDEX(e)
    ) u_coeff (
      .clk(clk),
      .tap_select(!mark[2*e+1]),
      .branch(branch[2*e+1]),
      .mu(mu[2*e+3]),
      .coeff(coeff[e])
    );
  end

  // systolic tap chain; the accumulator starts at the rounding constant
  logic        [31:0] line  [TAP_COUNT+1];
  logic signed [39:0] chain [TAP_COUNT+1];

  assign line[0]  = sample_delay[SHIFT_STAGE];
  assign chain[0] = 40'sh8000;

  for (genvar k = 0; k < TAP_COUNT; k++) begin : g_tap
    resampler_tap #(
      .FIRST(k == 0)
    ) u_tap (
      .clk(clk),
      .shift(shift_pulse[k+SHIFT_STAGE]),
      .clear(clear_pulse[k+SHIFT_STAGE]),
      .shift_in(line[k]),
      .shift_out(line[k+1]),
      .load_i(mark[k+LOAD_STAGE]),
      .coeff(coeff[k/2]),
      .sum_in(chain[k]),
      .sum_out(chain[k+1])
    );
  end

  // round and saturate
  logic signed [39:0] total;
  logic        [15:0] rounded;

  assign total = chain[TAP_COUNT];

  always_comb
    if (total[39:31] == '0 || total[39:31] == '1)
      rounded = total[31:16];
    else
      rounded = total[39] ? 16'h8000 : 16'h7fff;

  always_ff @(posedge clk) begin
    if (mark[LAST_MARK-1])
      out_i <= rounded;
    if (mark[LAST_MARK])
      out_q <= rounded;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= mark[LAST_MARK];

`ifndef SYNTHESIS
  // Each tap and memory serves the I rail in one cycle and the Q rail in the next, so two
  // slots must never be closer than two cycles. A gap between slots is harmless.
  logic slot_last;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      slot_last <= 1'b0;
    else
      slot_last <= rs_slot;

  always_ff @(posedge clk)
    assert (!(rs_slot && slot_last))
      else $error("resampler: rs_slot in two consecutive cycles");

  logic input_unknown;

  assign input_unknown = $isunknown(rs_clear) || $isunknown(rs_advance) || $isunknown(rs_frac)
                      || (rs_advance && $isunknown(rs_sample));

  always_ff @(posedge clk)
    if (rs_slot)
      assert (!input_unknown)
        else $error("resampler: unknown input in a slot");
`endif

endmodule
