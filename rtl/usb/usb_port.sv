module usb_port
  import usb_pkg::*;
#(
  parameter int QUIET = QUIET_CYCLES
) (
  input  logic       clk,
  input  logic       rst,

  input  logic [7:0] usb_d_in,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic [7:0] usb_d_out,
  output logic       usb_d_enable,

  output logic       command_valid,
  output command_t   command,
  input  logic       command_ready,

  input  logic       answer_valid,
  input  answer_t    answer,
  output logic       answer_pop,

  input  logic        readout_ready,
  output logic        readout_start,
  output logic [29:0] readout_count,
  input  logic        readout_valid,
  input  logic [15:0] readout_data,
  output logic        readout_pop
);

  localparam int SKID_DEPTH = 8;
  localparam int QUIET_W = $clog2(QUIET + 1);

  // pin registers, placed in the I/O cells
  (* syn_useioff = 1 *) logic [7:0] data_in;
  (* syn_useioff = 1 *) logic       rxf_n_in;
  (* syn_useioff = 1 *) logic       txe_n_in;
  (* syn_useioff = 1 *) logic       rd_n;
  (* syn_useioff = 1 *) logic       wr_n;
  (* syn_useioff = 1 *) logic       oe_n;
  (* syn_useioff = 1 *) logic [7:0] data_out;

  // The enable stays in the fabric, because the tristate buffer takes it through an
  // inverter. It rises a cycle before the first write strobe and falls a cycle before
  // OE# can fall, which leaves its route a whole cycle on either side.
  logic data_enable;

  assign usb_rd_n     = rd_n;
  assign usb_wr_n     = wr_n;
  assign usb_oe_n     = oe_n;
  assign usb_d_out    = data_out;
  assign usb_d_enable = data_enable;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      data_in  <= '0;
      rxf_n_in <= 1'b1;
      txe_n_in <= 1'b1;
    end else begin
      data_in  <= usb_d_in;
      rxf_n_in <= usb_rxf_n;
      txe_n_in <= usb_txe_n;
    end

  // strobes as the bridge saw them at the edge just sampled
  logic reading, writing;
  logic byte_received, byte_sent;

  assign byte_received = reading && !rxf_n_in;
  assign byte_sent     = writing && !txe_n_in;

  // answer bytes, status first, then data from bit 31 down
  function automatic logic [7:0] data_byte(input logic [31:0] data, input logic [2:0] index);
    case (index)
      3'd1:    return data[31:24];
      3'd2:    return data[23:16];
      3'd3:    return data[15:8];
      default: return data[7:0];
    endcase
  endfunction

  logic [2:0] answer_index, index_after;
  logic       answer_last;
  logic [7:0] answer_byte;

  // a trace read answer is its status (index 0), its data (1) and a final status (2)
  logic        trace_answer, trace_data, trace_started, trace_lost, trace_available;
  logic [29:0] trace_units;
  logic [1:0]  trace_byte;
  logic [7:0]  trace_data_byte;

  assign trace_answer    = answer.kind == KIND_TRACE_READ;
  assign trace_data      = trace_answer && answer_index == 3'd1;
  assign trace_available = trace_lost || readout_valid;
  assign trace_data_byte = trace_lost    ? 8'h00 :
                           trace_byte[0] ? readout_data[7:0] : readout_data[15:8];

  assign answer_last = trace_answer ? answer_index == 3'd2 : answer.kind != KIND_READ || answer_index == 3'd4;

  always_comb begin
    index_after = answer_index + 3'd1;
    if (trace_answer)
      if (answer_index == 3'd0)
        index_after = trace_units == '0 ? 3'd2 : 3'd1;
      else if (trace_byte == 2'd3 && trace_units == 30'd1)
        index_after = 3'd2;
      else
        index_after = 3'd1;
  end

  always_comb
    case (answer_index)
      3'd0:    answer_byte = answer.kind == KIND_UNKNOWN     ? STATUS_UNKNOWN :
                             answer.kind == KIND_UNAVAILABLE ? STATUS_NOT_AVAILABLE :
                             answer.kind == KIND_REFUSED     ? STATUS_REFUSED : STATUS_DONE;
      default: answer_byte = !trace_answer        ? data_byte(answer.data, answer_index) :
                             answer_index == 3'd1 ? trace_data_byte :
                             trace_lost           ? STATUS_NOT_AVAILABLE : STATUS_DONE;
    endcase

  assign answer_pop = byte_sent && answer_last;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      answer_index <= '0;
    else if (byte_sent)
      answer_index <= answer_last ? 3'd0 : index_after;

  // trace data are asked for when the answer reaches the head, so every earlier
  // command has been carried out
  assign readout_start = answer_valid && trace_answer && !trace_started;
  assign readout_count = answer.data[31:2];
  assign readout_pop   = byte_sent && trace_data && trace_byte[0] && !trace_lost && readout_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trace_started <= 1'b0;
      trace_lost    <= 1'b0;
      trace_units   <= '0;
      trace_byte    <= '0;
    end else begin
      if (readout_start) begin
        trace_started <= 1'b1;
        trace_lost    <= !readout_ready;
        trace_units   <= answer.data[31:2];
        trace_byte    <= '0;
      end else if (trace_started && answer_index != 3'd2 && !readout_ready)
        trace_lost <= 1'b1;

      if (byte_sent && trace_data) begin
        trace_byte <= trace_byte + 2'd1;
        if (trace_byte == 2'd3)
          trace_units <= trace_units - 30'd1;
      end

      if (answer_pop)
        trace_started <= 1'b0;
    end

  // receive skid, sized for the bytes already committed by RD# when it rises
  logic [7:0]                    skid [SKID_DEPTH];
  logic [$clog2(SKID_DEPTH)-1:0] skid_write, skid_read;
  logic [$clog2(SKID_DEPTH):0]   skid_count;
  logic                          skid_pop, room;

  assign room = skid_count <= ($clog2(SKID_DEPTH) + 1)'(SKID_DEPTH - 3);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      skid_write <= '0;
      skid_read  <= '0;
      skid_count <= '0;
    end else begin
      if (byte_received)
        skid_write <= skid_write + 1'b1;
      if (skid_pop)
        skid_read <= skid_read + 1'b1;
      skid_count <= skid_count + byte_received - skid_pop;
    end

  always_ff @(posedge clk)
    if (byte_received)
      skid[skid_write] <= data_in;

  // bus direction
  // Writes go at every second edge, because TXE# is seen one edge late and a byte
  // must be known taken before the next one is shown.
  typedef enum logic [2:0] {IDLE, READ_START, READ, WRITE_SETUP, WRITE_STROBE, WRITE_CHECK} pin_state_t;

  pin_state_t pin_state, pin_next;
  logic [7:0] shown, shown_next;
  logic       answer_waiting;

  assign answer_waiting = answer_valid && !txe_n_in && (!trace_data || trace_available);

  always_comb begin
    pin_next   = pin_state;
    shown_next = shown;

    case (pin_state)
      IDLE:
        if (answer_waiting) begin
          pin_next   = WRITE_SETUP;
          shown_next = answer_byte;
        end else if (!rxf_n_in && room)
          pin_next = READ_START;

      READ_START:
        if (!rxf_n_in && room && !answer_waiting)
          pin_next = READ;
        else
          pin_next = IDLE;

      READ:
        if (rxf_n_in || !room || answer_waiting)
          pin_next = IDLE;

      WRITE_SETUP:
        pin_next = WRITE_STROBE;

      WRITE_STROBE:
        pin_next = WRITE_CHECK;

      default:
        if (writing && txe_n_in)
          pin_next = IDLE;
        else if (byte_sent && (answer_last || trace_answer))
          // next answer reaches the RAM output register one cycle after the pop, and
          // each trace byte is chosen a cycle after the last one was taken
          pin_next = WRITE_CHECK;
        else if (byte_sent || answer_waiting) begin
          pin_next   = WRITE_STROBE;
          shown_next = byte_sent ? data_byte(answer.data, answer_index + 3'd1) : answer_byte;
        end else
          pin_next = IDLE;
    endcase
  end

  // The output registers take the decoded next state, and the fabric keeps its own
  // copies, because an output register in an I/O cell drives nothing but its pin.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pin_state    <= IDLE;
      shown        <= '0;
      reading      <= 1'b0;
      writing      <= 1'b0;
      oe_n         <= 1'b1;
      rd_n         <= 1'b1;
      wr_n         <= 1'b1;
      data_out     <= '0;
      data_enable  <= 1'b0;
    end else begin
      pin_state    <= pin_next;
      shown        <= shown_next;
      reading      <= pin_state == READ;
      writing      <= pin_state == WRITE_STROBE;
      oe_n         <= !(pin_next == READ_START || pin_next == READ);
      rd_n         <= pin_next != READ;
      wr_n         <= pin_next != WRITE_STROBE;
      data_out     <= shown_next;
      data_enable  <= pin_next == WRITE_SETUP || pin_next == WRITE_STROBE || pin_next == WRITE_CHECK;
    end

  // host pause detector
  logic [QUIET_W-1:0] quiet_count;
  logic               quiet;

  assign quiet = quiet_count == QUIET_W'(QUIET);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      quiet_count <= '0;
    else if (!rxf_n_in || byte_received || skid_count != 0)
      quiet_count <= '0;
    else if (!quiet)
      quiet_count <= quiet_count + 1'b1;

  // command parser
  // After a reset the parser drops every byte until the host pauses, because the
  // rest of a command cut by the reset may still sit in the bridge chip.
  typedef enum logic [1:0] {FLUSH, OPCODE, OPERAND} parse_state_t;

  parse_state_t parse_state;
  logic [2:0]   remaining;
  kind_t        kind;
  logic [39:0]  operands;
  logic [7:0]   next;
  logic [47:0]  shifted;

  assign skid_pop = skid_count != 0 && !command_valid;
  assign next     = skid[skid_read];
  assign shifted  = {operands[39:0], next};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      parse_state   <= FLUSH;
      remaining     <= '0;
      kind          <= KIND_UNKNOWN;
      operands      <= '0;
      command_valid <= 1'b0;
      command       <= '0;
    end else begin
      if (command_ready)
        command_valid <= 1'b0;

      case (parse_state)
        FLUSH:
          if (quiet)
            parse_state <= OPCODE;

        OPCODE:
          if (skid_pop)
            case (next)
              COMMAND_WRITE: begin
                kind        <= KIND_WRITE;
                remaining   <= 3'd6;
                parse_state <= OPERAND;
              end
              COMMAND_READ: begin
                kind        <= KIND_READ;
                remaining   <= 3'd2;
                parse_state <= OPERAND;
              end
              COMMAND_TRACE_READ: begin
                if (readout_ready)
                  kind <= KIND_TRACE_READ;
                else
                  kind <= KIND_UNAVAILABLE;
                remaining   <= 3'd4;
                parse_state <= OPERAND;
              end
              COMMAND_TRACE_STATUS: begin
                command_valid <= 1'b1;
                if (readout_ready)
                  command <= '{KIND_READ, rpd_regs_pkg::TRACE_STATUS_ADDRESS, 32'd0};
                else
                  command <= '{KIND_UNAVAILABLE, 16'd0, 32'd0};
              end
              default: begin
                command_valid <= 1'b1;
                command       <= '{KIND_UNKNOWN, 16'd0, 32'd0};
              end
            endcase

        default:
          if (skid_pop) begin
            operands  <= shifted[39:0];
            remaining <= remaining - 3'd1;
            if (remaining == 3'd1) begin
              parse_state   <= OPCODE;
              command_valid <= 1'b1;
              case (kind)
                KIND_WRITE: command <= '{KIND_WRITE, shifted[47:32], shifted[31:0]};
                KIND_READ:  command <= '{KIND_READ, shifted[15:0], 32'd0};
                KIND_TRACE_READ: command <= '{KIND_TRACE_READ, 16'd0, shifted[31:0]};
                default:    command <= '{kind, 16'd0, 32'd0};
              endcase
            end
          end else if (quiet)
            parse_state <= OPCODE;
      endcase
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(byte_received && skid_count == ($clog2(SKID_DEPTH) + 1)'(SKID_DEPTH) && !skid_pop))
        else $error("usb_port: receive skid overflow");
      assert (!(data_enable && !oe_n))
        else $error("usb_port: data driven while OE# is low");
    end
`endif

endmodule
