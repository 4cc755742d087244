module rgmii_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        clk90,
  input  logic        clear,

  input  logic [6:0]  words_available,
  output logic        read_enable,
  input  logic [31:0] read_data,

  output logic        txc,
  output logic [3:0]  txd,
  output logic        tx_ctl,

  output logic        sfd_toggle,
  output logic        done_toggle
);

  localparam int MIN_BYTES = 60;
  localparam int GAP_BYTES = 12;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

  typedef enum logic [3:0] {TX_IDLE, TX_HEADER, TX_SIZE, TX_WAIT, TX_ROTATE, TX_PREAMBLE, TX_DATA, TX_FCS, TX_GAP} tx_state_t;

  tx_state_t   state;
  logic [7:0]  length;
  logic [7:0]  last_index;
  logic [5:0]  words;
  logic [5:0]  fetched;
  logic [7:0]  index;
  logic [2:0]  rotation;
  logic [2:0]  slot;
  logic        load;
  logic [31:0] word;
  logic [31:0] crc;
  logic        fetch_data;

  // stage A: byte stream without the FCS
  logic [7:0]  a_byte;
  logic        a_en;
  logic        a_data;
  logic        a_sfd;
  logic        a_fcs;
  logic [1:0]  a_fcs_index;
  logic        a_last;

  assign fetch_data = (state == TX_PREAMBLE && index == 8'd6)
                      || (state == TX_DATA && index[1:0] == 2'd2 && fetched != words);
  assign read_enable = !clear && ((state == TX_IDLE && words_available != '0) || fetch_data);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= TX_IDLE;
      length      <= '0;
      last_index  <= '0;
      words       <= '0;
      fetched     <= '0;
      index       <= '0;
      rotation    <= '0;
      load        <= 1'b0;
      word        <= '0;
      a_byte      <= '0;
      a_en        <= 1'b0;
      a_data      <= 1'b0;
      a_sfd       <= 1'b0;
      a_fcs       <= 1'b0;
      a_fcs_index <= '0;
      a_last      <= 1'b0;
    end else if (clear) begin
      state    <= TX_IDLE;
      rotation <= '0;
      load     <= 1'b0;
      a_en     <= 1'b0;
      a_data   <= 1'b0;
      a_sfd    <= 1'b0;
      a_fcs    <= 1'b0;
      a_last   <= 1'b0;
    end else begin
      load   <= fetch_data;
      a_byte <= '0;
      a_en   <= 1'b0;
      a_data <= 1'b0;
      a_sfd  <= 1'b0;
      a_fcs  <= 1'b0;
      a_last <= 1'b0;

      if (load)
        word <= read_data;
      if (fetch_data)
        fetched <= fetched + 1'b1;

      case (state)
        TX_IDLE:
          if (words_available != '0)
            state <= TX_HEADER;

        TX_HEADER: begin
          length  <= read_data[7:0];
          fetched <= '0;
          state   <= TX_SIZE;
        end

        TX_SIZE: begin
          last_index <= length < 8'(MIN_BYTES) ? 8'(MIN_BYTES - 1) : length - 8'd1;
          words      <= 6'((length + 8'd3) >> 2);
          state      <= TX_WAIT;
        end

        // the whole frame is in the FIFO before the preamble starts, so it cannot run dry
        TX_WAIT:
          if (words_available >= {1'b0, words})
            state <= TX_ROTATE;

        // Start at the next slot of the 40 ns period in turn. Waiting for a slot rather than a
        // count keeps the sys_clk edge that completed the copy out of the start phase.
        TX_ROTATE:
          if (slot == rotation) begin
            rotation <= rotation == 3'd4 ? 3'd0 : rotation + 3'd1;
            index    <= '0;
            state    <= TX_PREAMBLE;
          end

        TX_PREAMBLE: begin
          a_en   <= 1'b1;
          a_byte <= index == 8'd7 ? 8'hD5 : 8'h55;
          a_sfd  <= index == 8'd7;
          index  <= index + 8'd1;
          if (index == 8'd7) begin
            index <= '0;
            state <= TX_DATA;
          end
        end

        TX_DATA: begin
          a_en   <= 1'b1;
          a_data <= 1'b1;
          if (index < length)
            a_byte <= word[5'd31 - {index[1:0], 3'd0} -: 8];
          index <= index + 8'd1;
          if (index == last_index) begin
            index <= '0;
            state <= TX_FCS;
          end
        end

        TX_FCS: begin
          a_en        <= 1'b1;
          a_fcs       <= 1'b1;
          a_fcs_index <= index[1:0];
          a_last      <= index == 8'd3;
          index       <= index + 8'd1;
          if (index == 8'd3) begin
            index <= '0;
            state <= TX_GAP;
          end
        end

        default: begin
          index <= index + 8'd1;
          if (index == 8'(GAP_BYTES - 1))
            state <= TX_IDLE;
        end
      endcase
    end

  // five tx_clk cycles, one period of tx_clk against sys_clk
  always_ff @(posedge clk or posedge rst)
    if (rst)
      slot <= '0;
    else
      slot <= slot == 3'd4 ? 3'd0 : slot + 3'd1;

  // CRC over stage A, FCS inserted in stage B
  logic [7:0] b_byte;
  logic       b_en;
  logic       b_sfd;
  logic       b_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc    <= '1;
      b_byte <= '0;
      b_en   <= 1'b0;
      b_sfd  <= 1'b0;
      b_last <= 1'b0;
    end else begin
      if (a_sfd)
        crc <= '1;
      else if (a_data)
        crc <= crc_byte(crc, a_byte);

      b_byte <= a_fcs ? ~crc[{a_fcs_index, 3'd0} +: 8] : a_byte;
      b_en   <= a_en && !clear;
      b_sfd  <= a_sfd && !clear;
      b_last <= a_last && !clear;
    end

  // output registers in the I/O cells
  for (genvar i = 0; i < 4; i++) begin : g_txd
    rpd_oddr u_oddr (
      .clk       (clk),
      .reset     (rst),
      .data_rise (b_byte[i]),
      .data_fall (b_byte[i + 4]),
      .q         (txd[i])
    );
  end

  rpd_oddr u_tx_ctl_oddr (
    .clk       (clk),
    .reset     (rst),
    .data_rise (b_en),
    .data_fall (b_en),
    .q         (tx_ctl)
  );

  // TXC from the 90 degree clock, so its rising edge falls in the middle of each nibble
  rpd_oddr u_txc_oddr (
    .clk       (clk90),
    .reset     (1'b0),
    .data_rise (1'b1),
    .data_fall (1'b0),
    .q         (txc)
  );

  // events at the output registers: the SFD taken, the last FCS byte gone
  logic c_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      c_last      <= 1'b0;
      sfd_toggle  <= 1'b0;
      done_toggle <= 1'b0;
    end else if (clear) begin
      c_last      <= 1'b0;
      sfd_toggle  <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      c_last      <= b_last;
      sfd_toggle  <= sfd_toggle ^ b_sfd;
      done_toggle <= done_toggle ^ c_last;
    end

endmodule
