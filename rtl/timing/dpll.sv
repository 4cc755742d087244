module dpll #(
  parameter int     SLOTS_PER_CAPTURE = rpd_pkg::SLOTS_PER_CAPTURE,
  // ratio gain of the acquire measurement, 2^40 / (64 SLOTS_PER_CAPTURE) rounded
  parameter longint KF = ((64'd1 << 40) + 64'(32 * SLOTS_PER_CAPTURE)) / 64'(64 * SLOTS_PER_CAPTURE),
  // gearbox start of a sample to its first bit time at the pins
  parameter int     TX_PIN_DELAY_NS = 20,
  // mean wait from the capture toggle to the tx_clk edge that catches it
  parameter int     CAPTURE_SYNC_NS = 4,
  parameter int     CAL_NS_RESET = CAPTURE_SYNC_NS - TX_PIN_DELAY_NS
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            reg_req,
  input  logic            reg_we,
  input  logic [7:0]      reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,

  input  logic [47:0]     tod_sec,
  input  logic [29:0]     tod_ns,
  input  logic            tod_step,
  input  logic            ptp_valid,
  input  logic            ptp_locked,
  input  logic            res_running,

  input  logic            tx_clk,
  input  logic            rst_tx,
  input  logic            cap_toggle,
  input  rpd_pkg::stime_t cap_time,
  input  logic [1:0]      cap_k,

  output rpd_pkg::ratio_t msg_ratio,
  output rpd_pkg::stime_t msg_step,
  output logic            msg_hold,
  output logic            msg_toggle,
  input  logic            msg_ack_toggle,

  output logic [1:0]      mode,
  output logic            locked,
  output logic [31:0]     early_limit,

  output logic            trace_valid,
  output logic [71:0]     trace_dpll
);

  import rpd_pkg::*;
  import rpd_regs_pkg::*;

  // one capture takes about 200 cycles, so the interval must be longer than 10 us
  if (SLOTS_PER_CAPTURE < 250) begin : g_interval_check
    $error("SLOTS_PER_CAPTURE below 250 leaves too little time for one capture");
  end

  localparam logic [1:0] ACQUIRE  = 2'd0;
  localparam logic [1:0] TRACK    = 2'd1;
  localparam logic [1:0] HOLDOVER = 2'd2;
  localparam logic [1:0] RECOVER  = 2'd3;

  // registers
  logic        [31:0] latency_ns, cal_ns, kp, ki, step_limit;
  logic        [31:0] phase_loads, captures;
  ratio_t             ratio;
  stime_t             error;
  logic signed [63:0] error_low;

  logic        write;
  logic [31:0] register_value;

  reg_slave u_slave (
    .clk       (clk),
    .rst       (rst),
    .req       (reg_req),
    .we        (reg_we),
    .slow_read (1'b0),
    .read_data (register_value),
    .ack       (reg_ack),
    .rdata     (reg_rdata),
    .write     (write),
    .read      (),
    .late_read ()
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      latency_ns  <= 32'd4000;
      cal_ns      <= 32'(CAL_NS_RESET);
      kp          <= 32'd2684;
      ki          <= 32'd10737;
      step_limit  <= 32'd13744;
      early_limit <= 32'd12500;
    end else if (write) begin
      case (reg_addr)
        LATENCY_NS_OFFSET:  latency_ns  <= reg_wdata;
        CAL_NS_OFFSET:      cal_ns      <= reg_wdata;
        KP_OFFSET:          kp          <= reg_wdata;
        KI_OFFSET:          ki          <= reg_wdata;
        STEP_LIMIT_OFFSET:  step_limit  <= reg_wdata;
        EARLY_LIMIT_OFFSET: early_limit <= reg_wdata;
        default: ;
      endcase
    end

  always_comb
    case (reg_addr)
      LATENCY_NS_OFFSET:  register_value = latency_ns;
      CAL_NS_OFFSET:      register_value = cal_ns;
      KP_OFFSET:          register_value = kp;
      KI_OFFSET:          register_value = ki;
      STEP_LIMIT_OFFSET:  register_value = step_limit;
      EARLY_LIMIT_OFFSET: register_value = early_limit;
      RATIO_LO_OFFSET:    register_value = ratio[31:0];
      RATIO_HI_OFFSET:    register_value = 32'(ratio[39:32]);
      ERROR_LO_OFFSET:    register_value = error_low[31:0];
      ERROR_HI_OFFSET:    register_value = error_low[63:32];
      PHASE_LOADS_OFFSET: register_value = phase_loads;
      CAPTURES_OFFSET:    register_value = captures;
      default:            register_value = '0;
    endcase

  // capture toggle from dac_clk, caught in tx_clk and timed in 1588 time
  (* async_reg = "true" *) logic [1:0] ack_sync;
  logic        cap_event;
  logic        cap_pending;
  logic        cap_busy;
  logic [47:0] latch_sec;
  logic [29:0] latch_ns;
  logic        message_pending;
  logic        capture;
  logic [47:0] capture_sec;
  logic [29:0] capture_ns;
  logic        tx_running;
  logic [15:0] phase_faults;

  capture_latch u_capture (
    .tx_clk       (tx_clk),
    .rst_tx       (rst_tx),
    .cap_toggle   (cap_toggle),
    .clk          (clk),
    .rst          (rst),
    .tod_sec      (tod_sec),
    .tod_ns       (tod_ns),
    .capture      (capture),
    .capture_sec  (capture_sec),
    .capture_ns   (capture_ns),
    .tx_running   (tx_running),
    .phase_faults (phase_faults)
  );

  assign cap_event       = capture && res_running;
  assign message_pending = msg_toggle != ack_sync[1];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      ack_sync <= 2'b00;
    else
      ack_sync <= {ack_sync[0], msg_ack_toggle};

  // an interrupted capture path restarts a running acquire, whose measurement counts captures
  logic tx_running_before;
  logic path_lost;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      tx_running_before <= 1'b0;
    else
      tx_running_before <= tx_running;

  // arithmetic units
  logic               mul_start, mul_busy;
  logic signed [52:0] mul_a;
  logic        [31:0] mul_b;
  logic signed [95:0] mul_product;

  logic               div_start, div_busy;
  logic        [73:0] div_dividend;
  logic        [73:0] div_quotient;
  logic        [7:0]  div_remainder;

  dpll_mul u_mul (
    .clk     (clk),
    .rst     (rst),
    .start   (mul_start),
    .a       (mul_a),
    .b       (mul_b),
    .busy    (mul_busy),
    .product (mul_product)
  );

  dpll_div #(.WIDTH(74), .DIVISOR(160)) u_div (
    .clk       (clk),
    .rst       (rst),
    .start     (div_start),
    .dividend  (div_dividend),
    .busy      (div_busy),
    .quotient  (div_quotient),
    .remainder (div_remainder)
  );

  // sequencer
  // encodings are fixed because the testbench decodes the state by number
  typedef enum logic [4:0] {
    IDLE                = 5'd0,
    CAP_READ            = 5'd1,
    CAP_CONVERT         = 5'd2,
    CAP_SUM_NS          = 5'd3,
    CAP_SUM_OFFSET      = 5'd4,
    CAP_SUM_TIMEBASE    = 5'd5,
    CAP_SUM_CAL         = 5'd6,
    DISPATCH            = 5'd8,
    ACQ_RATIO           = 5'd9,
    ACQ_LOAD            = 5'd10,
    FILTER_CLAMP        = 5'd11,
    FILTER_INTEGRAL     = 5'd12,
    FILTER_PROPORTIONAL = 5'd13,
    FILTER_SUM          = 5'd14,
    FILTER_RATIO        = 5'd16,
    AVERAGE             = 5'd17,
    SLEW_DELTA          = 5'd18,
    SLEW_RATIO          = 5'd19,
    SEND                = 5'd20
  } state_t;

  typedef enum logic [1:0] {ACQ_WAIT, ACQ_FIRST, ACQ_MEASURE, ACQ_RELEASE} acquire_t;
  typedef enum logic [1:0] {LOAD_NONE, LOAD_NEXT, LOAD_RELEASE} load_t;

  state_t             state;
  acquire_t           acquire_state;
  load_t              load_state;
  logic [5:0]         acquire_count;
  logic               step_flag;

  stime_t             latch_time;
  logic [1:0]         latch_k;
  stime_t             accumulator;
  logic               cal_negative;
  logic signed [63:0] error_first;
  logic signed [31:0] error_scaled;
  logic signed [63:0] integral;
  logic signed [63:0] delta;
  logic        [51:0] average_sum;
  ratio_t             average;
  logic               track_updated;

  logic               send_load;
  logic               send_hold;

  logic               block_add;
  logic               lock_clear;
  logic               lock_busy;

  logic signed [33:0] cal_total;
  logic        [33:0] cal_magnitude;
  logic signed [51:0] error_shifted;
  logic signed [63:0] step_signed;
  ratio_t             ratio_change;
  logic               error_large;
  logic               error_above_sample;
  logic               error_over_limit;

  // one adder forms the phase error over four cycles
  stime_t error_operand;
  stime_t error_sum;
  logic   error_subtract;
  logic   error_carry;

  always_comb begin
    error_operand  = TIME_W'(div_quotient);
    error_subtract = 1'b0;
    error_carry    = 1'b0;
    case (state)
      // 11 samples of filter delay less the dither of k times 10 ns
      CAP_SUM_OFFSET:
        error_operand = TIME_W'(8'd176 - 8'(latch_k)) << 36;
      CAP_SUM_TIMEBASE: begin
        error_operand  = latch_time;
        error_subtract = 1'b1;
        error_carry    = 1'b1;
      end
      // S(n) of a negative count is minus the ceiling of S(|n|)
      CAP_SUM_CAL: begin
        error_subtract = !cal_negative;
        error_carry    = cal_negative ? div_remainder != 0 : 1'b1;
      end
      default: ;
    endcase
  end

  assign error_sum = accumulator + (error_subtract ? ~error_operand : error_operand) + TIME_W'(error_carry);

  assign cal_total     = $signed({2'b00, latency_ns}) + 34'(signed'(cal_ns));
  assign cal_magnitude = cal_total[33] ? -cal_total : cal_total;
  assign error_low     = error[63:0];
  assign error_shifted = 52'(error_low >>> 12);
  assign step_signed   = $signed({32'd0, step_limit});
  assign ratio_change  = RATIO_W'(delta > step_signed ? step_signed :
                                 delta < -step_signed ? -step_signed : delta);

  // |e| above 25 * 2^38 from the bits above 2^43 and a 5-bit compare
  logic error_high_zero, error_high_ones;

  assign error_high_zero = ~|error[TIME_W-2:43];
  assign error_high_ones = &error[TIME_W-2:43];
  assign error_large     = error[TIME_W-1] ? !error_high_ones || error[42:38] <= 5'd6
                                           : !error_high_zero || error[42:38] > 5'd25 ||
                                             (error[42:38] == 5'd25 && |error[37:0]);

  // |e| above 2^40 for recover, including the capture that enters it from holdover
  logic error_upper_zero, error_upper_ones;

  assign error_upper_zero   = ~|error[TIME_W-2:41];
  assign error_upper_ones   = &error[TIME_W-2:41];
  assign error_above_sample = error[TIME_W-1] ? !error_upper_ones || !error[40]
                                              : !error_upper_zero || (error[40] && |error[39:0]);
  assign error_over_limit   = mode == TRACK ? error_large : error_above_sample;

  assign average = average_sum[51:12];

  assign cap_busy = cap_pending || (state != IDLE && state != SEND);

  // observation strobes for the latch, the sampling of the mode inputs, a step taken and
  // an interrupted capture path taken
  logic obs_capture;
  logic obs_dispatch;
  logic obs_step;
  logic obs_path_lost;

  assign obs_capture   = cap_event && !cap_busy;
  assign obs_dispatch  = res_running && state == DISPATCH;
  assign obs_step      = res_running && state == IDLE && !cap_pending && !(mode == RECOVER && locked) &&
                         step_flag && !lock_busy;
  assign obs_path_lost = res_running && state == IDLE && !cap_pending && !(mode == RECOVER && locked) &&
                         !(step_flag && !lock_busy) && path_lost;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cap_pending <= 1'b0;
      latch_sec   <= '0;
      latch_ns    <= '0;
    end else if (!res_running) begin
      cap_pending <= 1'b0;
    end else if (cap_event && !cap_busy) begin
      cap_pending <= 1'b1;
      latch_sec   <= capture_sec;
      latch_ns    <= capture_ns;
    end else if (state == IDLE && cap_pending) begin
      cap_pending <= 1'b0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= IDLE;
      mode          <= ACQUIRE;
      acquire_state <= ACQ_WAIT;
      load_state    <= LOAD_NONE;
      acquire_count <= '0;
      step_flag     <= 1'b0;
      path_lost     <= 1'b0;
      latch_time    <= '0;
      latch_k       <= '0;
      accumulator   <= '0;
      cal_negative  <= 1'b0;
      error         <= '0;
      error_first   <= '0;
      error_scaled  <= '0;
      integral      <= 64'(RATIO_NOMINAL);
      delta         <= '0;
      ratio         <= RATIO_NOMINAL;
      average_sum   <= {RATIO_NOMINAL, 12'd0};
      track_updated <= 1'b0;
      send_load     <= 1'b0;
      send_hold     <= 1'b1;
      msg_ratio     <= RATIO_NOMINAL;
      msg_step      <= '0;
      msg_hold      <= 1'b1;
      msg_toggle    <= 1'b0;
      phase_loads   <= '0;
      captures      <= '0;
      mul_start     <= 1'b0;
      mul_a         <= '0;
      mul_b         <= '0;
      div_start     <= 1'b0;
      div_dividend  <= '0;
      block_add     <= 1'b0;
      lock_clear    <= 1'b0;
    end else begin
      mul_start  <= 1'b0;
      div_start  <= 1'b0;
      block_add  <= 1'b0;
      lock_clear <= 1'b0;

      if (tod_step)
        step_flag <= 1'b1;
      if (tx_running_before && !tx_running)
        path_lost <= 1'b1;

      if (write && reg_addr == PHASE_LOADS_OFFSET)
        phase_loads <= '0;
      if (write && reg_addr == CAPTURES_OFFSET)
        captures <= '0;

      if (!res_running) begin
        // The timebase is in reset, so the handshake starts again from zero.
        state         <= IDLE;
        mode          <= ACQUIRE;
        acquire_state <= ACQ_WAIT;
        load_state    <= LOAD_NONE;
        step_flag     <= 1'b0;
        path_lost     <= 1'b0;
        msg_toggle    <= 1'b0;
        msg_hold      <= 1'b1;
        lock_clear    <= 1'b1;
      end else begin
        case (state)
          IDLE:
            if (cap_pending) begin
              state <= CAP_READ;
            end else if (mode == RECOVER && locked) begin
              mode <= TRACK;
            end else if (step_flag && !lock_busy) begin
              step_flag <= 1'b0;
              case (mode)
                ACQUIRE:
                  acquire_state <= ACQ_WAIT;
                TRACK, RECOVER: begin
                  lock_clear <= 1'b1;
                  load_state <= LOAD_NEXT;
                  if (load_state == LOAD_NONE) begin
                    send_load <= 1'b0;
                    send_hold <= 1'b1;
                    state     <= SEND;
                  end
                end
                default: ;
              endcase
            end else if (path_lost) begin
              if (!(tx_running_before && !tx_running))
                path_lost <= 1'b0;
              if (mode == ACQUIRE)
                acquire_state <= ACQ_WAIT;
            end

          // phase error
          CAP_READ: begin
            latch_time   <= cap_time;
            latch_k      <= cap_k;
            mul_a        <= 53'(latch_sec);
            mul_b        <= 32'(SAMPLES_PER_SECOND);
            mul_start    <= 1'b1;
            div_dividend <= {4'd0, latch_ns, 40'd0};
            div_start    <= 1'b1;
            state        <= CAP_CONVERT;
          end

          CAP_CONVERT:
            if (!mul_busy && !div_busy && !mul_start && !div_start) begin
              accumulator <= {mul_product[TIME_INT-1:0], TIME_FRAC'(0)};
              state       <= CAP_SUM_NS;
            end

          CAP_SUM_NS: begin
            accumulator  <= error_sum;
            div_dividend <= {cal_magnitude, 40'd0};
            cal_negative <= cal_total[33];
            div_start    <= 1'b1;
            state        <= CAP_SUM_OFFSET;
          end

          CAP_SUM_OFFSET: begin
            accumulator <= error_sum;
            state       <= CAP_SUM_TIMEBASE;
          end

          CAP_SUM_TIMEBASE: begin
            accumulator <= error_sum;
            state       <= CAP_SUM_CAL;
          end

          CAP_SUM_CAL:
            if (!div_busy && !div_start) begin
              error    <= error_sum;
              captures <= captures + (captures != '1);
              state    <= DISPATCH;
            end

          // mode sequence, one message per capture
          DISPATCH: begin
            send_load <= 1'b0;
            send_hold <= 1'b1;
            state     <= SEND;
            if (mode == ACQUIRE) begin
              if (!ptp_valid) begin
                acquire_state <= ACQ_WAIT;
              end else begin
                case (acquire_state)
                  ACQ_WAIT: begin
                    send_load     <= 1'b1;
                    phase_loads   <= phase_loads + (phase_loads != '1);
                    acquire_state <= ACQ_FIRST;
                  end
                  ACQ_FIRST: begin
                    error_first   <= error_low;
                    acquire_count <= '0;
                    acquire_state <= ACQ_MEASURE;
                  end
                  ACQ_MEASURE: begin
                    acquire_count <= acquire_count + 6'd1;
                    if (acquire_count == 6'd63) begin
                      mul_a     <= 53'(signed'(52'((error_low - error_first) >>> 12)));
                      mul_b     <= 32'(KF);
                      mul_start <= 1'b1;
                      state     <= ACQ_RATIO;
                    end
                  end
                  default: begin
                    send_hold     <= 1'b0;
                    mode          <= ptp_locked ? TRACK : HOLDOVER;
                    acquire_state <= ACQ_WAIT;
                    lock_clear    <= 1'b1;
                    // holdover after a DAC clock return keeps the average, because this
                    // measurement was made against an undisciplined 1588 clock
                    if (ptp_locked || !track_updated)
                      average_sum <= {ratio, 12'd0};
                  end
                endcase
              end
            end else if (load_state == LOAD_NEXT) begin
              // a phase load runs to its end before the PTP state is looked at
              send_load   <= 1'b1;
              phase_loads <= phase_loads + (phase_loads != '1);
              load_state  <= LOAD_RELEASE;
            end else if (load_state == LOAD_RELEASE) begin
              send_hold  <= 1'b0;
              load_state <= LOAD_NONE;
            end else if (mode != HOLDOVER && !ptp_locked) begin
              mode       <= HOLDOVER;
              lock_clear <= 1'b1;
              state      <= SLEW_DELTA;
            end else if (mode == HOLDOVER && !ptp_locked) begin
              state <= SLEW_DELTA;
            end else if (error_over_limit) begin
              if (mode == HOLDOVER) begin
                mode     <= RECOVER;
                integral <= 64'(ratio);
              end
              load_state <= LOAD_NEXT;
              lock_clear <= 1'b1;
            end else begin
              if (mode == HOLDOVER) begin
                // recover starts from the holdover ratio on this same capture
                mode       <= RECOVER;
                integral   <= 64'(ratio);
                lock_clear <= 1'b1;
              end
              state <= FILTER_CLAMP;
            end
          end

          // frequency from the acquire measurement
          ACQ_RATIO:
            if (!mul_busy && !mul_start) begin
              ratio <= ratio + RATIO_W'(mul_product >>> 28);
              state <= ACQ_LOAD;
            end

          ACQ_LOAD: begin
            integral      <= 64'(ratio);
            send_load     <= 1'b1;
            send_hold     <= 1'b1;
            phase_loads   <= phase_loads + (phase_loads != '1);
            acquire_state <= ACQ_RELEASE;
            state         <= SEND;
          end

          // PI filter
          FILTER_CLAMP: begin
            if (error_shifted[51:31] == '0 || error_shifted[51:31] == '1)
              error_scaled <= error_shifted[31:0];
            else
              error_scaled <= error_shifted[51] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
            state <= FILTER_INTEGRAL;
          end

          FILTER_INTEGRAL: begin
            mul_a     <= 53'(error_scaled);
            mul_b     <= ki;
            mul_start <= 1'b1;
            state     <= FILTER_PROPORTIONAL;
          end

          FILTER_PROPORTIONAL:
            if (!mul_busy && !mul_start) begin
              integral  <= integral + 64'(mul_product >>> 28);
              mul_a     <= 53'(error_scaled);
              mul_b     <= kp;
              mul_start <= 1'b1;
              state     <= FILTER_SUM;
            end

          FILTER_SUM:
            if (!mul_busy && !mul_start) begin
              delta <= integral + 64'(mul_product >>> 20) - 64'(ratio);
              state <= FILTER_RATIO;
            end

          FILTER_RATIO: begin
            ratio     <= ratio + ratio_change;
            block_add <= 1'b1;
            send_load <= 1'b0;
            send_hold <= 1'b0;
            if (mode == TRACK)
              state <= AVERAGE;
            else
              state <= SEND;
          end

          // long-term average, track only
          AVERAGE: begin
            average_sum   <= average_sum + 52'(ratio) - 52'(average);
            track_updated <= 1'b1;
            state         <= SEND;
          end

          // holdover slew towards the average
          SLEW_DELTA: begin
            delta <= $signed({24'd0, average}) - $signed({24'd0, ratio});
            state <= SLEW_RATIO;
          end

          SLEW_RATIO: begin
            ratio     <= ratio + ratio_change;
            send_load <= 1'b0;
            send_hold <= 1'b0;
            state     <= SEND;
          end

          SEND:
            if (!message_pending) begin
              msg_ratio  <= ratio;
              msg_step   <= send_load ? error : '0;
              msg_hold   <= send_hold;
              msg_toggle <= ~msg_toggle;
              state      <= IDLE;
            end

          default:
            state <= IDLE;
        endcase
      end
    end

  // lock on blocks of 64 captures
  logic signed [71:0] block_sum;
  logic        [5:0]  block_count;
  logic        [4:0]  good_blocks;
  logic               block_full;

  // a step waits for the lock decision of the capture before it
  assign lock_busy = block_add || block_full;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      block_sum   <= '0;
      block_count <= '0;
      good_blocks <= '0;
      block_full  <= 1'b0;
      locked      <= 1'b0;
    end else if (lock_clear) begin
      block_sum   <= '0;
      block_count <= '0;
      good_blocks <= '0;
      block_full  <= 1'b0;
      locked      <= 1'b0;
    end else if (block_add) begin
      block_sum   <= block_sum + 72'(error_low);
      block_count <= block_count + 6'd1;
      block_full  <= block_count == 6'd63;
    end else if (block_full) begin
      block_full <= 1'b0;
      block_sum  <= '0;
      if (block_sum[71:42] == '0 || (block_sum[71:42] == '1 && block_sum[41:0] != '0)) begin
        good_blocks <= good_blocks + (good_blocks != 5'd16);
        if (good_blocks >= 5'd15)
          locked <= 1'b1;
      end else begin
        good_blocks <= '0;
        locked      <= 1'b0;
      end
    end

  // trace record, once each capture has its message sent and its lock decision made
  logic               trace_pending;
  logic               trace_ptp_locked;
  logic [15:0]        dispatch_count;
  logic [15:0]        trace_number;
  logic               trace_ready;
  logic signed [66:0] error_sixteenths;
  logic signed [35:0] error_trace;
  logic signed [40:0] ratio_offset;
  logic        [23:0] error_field;
  logic        [27:0] ratio_field;

  assign trace_ready = res_running && state == IDLE && trace_pending && !cap_pending && !lock_busy &&
                       !(mode == RECOVER && locked);

  // e in 1/16 ns is e x 5 / 2^31, rounded down
  assign error_sixteenths = (67'(error_low) <<< 2) + 67'(error_low);
  assign error_trace      = 36'(error_sixteenths >>> 31);
  assign error_field      = error_trace > 36'sh7F_FFFF ? 24'h7F_FFFF :
                            error_trace < -36'sh80_0000 ? 24'h80_0000 : error_trace[23:0];
  assign ratio_offset     = $signed({1'b0, ratio}) - $signed(41'(RATIO_NOMINAL));
  assign ratio_field      = ratio_offset > 41'sh7FF_FFFF ? 28'h7FF_FFFF :
                            ratio_offset < -41'sh800_0000 ? 28'h800_0000 : ratio_offset[27:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trace_pending    <= 1'b0;
      trace_ptp_locked <= 1'b0;
      dispatch_count   <= '0;
      trace_number     <= '0;
      trace_valid      <= 1'b0;
      trace_dpll       <= '0;
    end else begin
      trace_valid <= 1'b0;
      if (!res_running) begin
        trace_pending <= 1'b0;
      end else if (state == CAP_READ) begin
        trace_pending <= 1'b1;
      end else if (trace_ready) begin
        trace_pending <= 1'b0;
        trace_valid   <= 1'b1;
        trace_dpll    <= {trace_number, mode, locked, trace_ptp_locked, error_field, ratio_field};
      end
      if (obs_dispatch) begin
        trace_ptp_locked <= ptp_locked;
        trace_number     <= dispatch_count;
        dispatch_count   <= dispatch_count + 16'd1;
      end
    end

`ifndef SYNTHESIS
  // a_msg_stable: the held message never changes while the timebase has not acknowledged it
  logic   pending_before;
  ratio_t ratio_before;
  stime_t step_before;
  logic   hold_before;

  always @(posedge clk or posedge rst)
    if (rst) begin
      pending_before <= 1'b0;
    end else begin
      pending_before <= message_pending && res_running;
      ratio_before   <= msg_ratio;
      step_before    <= msg_step;
      hold_before    <= msg_hold;
      if (pending_before && res_running &&
          (msg_ratio != ratio_before || msg_step != step_before || msg_hold != hold_before))
        $error("a_msg_stable: DPLL message changed while pending");
    end

  // a_capture_stable: cap_time and cap_k from res_clk do not move between the toggle and their read
  stime_t     time_at_toggle;
  logic [1:0] k_at_toggle;

  always @(posedge clk) begin
    if (obs_capture) begin
      time_at_toggle <= cap_time;
      k_at_toggle    <= cap_k;
    end
    if (res_running && state == CAP_READ && (cap_time != time_at_toggle || cap_k != k_at_toggle))
      $error("a_capture_stable: capture registers changed after the toggle");
  end

  // a_capture_overrun: every capture is taken before the next one arrives
  always @(posedge clk)
    if (cap_event && cap_busy)
      $error("a_capture_overrun: capture arrived while the previous one was in progress");
`endif

endmodule
