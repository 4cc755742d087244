module launch_scheduler
  import rpd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // timebase
  input  logic                    slot,
  input  stime_t                  tb_time,
  input  ratio_t                  tb_ratio,
  input  logic                    tb_hold,
  input  logic [31:0]             early_limit,
  input  logic [15:0]             delay_trim = '0,

  // queue read port
  input  logic                    queue_clear,
  input  logic                    desc_valid,
  input  stime_t                  desc_time,
  input  logic [8:0]              desc_count,
  input  logic [QUEUE_ADDR_W-1:0] desc_start,
  input  logic                    desc_seen,
  output logic                    desc_pop,
  output logic                    release_en,
  output logic                    release_desc,
  output logic [QUEUE_ADDR_W-1:0] release_end,
  output logic                    data_read,
  output logic [QUEUE_ADDR_W-1:0] data_addr,
  input  logic [35:0]             data_word,

  // resampler
  output logic                    rs_slot,
  output logic                    rs_clear,
  output logic                    rs_advance,
  output logic [31:0]             rs_sample,
  output logic [15:0]             rs_frac,

  // late, early, underrun, parity, grid, launch
  output logic [5:0]              events,

  output logic                    obs_desc_seen,
  output logic                    obs_launch,
  output logic                    obs_drop
);

  localparam logic [QUEUE_ADDR_W-1:0] LAST_ADDR = QUEUE_ADDR_W'(QUEUE_WORDS - 1);

  function automatic logic [QUEUE_ADDR_W-1:0] ring_add(input logic [QUEUE_ADDR_W-1:0] addr,
                                                       input logic [8:0] count);
    logic [QUEUE_ADDR_W:0] sum;
    sum = {1'b0, addr} + (QUEUE_ADDR_W + 1)'(count);
    if (sum >= (QUEUE_ADDR_W + 1)'(QUEUE_WORDS))
      sum = sum - (QUEUE_ADDR_W + 1)'(QUEUE_WORDS);
    return sum[QUEUE_ADDR_W-1:0];
  endfunction

  // words are released as they are read, the descriptor with the last word

  // burst state
  stime_t                  launch_time;
  logic                    active;
  logic [8:0]              remaining;
  logic [QUEUE_ADDR_W-1:0] next_addr;
  logic [QUEUE_ADDR_W-1:0] burst_end;
  logic [TIME_INT-1:0]     end_int;
  logic                    have_previous;
  logic                    underrun_pending;
  logic [TIME_INT-1:0]     phase_int_previous;

  // the trim weighs 2^-16 samples, fraction bits 39:24
  stime_t                  trim_offset;
  stime_t                  trimmed_time;

  assign trim_offset  = {{TIME_INT{delay_trim[15]}}, delay_trim, (TIME_FRAC - 16)'(0)};
  assign trimmed_time = desc_time + trim_offset;

  // first cycle of the slot: distances in full, from the trimmed launch time of the head
  logic                    second;
  logic                    head_valid;
  stime_t                  head_launch;
  stime_t                  distance;
  stime_t                  phase;
  stime_t                  gap;
  logic                    off_grid;
  logic [QUEUE_ADDR_W-1:0] head_end;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      second      <= 1'b0;
      head_valid  <= 1'b0;
      head_launch <= '0;
      distance    <= '0;
      phase       <= '0;
      gap         <= '0;
      off_grid    <= 1'b0;
      head_end    <= '0;
    end else begin
      second <= slot;
      if (slot) begin
        head_valid  <= desc_valid & ~queue_clear;
        head_launch <= trimmed_time;
        distance    <= tb_time - trimmed_time;
        phase       <= tb_time - launch_time;
        gap         <= trimmed_time - {end_int, launch_time[TIME_FRAC-1:0]};
        off_grid    <= trimmed_time[TIME_FRAC-1:0] != launch_time[TIME_FRAC-1:0];
        head_end    <= ring_add(desc_start, desc_count);
      end
    end

  // second cycle: classify and decide
  logic [TIME_INT-1:0] distance_int;
  logic [TIME_INT-1:0] early_sum;
  logic [TIME_INT-1:0] phase_int;
  logic                due;
  logic                late;
  logic                early;
  logic                advance_old;
  logic                grid_violation;

  assign distance_int = distance[TIME_W-1:TIME_FRAC];
  assign early_sum    = distance_int + TIME_INT'(early_limit);
  assign phase_int    = phase[TIME_W-1:TIME_FRAC];

  // The early sum cannot wrap, because it is only used when the distance is negative.
  assign due   = distance_int == '0 && distance[TIME_FRAC-1:0] < tb_ratio;
  assign late  = !distance_int[TIME_INT-1] && !due;
  assign early = early_sum[TIME_INT-1];

  assign advance_old    = phase_int != phase_int_previous;
  assign grid_violation = have_previous && off_grid && $signed(gap[TIME_W-1:TIME_FRAC]) < 22;

  logic held;
  logic examine;
  logic launch;
  logic drop_late;
  logic drop_early;
  logic drop;

  // A hold ends the active burst, and no descriptor is looked at in that slot.
  assign held       = queue_clear | tb_hold;
  assign examine    = second & ~queue_clear & ~active & head_valid;
  assign launch     = examine & due & ~tb_hold;
  assign drop_late  = examine & late;
  assign drop_early = examine & ~late & ~due & early;
  assign drop       = drop_late | drop_early;
  assign desc_pop   = launch | drop;

  // slot outputs, first stage
  logic        late_event;
  logic        early_event;
  logic        underrun_event;
  logic        parity_event;
  logic        grid_event;
  logic        launch_event;

  assign events = {launch_event, grid_event, parity_event, underrun_event, early_event, late_event};

  logic        stage_valid [3];
  logic        stage_clear [3];
  logic        stage_advance [3];
  logic        stage_zero [3];
  logic [15:0] stage_frac [3];
  stime_t      slot_time;
  stime_t      port_phase;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      launch_time        <= '0;
      active             <= 1'b0;
      remaining          <= '0;
      next_addr          <= '0;
      burst_end          <= '0;
      end_int            <= '0;
      have_previous      <= 1'b0;
      underrun_pending   <= 1'b0;
      phase_int_previous <= '0;
      release_en         <= 1'b0;
      release_desc       <= 1'b0;
      release_end        <= '0;
      data_read          <= 1'b0;
      data_addr          <= '0;
      late_event         <= 1'b0;
      early_event        <= 1'b0;
      underrun_event     <= 1'b0;
      grid_event         <= 1'b0;
      launch_event       <= 1'b0;
      obs_launch         <= 1'b0;
      obs_drop           <= 1'b0;
      stage_valid[0]     <= 1'b0;
      stage_clear[0]     <= 1'b0;
      stage_advance[0]   <= 1'b0;
      stage_zero[0]      <= 1'b0;
      stage_frac[0]      <= '0;
      slot_time          <= '0;
      port_phase         <= '0;
    end else begin
      release_en       <= 1'b0;
      release_desc     <= 1'b0;
      data_read        <= 1'b0;
      late_event       <= 1'b0;
      early_event      <= 1'b0;
      underrun_event   <= 1'b0;
      grid_event       <= 1'b0;
      launch_event     <= 1'b0;
      obs_launch       <= 1'b0;
      obs_drop         <= 1'b0;
      stage_valid[0]   <= second;

      if (second) begin
        stage_clear[0]     <= 1'b0;
        stage_advance[0]   <= advance_old;
        stage_zero[0]      <= 1'b1;
        stage_frac[0]      <= phase[TIME_FRAC-1 -: 16];
        phase_int_previous <= phase_int;
        slot_time          <= tb_time;
        port_phase         <= phase;

        if (held) begin
          stage_clear[0]   <= 1'b1;
          stage_advance[0] <= 1'b0;
          have_previous    <= 1'b0;
          underrun_pending <= 1'b0;
          active           <= 1'b0;
          if (active && !queue_clear) begin
            release_en   <= 1'b1;
            release_desc <= 1'b1;
            release_end  <= burst_end;
          end
        end else if (active) begin
          if (advance_old) begin
            stage_zero[0] <= 1'b0;
            data_read     <= 1'b1;
            data_addr     <= next_addr;
            next_addr     <= next_addr == LAST_ADDR ? '0 : next_addr + 1'b1;
            remaining     <= remaining - 1'b1;
            release_en    <= 1'b1;
            release_end   <= next_addr == LAST_ADDR ? '0 : next_addr + 1'b1;
            if (remaining == 9'd1) begin
              active           <= 1'b0;
              underrun_pending <= 1'b1;
              release_desc     <= 1'b1;
            end
          end
        end else if (launch) begin
          launch_time        <= head_launch;
          end_int            <= head_launch[TIME_W-1:TIME_FRAC] + TIME_INT'(desc_count);
          have_previous      <= 1'b1;
          underrun_pending   <= desc_count == 9'd1;
          active             <= desc_count != 9'd1;
          remaining          <= desc_count - 1'b1;
          burst_end          <= head_end;
          next_addr          <= desc_start == LAST_ADDR ? '0 : desc_start + 1'b1;
          phase_int_previous <= '0;
          port_phase         <= distance;
          stage_frac[0]      <= distance[TIME_FRAC-1 -: 16];
          stage_advance[0]   <= 1'b1;
          stage_zero[0]      <= 1'b0;
          data_read          <= 1'b1;
          data_addr          <= desc_start;
          release_en         <= 1'b1;
          release_desc       <= desc_count == 9'd1;
          release_end        <= desc_start == LAST_ADDR ? '0 : desc_start + 1'b1;
          grid_event         <= grid_violation;
          launch_event       <= 1'b1;
          obs_launch         <= 1'b1;
        end else begin
          underrun_event   <= underrun_pending & ~examine;
          underrun_pending <= 1'b0;
        end

        if (drop) begin
          release_en   <= 1'b1;
          release_desc <= 1'b1;
          release_end  <= head_end;
          obs_drop    <= 1'b1;
          late_event  <= drop_late;
          early_event <= drop_early;
        end
      end
    end

  // later stages follow the queue read latency
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int s = 1; s < 3; s++) begin
        stage_valid[s]   <= 1'b0;
        stage_clear[s]   <= 1'b0;
        stage_advance[s] <= 1'b0;
        stage_zero[s]    <= 1'b0;
        stage_frac[s]    <= '0;
      end
    end else begin
      for (int s = 1; s < 3; s++) begin
        stage_valid[s]   <= stage_valid[s-1];
        stage_clear[s]   <= stage_clear[s-1];
        stage_advance[s] <= stage_advance[s-1];
        stage_zero[s]    <= stage_zero[s-1];
        stage_frac[s]    <= stage_frac[s-1];
      end
    end

  // parity check and zero substitution
  logic parity_good;

  always_comb begin
    parity_good = 1'b1;
    for (int b = 0; b < 4; b++)
      if (!(^{data_word[32 + b], data_word[8*b +: 8]}))
        parity_good = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rs_slot    <= 1'b0;
      rs_clear   <= 1'b0;
      rs_advance <= 1'b0;
      rs_sample  <= '0;
      rs_frac    <= '0;
      parity_event <= 1'b0;
    end else begin
      rs_slot    <= stage_valid[2];
      rs_clear   <= stage_valid[2] & stage_clear[2];
      rs_advance <= stage_valid[2] & stage_advance[2];
      rs_frac    <= stage_frac[2];
      rs_sample  <= '0;
      parity_event <= 1'b0;
      if (stage_valid[2] && stage_advance[2] && !stage_zero[2]) begin
        if (parity_good)
          rs_sample <= data_word[31:0];
        else
          parity_event <= 1'b1;
      end
    end

  assign obs_desc_seen = desc_seen;

`ifndef SYNTHESIS
  // port phase equals the timebase less the current launch time in every slot
  logic checking;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      checking <= 1'b0;
    else
      checking <= second;

  always @(posedge clk)
    if (checking)
      a_port_phase: assert (port_phase == slot_time - launch_time)
        else $error("%m: port phase %h differs from timebase %h less launch time %h",
                    port_phase, slot_time, launch_time);

  // launch time equals the tag plus the trim of the launch slot
  stime_t slot_tag;
  stime_t slot_offset;
  stime_t launch_tag;
  stime_t launch_offset;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_tag      <= '0;
      slot_offset   <= '0;
      launch_tag    <= '0;
      launch_offset <= '0;
    end else begin
      if (slot) begin
        slot_tag    <= desc_time;
        slot_offset <= trim_offset;
      end
      if (launch) begin
        launch_tag    <= slot_tag;
        launch_offset <= slot_offset;
      end
    end

  always @(posedge clk)
    if (checking)
      a_trim_applied: assert (launch_time == launch_tag + launch_offset)
        else $error("%m: launch time %h is not the tag %h plus the trim offset %h",
                    launch_time, launch_tag, launch_offset);
`endif

endmodule
