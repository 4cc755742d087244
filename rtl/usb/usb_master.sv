module usb_master
  import usb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        crossing_rst,

  input  logic        command_valid,
  input  command_t    command,
  output logic        command_pop,

  output logic        answer_valid,
  output answer_t     answer,
  input  logic        answer_ready,

  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic        bus_err,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [1:0] {IDLE, BUS, ANSWER} state_t;

  state_t state;
  kind_t  kind;
  logic   discard;

  // The FIFO clears command_valid through its asynchronous reset, so the accept also
  // looks at crossing_rst, which changes only at edges of this clock.
  logic accept;

  assign accept       = state == IDLE && command_valid && !crossing_rst;
  assign command_pop  = accept;
  assign answer_valid = state == ANSWER && !discard;

  // An access already on the bus runs to its ack even when the crossings are
  // reset, because the bus has no way to withdraw a request. Its answer is dropped.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state     <= IDLE;
      kind      <= KIND_UNKNOWN;
      discard   <= 1'b0;
      bus_req   <= 1'b0;
      bus_we    <= 1'b0;
      bus_addr  <= '0;
      bus_wdata <= '0;
      answer    <= '0;
    end else begin
      if (crossing_rst)
        discard <= 1'b1;

      case (state)
        IDLE:
          if (accept) begin
            kind      <= command.kind;
            discard   <= 1'b0;
            bus_we    <= command.kind == KIND_WRITE;
            bus_addr  <= command.address;
            bus_wdata <= command.data;
            answer    <= '{command.kind, command.kind == KIND_TRACE_READ ? command.data : 32'd0};
            if (command.kind == KIND_WRITE || command.kind == KIND_READ) begin
              bus_req <= 1'b1;
              state   <= BUS;
            end else
              state <= ANSWER;
          end

        BUS:
          if (bus_ack) begin
            bus_req <= 1'b0;
            if (kind == KIND_READ)
              answer.data <= bus_rdata;
            if (bus_err)
              answer.kind <= KIND_REFUSED;
            state <= ANSWER;
          end

        default:
          if (discard || crossing_rst || answer_ready)
            state <= IDLE;
      endcase
    end

endmodule
