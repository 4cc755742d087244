module trace_scheduler (
  input  logic         clk,
  input  logic         rst,
  input  logic         sample_rst,
  input  logic         readout_rst,
  input  logic         initialized,

  // commands and settings from sys_clk, already synchronized
  input  logic         start,
  input  logic         stop,
  input  logic         record_enable,
  input  logic [14:0]  split,
  input  logic         address_load,
  input  logic [23:0]  address,

  // record handed over from sys_clk
  input  logic         record_offer,
  input  logic [127:0] record,
  output logic         record_take,

  // sample FIFO read side
  output logic [1:0]   capture_tag,
  input  logic         sample_valid,
  input  logic [33:0]  sample_entry,
  input  logic [9:0]   sample_level,
  output logic         sample_pop,

  // readout request from usb_clk, already synchronized
  input  logic         readout_request,
  input  logic [29:0]  readout_count,
  output logic         readout_write,
  output logic [15:0]  readout_data,
  input  logic [10:0]  readout_level,

  // state for the registers
  output logic         capturing,
  output logic         full,
  output logic         interrupted,
  output logic         wrapped,
  output logic         recording,
  output logic [23:0]  sample_count,
  output logic [23:0]  record_pointer,

  // controller
  output logic         request_valid,
  output logic         request_write,
  output logic [23:0]  request_address,
  output logic [9:0]   request_length,
  input  logic         request_taken,
  output logic [15:0]  write_data,
  output logic         write_valid,
  input  logic         write_take,
  input  logic         read_valid,
  input  logic [15:0]  read_data
);

  localparam int READOUT_DEPTH = 1024;
  localparam int QUIET_CYCLES  = 16;

  typedef enum logic [1:0] {SOURCE_NONE, SOURCE_RECORD, SOURCE_SAMPLE, SOURCE_READOUT} source_t;

  // sample capture
  // A capture tag of 0 stops the res_clk side. Captures use tags 1 and 2 in turn and
  // always pass through 0, so the tag changes in one bit at a time across the crossing.
  // A start holds the tag at 0 until the FIFO has stayed empty for QUIET_CYCLES with no
  // sample burst running, so that res_clk sees the 0 and takes PORT, and no entry of the
  // tag about to be reused is left.
  logic [1:0]  accept_tag, last_tag;
  logic        draining, restart;
  logic [4:0]  quiet;
  logic [23:0] area_left;
  logic [8:0]  page_left;
  logic [8:0]  sample_target;
  logic        sample_current, sample_due;
  logic [8:0]  sample_length_held, sample_target_held;
  logic [9:0]  level_held;
  logic        sample_page_held, area_open_held;
  logic        sample_current_held;

  assign page_left      = 9'd256 - {1'b0, sample_count[7:0]};
  assign sample_target  = area_left[23:9] == '0 && area_left[8:0] < page_left ? area_left[8:0] : page_left;
  assign sample_current = sample_valid && sample_entry[33:32] == accept_tag && accept_tag != 2'd0;
  assign sample_due     = sample_current_held && area_open_held && sample_length_held != '0 &&
                          (sample_page_held || draining);

  // record ring
  logic [23:0] ring_start;
  logic        record_pending;
  logic [2:0]  record_word;
  logic        enable_seen;

  // readout
  logic [23:0] read_pointer;
  logic [30:0] read_left;
  logic [10:0] in_flight;
  logic [9:0]  read_page_left, read_words;
  logic [9:0]  read_length, read_length_held;
  logic        read_settled;
  logic [11:0] room_held;

  assign read_page_left = 10'd512 - {1'b0, read_pointer[8:0]};
  assign read_words     = read_left[30:9] != '0 ? 10'd512 : {1'b0, read_left[8:0]};

  always_comb begin
    read_length = 10'd256;
    if (read_words < read_length && read_words <= read_page_left)
      read_length = read_words;
    else if (read_page_left < read_length)
      read_length = read_page_left;
  end

  // burst selection
  source_t      source, choice;
  logic [8:0]   sample_length;
  logic         word_half;
  logic [127:0] record_buffer;
  logic [1:0]   burst_tag;
  logic         burst_dry;

  assign sample_length = sample_length_held;

  logic        next_write;
  logic [23:0] next_address;
  logic [9:0]  next_length;

  always_comb begin
    choice       = SOURCE_NONE;
    next_write   = 1'b1;
    next_address = '0;
    next_length  = '0;
    if (record_pending) begin
      choice       = SOURCE_RECORD;
      next_address = record_pointer;
      next_length  = 10'd8;
    end else if (sample_due) begin
      choice       = SOURCE_SAMPLE;
      next_address = {sample_count[22:0], 1'b0};
      next_length  = {sample_length, 1'b0};
    end else if (read_settled && read_length_held != '0 && {2'b00, read_length_held} <= room_held) begin
      choice       = SOURCE_READOUT;
      next_write   = 1'b0;
      next_address = read_pointer;
      next_length  = read_length_held;
    end
  end

  // The lengths and levels a request is made of are registered for timing, in up to
  // two stages. A request is raised only after two idle cycles and not in the two
  // cycles after a taken, when every held value reflects the last burst, so none is
  // ever used stale.
  source_t    request_source;
  logic       raise, taken_held;
  logic [1:0] idle_held;

  assign raise = !request_valid && !taken_held && source == SOURCE_NONE && idle_held == 2'b11 &&
                 choice != SOURCE_NONE;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      taken_held         <= 1'b0;
      idle_held          <= '0;
      read_settled       <= 1'b0;
      read_length_held   <= '0;
      room_held          <= '0;
      sample_length_held <= '0;
      sample_target_held <= '0;
      level_held         <= '0;
      sample_page_held   <= 1'b0;
      area_open_held     <= 1'b0;
      sample_current_held <= 1'b0;
    end else begin
      taken_held         <= request_taken;
      idle_held          <= {idle_held[0], source == SOURCE_NONE};
      read_settled       <= !readout_request && !address_load && !readout_rst;
      read_length_held   <= read_length;
      room_held          <= 12'(READOUT_DEPTH) - 12'(readout_level) - 12'(in_flight);
      sample_target_held <= sample_target;
      level_held         <= sample_level;
      sample_length_held <= level_held < {1'b0, sample_target_held} ? level_held[8:0] : sample_target_held;
      sample_page_held   <= {1'b0, sample_target_held} <= level_held;
      area_open_held     <= area_left != '0;
      sample_current_held <= sample_current;
    end

  // request held until taken
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_valid   <= 1'b0;
      request_source  <= SOURCE_NONE;
      request_write   <= 1'b1;
      request_address <= '0;
      request_length  <= '0;
    end else if (raise) begin
      request_valid   <= 1'b1;
      request_source  <= choice;
      request_write   <= next_write;
      request_address <= next_address;
      request_length  <= next_length;
    end else if (request_taken)
      request_valid   <= 1'b0;

  // A held read cannot be withdrawn, because the controller may take it in the same
  // cycle. A readout reset, a new readout request or an address load while it waits
  // marks it stale instead, and a stale read runs with its words discarded and moves
  // neither the pointer nor the count.
  logic read_stale, read_taken, read_kept, read_dropped;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      read_stale <= 1'b0;
    else if (raise)
      read_stale <= readout_rst || readout_request || address_load;
    else if (readout_rst || readout_request || address_load)
      read_stale <= 1'b1;

  assign read_taken   = request_taken && request_source == SOURCE_READOUT;
  assign read_dropped = read_taken && (read_stale || readout_rst || readout_request || address_load);
  assign read_kept    = read_taken && !read_dropped;

  // write words
  always_comb begin
    write_data  = '0;
    write_valid = 1'b0;
    case (source)
      SOURCE_RECORD: begin
        write_data  = record_buffer[127 - 16 * record_word -: 16];
        write_valid = 1'b1;
      end
      SOURCE_SAMPLE: begin
        write_data  = word_half ? sample_entry[15:0] : sample_entry[31:16];
        write_valid = sample_valid && sample_entry[33:32] == burst_tag && burst_tag == accept_tag && !burst_dry;
      end
      default: ;
    endcase
  end


  // stale entries of an earlier capture are dropped outside a burst
  assign sample_pop = source == SOURCE_SAMPLE ? write_take && word_half && write_valid
                                              : sample_valid && !sample_current;

  // words of bursts read before a readout reset still arrive and are dropped
  logic [10:0] discard, in_flight_next;

  assign in_flight_next = in_flight + (read_taken ? 11'(request_length) : 11'd0) - 11'(read_valid);

  assign readout_write = read_valid && discard == '0;
  assign readout_data  = read_data;
  assign record_take   = record_offer && !record_pending;

  // burst bookkeeping, read bursts need none
  logic [9:0] burst_left;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      source     <= SOURCE_NONE;
      burst_left <= '0;
      word_half  <= 1'b0;
      burst_tag  <= '0;
      burst_dry  <= 1'b0;
    end else if (source == SOURCE_NONE) begin
      word_half <= 1'b0;
      burst_dry <= 1'b0;
      if (request_taken && request_source != SOURCE_READOUT) begin
        source     <= request_source;
        burst_left <= request_length;
        burst_tag  <= accept_tag;
      end
    end else if (write_take) begin
      // once a burst of samples runs dry it masks the rest, so that stored samples
      // stay contiguous with the sample count. A start clears accept_tag, which runs
      // the burst in progress dry, so none of its remaining entries is counted.
      if (!write_valid)
        burst_dry <= 1'b1;
      word_half  <= !word_half;
      burst_left <= burst_left - 1'b1;
      if (burst_left == 10'd1)
        source <= SOURCE_NONE;
    end

  // capture state
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      capture_tag  <= '0;
      accept_tag   <= '0;
      last_tag     <= 2'd2;
      capturing    <= 1'b0;
      draining     <= 1'b0;
      restart      <= 1'b0;
      full         <= 1'b0;
      interrupted  <= 1'b0;
      quiet        <= '0;
      sample_count <= '0;
      area_left    <= '0;
    end else begin
      if (sample_pop && source == SOURCE_SAMPLE) begin
        sample_count <= sample_count + 1'b1;
        area_left    <= area_left - 1'b1;
      end

      if (draining || restart)
        quiet <= sample_level == '0 && source != SOURCE_SAMPLE ? quiet + 5'(quiet != 5'(QUIET_CYCLES)) : '0;

      if (restart && quiet == 5'(QUIET_CYCLES)) begin
        restart     <= 1'b0;
        capture_tag <= last_tag == 2'd1 ? 2'd2 : 2'd1;
        accept_tag  <= last_tag == 2'd1 ? 2'd2 : 2'd1;
        last_tag    <= last_tag == 2'd1 ? 2'd2 : 2'd1;
      end

      if (start && initialized && !sample_rst) begin
        capture_tag  <= '0;
        accept_tag   <= '0;
        restart      <= 1'b1;
        quiet        <= '0;
        capturing    <= 1'b1;
        draining     <= 1'b0;
        full         <= 1'b0;
        interrupted  <= 1'b0;
        sample_count <= '0;
        area_left    <= {1'b0, split, 8'd0};
      end else if (sample_rst) begin
        if (capturing)
          interrupted <= 1'b1;
        capture_tag <= '0;
        accept_tag  <= '0;
        restart     <= 1'b0;
        capturing   <= 1'b0;
        draining    <= 1'b0;
      end else if (capturing && !restart && area_left == '0) begin
        full        <= 1'b1;
        capture_tag <= '0;
        accept_tag  <= '0;
        capturing   <= 1'b0;
        draining    <= 1'b0;
      end else if (stop && capturing && initialized) begin
        capture_tag <= '0;
        restart     <= 1'b0;
        draining    <= 1'b1;
        quiet       <= '0;
      end else if (draining && quiet == 5'(QUIET_CYCLES)) begin
        accept_tag <= '0;
        capturing  <= 1'b0;
        draining   <= 1'b0;
      end
    end

  // record ring
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      enable_seen    <= 1'b0;
      recording      <= 1'b0;
      wrapped        <= 1'b0;
      ring_start     <= '0;
      record_pointer <= '0;
      record_pending <= 1'b0;
      record_buffer  <= '0;
      record_word    <= '0;
    end else begin
      enable_seen <= record_enable;
      recording   <= record_enable && initialized;
      if (record_enable && !enable_seen) begin
        ring_start     <= {split, 9'd0};
        record_pointer <= {split, 9'd0};
        wrapped        <= 1'b0;
      end

      if (record_take) begin
        record_buffer  <= record;
        record_pending <= record_enable && initialized;
        record_word    <= '0;
      end

      if (source == SOURCE_RECORD && write_take) begin
        record_word <= record_word + 1'b1;
        if (record_word == 3'd7) begin
          record_pending <= 1'b0;
          if (record_pointer == 24'hFF_FFF8) begin
            record_pointer <= ring_start;
            wrapped        <= 1'b1;
          end else
            record_pointer <= record_pointer + 24'd8;
        end
      end
    end

  // readout
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_pointer <= '0;
      in_flight    <= '0;
      discard      <= '0;
    end else begin
      if (readout_rst)
        discard <= in_flight_next;
      else
        discard <= discard - 11'(read_valid && discard != '0) + (read_dropped ? 11'(request_length) : 11'd0);

      if (address_load)
        read_pointer <= address;
      else if (read_kept)
        read_pointer <= read_pointer + 24'(request_length);
      in_flight <= in_flight_next;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      read_left <= '0;
    else if (readout_rst)
      read_left <= '0;
    else if (readout_request && initialized)
      read_left <= {readout_count, 1'b0};
    else if (read_kept)
      read_left <= read_left - 31'(request_length);

endmodule
