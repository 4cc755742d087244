module rgmii_rx (
  input  logic       clk,
  // rst is shared with the eye calibration, which reads the receiver, so the domain reset comes in
  // as a clear that changes only at clk edges
  input  logic       rst,
  input  logic       clear,

  input  logic [3:0] rxd_rise,
  input  logic [3:0] rxd_fall,
  input  logic       rx_ctl_rise,
  input  logic       rx_ctl_fall,

  // nibble pairings in which an SFD is taken
  input  logic       accept_normal  = 1'b1,
  input  logic       accept_swapped = 1'b0,

  output logic       frame_start,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       frame_end,
  output logic       frame_good,

  output logic       sfd_toggle,
  output logic [1:0] sfd_tag,

  // one RX_DV period and its outcome, for the eye calibration
  output logic       attempt_start,
  output logic       attempt_end,
  output logic       attempt_good,
  output logic       frame_swapped
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return next;
  endfunction

  // byte from both edges: low nibble on the rising edge, or in the swapped pairing on the falling
  // edge of the cycle before
  logic [7:0] in_data;
  logic       in_dv;
  logic       in_er;
  logic [3:0] fall_last;
  logic       ctl_fall_last;
  logic [7:0] alt_data;
  logic       alt_dv;
  logic       alt_er;
  logic       select_alt;
  logic [7:0] frame_data;
  logic       frame_dv;
  logic       frame_er;

  // preamble, start of frame delimiter, data
  typedef enum logic [1:0] {RX_IDLE, RX_PREAMBLE, RX_DATA, RX_DISCARD} rx_state_t;

  rx_state_t   state;
  logic [31:0] crc;
  logic [31:0] delay;
  logic [2:0]  delay_count;
  logic        error_seen;
  logic        sfd;
  logic        sfd_normal;
  logic        sfd_swapped;
  logic        use_alt;
  logic [7:0]  byte_in;
  logic        dv_in;
  logic        er_in;

  assign sfd_normal  = accept_normal && in_dv && !in_er && in_data == 8'hD5;
  assign sfd_swapped = accept_swapped && alt_dv && !alt_er && alt_data == 8'hD5;
  assign sfd         = (state == RX_IDLE || state == RX_PREAMBLE) && (sfd_normal || sfd_swapped);

  // The preamble reads the same in both pairings, so only the frame itself selects one. The byte
  // is selected a cycle ahead, so that no pairing mux sits before the CRC.
  assign byte_in    = frame_data;
  assign dv_in      = frame_dv;
  assign er_in      = frame_er;
  assign select_alt = sfd ? !sfd_normal : state == RX_DATA && frame_dv && use_alt;

  // The clear leaves the pin registers running, because they hold no state and the clear would
  // lengthen the path through the pairing select.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_data       <= '0;
      in_dv         <= 1'b0;
      in_er         <= 1'b0;
      fall_last     <= '0;
      ctl_fall_last <= 1'b0;
      alt_data      <= '0;
      alt_dv        <= 1'b0;
      alt_er        <= 1'b0;
      frame_data    <= '0;
      frame_dv      <= 1'b0;
      frame_er      <= 1'b0;
    end else begin
      in_data       <= {rxd_fall, rxd_rise};
      in_dv         <= rx_ctl_rise;
      in_er         <= rx_ctl_rise ^ rx_ctl_fall;
      fall_last     <= rxd_fall;
      ctl_fall_last <= rx_ctl_fall;
      alt_data      <= {rxd_rise, fall_last};
      alt_dv        <= ctl_fall_last;
      alt_er        <= ctl_fall_last ^ rx_ctl_rise;
      frame_data    <= select_alt ? {rxd_rise, fall_last} : {rxd_fall, rxd_rise};
      frame_dv      <= select_alt ? ctl_fall_last : rx_ctl_rise;
      frame_er      <= select_alt ? ctl_fall_last ^ rx_ctl_rise : rx_ctl_rise ^ rx_ctl_fall;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= RX_IDLE;
      crc         <= '1;
      delay       <= '0;
      delay_count <= '0;
      error_seen  <= 1'b0;
      frame_start <= 1'b0;
      byte_valid  <= 1'b0;
      byte_data   <= '0;
      frame_end   <= 1'b0;
      frame_good  <= 1'b0;
      sfd_toggle  <= 1'b0;
      sfd_tag     <= '0;
      use_alt       <= 1'b0;
      attempt_start <= 1'b0;
      attempt_end   <= 1'b0;
      attempt_good  <= 1'b0;
    end else if (clear) begin
      state       <= RX_IDLE;
      crc         <= '1;
      delay       <= '0;
      delay_count <= '0;
      error_seen  <= 1'b0;
      frame_start <= 1'b0;
      byte_valid  <= 1'b0;
      byte_data   <= '0;
      frame_end   <= 1'b0;
      frame_good  <= 1'b0;
      sfd_toggle  <= 1'b0;
      sfd_tag     <= '0;
      use_alt       <= 1'b0;
      attempt_start <= 1'b0;
      attempt_end   <= 1'b0;
      attempt_good  <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      byte_valid  <= 1'b0;
      frame_end   <= 1'b0;
      attempt_start <= state == RX_IDLE && in_dv;
      attempt_end   <= state != RX_IDLE && !dv_in;
      attempt_good  <= state == RX_DATA && crc == CRC_RESIDUE && !error_seen && delay_count == 3'd4;

      if (sfd) begin
        crc         <= '1;
        delay_count <= '0;
        error_seen  <= 1'b0;
        frame_start <= 1'b1;
        sfd_toggle  <= ~sfd_toggle;
        sfd_tag     <= sfd_tag + 1'b1;
        use_alt     <= !sfd_normal;
      end

      case (state)
        RX_IDLE, RX_PREAMBLE:
          if (!in_dv)
            state <= RX_IDLE;
          else if (sfd)
            state <= RX_DATA;
          else if (in_er || in_data != 8'h55)
            state <= RX_DISCARD;
          else
            state <= RX_PREAMBLE;

        RX_DATA:
          if (dv_in) begin
            crc   <= crc_byte(crc, byte_in);
            delay <= {delay[23:0], byte_in};
            if (er_in)
              error_seen <= 1'b1;
            // hold back four bytes so that the FCS is never passed on
            if (delay_count == 3'd4) begin
              byte_valid <= 1'b1;
              byte_data  <= delay[31:24];
            end else begin
              delay_count <= delay_count + 1'b1;
            end
          end else begin
            state      <= RX_IDLE;
            frame_end  <= 1'b1;
            frame_good <= crc == CRC_RESIDUE && !error_seen && delay_count == 3'd4;
          end

        // a reset can leave the receiver inside a frame with the next preamble straight behind it
        default:
          if (!in_dv)
            state <= RX_IDLE;
          else if (!in_er && in_data == 8'h55)
            state <= RX_PREAMBLE;
      endcase
    end

  assign frame_swapped = use_alt;

endmodule
