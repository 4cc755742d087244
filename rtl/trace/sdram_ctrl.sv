module sdram_ctrl #(
  parameter int INIT_CYCLES      = 20000,
  parameter int REFRESH_INTERVAL = 750,
  parameter int T_RCD            = 2,
  parameter int T_RP             = 2,
  parameter int T_RAS            = 5,
  parameter int T_WR             = 2,
  parameter int T_RFC            = 7,
  parameter int T_MRD            = 2,
  parameter int CAS_LATENCY      = 3,
  parameter int READ_TURNAROUND  = 4
) (
  input  logic        clk,
  input  logic        rst,
  output logic        initialized,

  // one burst within one page, length 1 to 512 words, held until taken
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [23:0] request_address,
  input  logic [9:0]  request_length,
  output logic        request_taken,

  // write words are taken in order, one per write_take, masked when not valid
  input  logic [15:0] write_data,
  input  logic        write_valid,
  output logic        write_take,

  output logic        read_valid,
  output logic [15:0] read_data,

  output logic        sdram_ck,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  output logic [15:0] sdram_dq_out,
  output logic        sdram_dq_enable,
  input  logic [15:0] sdram_dq_in
);

  // full page, sequential, CAS latency 3, burst writes
  localparam logic [12:0] MODE = 13'h037;
  // a word is valid at the part's edge CAS latency after its column and is taken into the
  // input register at the next edge of sdram_clk
  localparam int READ_DELAY = CAS_LATENCY + 2;

  typedef enum logic [3:0] {
    CMD_NOP       = 4'b0111,
    CMD_ACTIVE    = 4'b0011,
    CMD_READ      = 4'b0101,
    CMD_WRITE     = 4'b0100,
    CMD_PRECHARGE = 4'b0010,
    CMD_REFRESH   = 4'b0001,
    CMD_MODE      = 4'b0000
  } command_t;

  // sdram_ck is the inverse of sdram_clk, so the part samples half a period after launch.
  // It keeps running through a reset, because the part sees CKE low and a running
  // clock before the next initialization.
  rpd_oddr u_ck_oddr (
    .clk       (clk),
    .reset     (1'b0),
    .data_rise (1'b0),
    .data_fall (1'b1),
    .q         (sdram_ck)
  );

  // pin registers, placed in the I/O cells
  (* syn_useioff = 1 *) logic        cke_q;
  (* syn_useioff = 1 *) logic [3:0]  command_q;
  (* syn_useioff = 1 *) logic [1:0]  ba_q;
  (* syn_useioff = 1 *) logic [12:0] a_q;
  (* syn_useioff = 1 *) logic [1:0]  dqm_q;
  (* syn_useioff = 1 *) logic [15:0] dq_out_q;
  (* syn_useioff = 1 *) logic [15:0] dq_in_q;

  // The enable stays in the fabric, because the tristate buffer takes it through an
  // inverter. It rises a cycle before the first write word and falls a cycle after the
  // precharge, so its route has a whole cycle of margin.
  logic dq_enable_q;

  assign sdram_cke       = cke_q;
  assign sdram_cs_n      = command_q[3];
  assign sdram_ras_n     = command_q[2];
  assign sdram_cas_n     = command_q[1];
  assign sdram_we_n      = command_q[0];
  assign sdram_ba        = ba_q;
  assign sdram_a         = a_q;
  assign sdram_dqm       = dqm_q;
  assign sdram_dq_out    = dq_out_q;
  assign sdram_dq_enable = dq_enable_q;

  typedef enum logic [3:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH_1, INIT_REFRESH_2, INIT_MODE,
    IDLE, OPEN, ACCESS, CLOSE, REFRESH
  } state_t;

  state_t      state;
  logic [14:0] init_count;
  logic [3:0]  count;
  logic        write_burst;
  logic [1:0]  bank;
  logic [8:0]  column;
  logic [9:0]  words_left;
  logic [3:0]  since_active;

  // spacing after the last precharge
  logic [2:0] gap;
  logic [1:0] last_bank;
  logic       last_read;
  logic       bank_free;

  always_comb begin
    bank_free = gap >= 3'(READ_TURNAROUND);
    if (!last_read)
      bank_free = gap >= 3'(T_RP) || (gap >= 3'd1 && request_address[10:9] != last_bank);
  end

  // refresh timer
  logic [9:0] refresh_count;
  logic       refresh_due;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      refresh_count <= '0;
      refresh_due   <= 1'b0;
    end else if (initialized) begin
      if (refresh_count == 10'(REFRESH_INTERVAL - 1)) begin
        refresh_count <= '0;
        refresh_due   <= 1'b1;
      end else
        refresh_count <= refresh_count + 1'b1;
      if (state == IDLE && refresh_due && gap >= 3'(T_RP))
        refresh_due <= 1'b0;
    end

  logic accept;

  assign accept = state == IDLE && !refresh_due && request_valid && bank_free;

  // The scheduler starts a write burst on taken, a cycle after the activate decision,
  // and its first word is taken tRCD - 1 cycles after taken, so tRCD must be 2 or more.
  if (T_RCD < 2) begin : gen_rcd_check
    $fatal(1, "sdram_ctrl needs T_RCD of 2 or more");
  end

  // Write words are chosen one cycle ahead of the pin register. Taken and write_take
  // leave from flops, so no path runs from the scheduler through the controller and
  // back in one cycle.
  logic data_next;

  always_comb
    case (state)
      OPEN:    data_next = count == 4'd1 || (count == '0 && words_left != '0);
      ACCESS:  data_next = words_left != 10'd1;
      default: data_next = 1'b0;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_taken <= 1'b0;
      write_take    <= 1'b0;
    end else begin
      request_taken <= accept;
      write_take    <= write_burst && data_next;
    end

  logic close_now;

  assign close_now = state == CLOSE && count == '0 && since_active >= 4'(T_RAS - 1);

  command_t   command;
  logic [1:0] next_ba;
  logic [12:0] next_a;
  logic [1:0] next_dqm;
  logic       next_enable;

  // The two lane masks differ outside bursts, where they are not used, so that
  // synthesis keeps one register per pin for the I/O cells instead of merging them.
  always_comb begin
    command     = CMD_NOP;
    next_ba     = ba_q;
    next_a      = a_q;
    next_dqm    = 2'b10;
    next_enable = 1'b0;

    case (state)
      INIT_PRECHARGE:
        if (count == '0) begin
          command = CMD_PRECHARGE;
          next_a  = 13'h0400;
        end

      INIT_REFRESH_1, INIT_REFRESH_2:
        if (count == '0)
          command = CMD_REFRESH;

      INIT_MODE:
        if (count == '0) begin
          command = CMD_MODE;
          next_ba = 2'b00;
          next_a  = MODE;
        end

      IDLE:
        if (refresh_due) begin
          if (gap >= 3'(T_RP))
            command = CMD_REFRESH;
        end else if (accept) begin
          command = CMD_ACTIVE;
          next_ba = request_address[10:9];
          next_a  = request_address[23:11];
        end

      OPEN: begin
        next_enable = write_burst;
        next_dqm    = 2'b00;
        if (count == '0) begin
          if (write_burst)
            command = CMD_WRITE;
          else
            command = CMD_READ;
          next_ba  = bank;
          next_a   = {4'b0000, column};
          next_dqm = write_burst && !write_valid ? 2'b11 : 2'b00;
        end
      end

      ACCESS: begin
        next_enable = write_burst;
        next_dqm    = write_burst && !write_valid ? 2'b11 : 2'b00;
      end

      CLOSE: begin
        next_enable = write_burst;
        next_dqm    = write_burst ? 2'b11 : 2'b00;
        if (close_now) begin
          command = CMD_PRECHARGE;
          next_ba = bank;
          next_a  = 13'h0000;
        end
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= INIT_WAIT;
      init_count   <= 15'(INIT_CYCLES - 1);
      count        <= '0;
      initialized  <= 1'b0;
      write_burst  <= 1'b0;
      bank         <= '0;
      column       <= '0;
      words_left   <= '0;
      since_active <= '0;
      gap          <= '1;
      last_bank    <= '0;
      last_read    <= 1'b0;
    end else begin
      if (count != '0)
        count <= count - 1'b1;
      if (since_active != '1)
        since_active <= since_active + 1'b1;
      if (gap != '1)
        gap <= gap + 1'b1;

      case (state)
        INIT_WAIT:
          if (init_count == '0)
            state <= INIT_PRECHARGE;
          else
            init_count <= init_count - 1'b1;

        INIT_PRECHARGE:
          if (count == '0) begin
            state <= INIT_REFRESH_1;
            count <= 4'(T_RP - 1);
          end

        INIT_REFRESH_1:
          if (count == '0) begin
            state <= INIT_REFRESH_2;
            count <= 4'(T_RFC);
          end

        INIT_REFRESH_2:
          if (count == '0) begin
            state <= INIT_MODE;
            count <= 4'(T_RFC);
          end

        INIT_MODE:
          if (count == '0) begin
            state <= REFRESH;
            count <= 4'(T_MRD - 1);
          end

        IDLE:
          if (refresh_due) begin
            if (gap >= 3'(T_RP)) begin
              state <= REFRESH;
              count <= 4'(T_RFC - 2);
            end
          end else if (accept) begin
            state        <= OPEN;
            count        <= 4'(T_RCD - 1);
            write_burst  <= request_write;
            bank         <= request_address[10:9];
            column       <= request_address[8:0];
            words_left   <= request_length - 1'b1;
            since_active <= '0;
          end

        OPEN:
          if (count == '0 && words_left == '0)
            state <= CLOSE;
          else if (count == '0)
            state <= ACCESS;

        ACCESS: begin
          words_left <= words_left - 1'b1;
          if (words_left == 10'd1)
            state <= CLOSE;
        end

        CLOSE:
          if (close_now) begin
            state     <= IDLE;
            gap       <= 3'd1;
            last_bank <= bank;
            last_read <= !write_burst;
          end

        REFRESH:
          if (count == '0) begin
            state       <= IDLE;
            initialized <= 1'b1;
          end

        default: state <= IDLE;
      endcase

      // the precharge waits tWR after the last write word and tRAS after the activate
      if ((state == OPEN && count == '0 && words_left == '0) || (state == ACCESS && words_left == 10'd1))
        count <= write_burst ? 4'(T_WR - 1) : 4'd0;
    end

  // pin registers
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cke_q       <= 1'b0;
      command_q   <= 4'b1111;
      ba_q        <= '0;
      a_q         <= '0;
      dqm_q       <= 2'b11;
      dq_out_q    <= '0;
      dq_enable_q <= 1'b0;
      dq_in_q     <= '0;
    end else begin
      cke_q       <= 1'b1;
      command_q   <= command;
      ba_q        <= next_ba;
      a_q         <= next_a;
      dqm_q       <= next_dqm;
      dq_out_q    <= write_take ? write_data : dq_out_q;
      dq_enable_q <= next_enable;
      dq_in_q     <= sdram_dq_in;
    end

  // read words leave the input register READ_DELAY cycles after their column
  logic [READ_DELAY-1:0] read_pipe;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      read_pipe <= '0;
    else
      read_pipe <= {read_pipe[READ_DELAY-2:0],
                    !write_burst && (state == OPEN ? count == '0 : state == ACCESS)};

  assign read_valid = read_pipe[READ_DELAY-1];
  assign read_data  = dq_in_q;

endmodule
