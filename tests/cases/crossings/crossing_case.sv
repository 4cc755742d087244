module crossing_case (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_a_in,
  input  logic       rst_b_in,
  input  logic [7:0] data_in,
  output logic [7:0] data_out,
  output logic [7:0] wide_out,
  output logic [7:0] flags_out
);

  localparam int CHAIN = 160;

  // resets, each released in its own clock
  logic [1:0] rst_a_sync, rst_b_sync;
  logic       rst_a, rst_b;

  always_ff @(posedge clk_a or posedge rst_a_in)
    if (rst_a_in) rst_a_sync <= 2'b11;
    else          rst_a_sync <= {rst_a_sync[0], 1'b0};

  always_ff @(posedge clk_b or posedge rst_b_in)
    if (rst_b_in) rst_b_sync <= 2'b11;
    else          rst_b_sync <= {rst_b_sync[0], 1'b0};

  assign rst_a = rst_a_sync[1];
  assign rst_b = rst_b_sync[1];

  // clk_b reset that follows the clk_a reset
  logic [1:0] follow_sync;

  always_ff @(posedge clk_b or posedge rst_a)
    if (rst_a) follow_sync <= 2'b11;
    else       follow_sync <= {follow_sync[0], 1'b0};

  // clk_a side: request toggle, held data, Gray counter
  logic [7:0] held;
  logic       request;
  logic [1:0] ack_sync;
  logic       acknowledge;
  logic [3:0] count_a, gray_a;
  logic [7:0] wide_held;
  logic [7:0] source_word;

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) begin
      held        <= '0;
      request     <= 1'b0;
      ack_sync    <= '0;
      count_a     <= '0;
      gray_a      <= '0;
      wide_held   <= '0;
      source_word <= '0;
    end else begin
      ack_sync    <= {ack_sync[0], acknowledge};
      count_a     <= count_a + 1'b1;
      gray_a      <= count_a ^ (count_a >> 1);
      source_word <= source_word + data_in;
      if (ack_sync[1] == request) begin
        held      <= data_in;
        wide_held <= data_in ^ {count_a, count_a};
        request   <= ~request;
      end
    end

  // good crossings into clk_b
  logic       plain_first, plain_second;
  logic [1:0] request_sync;
  logic [7:0]  captured;
  logic [15:0] sum_captured;
  logic [3:0]  gray_sync [2];

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b) begin
      request_sync <= '0;
      plain_first  <= 1'b0;
      plain_second <= 1'b0;
      acknowledge  <= 1'b0;
      captured     <= '0;
      sum_captured <= '0;
      gray_sync[0] <= '0;
      gray_sync[1] <= '0;
    end else begin
      request_sync <= {request_sync[0], request};
      plain_first  <= count_a[1];
      plain_second <= plain_first;
      gray_sync[0] <= gray_a;
      gray_sync[1] <= gray_sync[0];
      if (request_sync[1] != acknowledge) begin
        captured     <= held;
        sum_captured <= {held, held} + {8'd0, held};
        acknowledge  <= request_sync[1];
      end
    end

  // clk_a parity sampled in clk_b, with a minimum arrival
  localparam int PARITY_DELAY = 12;

  logic       parity_a;
  logic       parity_late;
  logic [1:0] parity_sync;

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) parity_a <= 1'b0;
    else       parity_a <= ~parity_a;

`ifdef CROSSING_FAULTS
  // bad: the parity goes straight to its sampling flop, below its minimum
  assign parity_late = parity_a;
`else
  (* keep *) logic [PARITY_DELAY:0] parity_delay;

  assign parity_delay[0] = parity_a;
  for (genvar i = 0; i < PARITY_DELAY; i++) begin : g_parity_delay
    assign parity_delay[i + 1] = parity_delay[i] ^ (data_in[i % 8] & data_in[(i + 3) % 8]);
  end
  assign parity_late = parity_delay[PARITY_DELAY];
`endif

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b) parity_sync <= '0;
    else       parity_sync <= {parity_sync[0], parity_late};

`ifdef CROSSING_FAULTS
  // bad: a synchronizer whose first stage is read by two flops
  logic [1:0] split_sync;
  logic       split_copy;

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b) begin
      split_sync <= '0;
      split_copy <= 1'b0;
    end else begin
      split_sync <= {split_sync[0], count_a[2]};
      split_copy <= ~split_sync[0];
    end

  // bad: a long chain of logic in front of a synchronizer
  (* keep *) logic [CHAIN:0] chain;
  logic [1:0] slow_sync;

  assign chain[0] = source_word[0];
  for (genvar i = 0; i < CHAIN; i++) begin : g_chain
    assign chain[i + 1] = chain[i] ^ (source_word[(i % 7) + 1] & chain[i / 2]);
  end

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b) slow_sync <= '0;
    else       slow_sync <= {slow_sync[0], chain[CHAIN]};

  // bad: a held bus with one bit far behind the others
  (* keep *) logic [CHAIN:0] detour;
  logic [7:0] wide_captured;

  assign detour[0] = wide_held[0];
  for (genvar i = 0; i < CHAIN; i++) begin : g_detour
    assign detour[i + 1] = detour[i] ^ (wide_held[(i % 7) + 1] & detour[i / 2]);
  end

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b)
      wide_captured <= '0;
    else if (request_sync[1] != acknowledge)
      wide_captured <= {wide_held[7:1], detour[CHAIN]};

  // bad: a control bit taken without a synchronizer and used by two flops
  logic       raw_flag;
  logic [3:0] raw_count;

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b) begin
      raw_flag  <= 1'b0;
      raw_count <= '0;
    end else begin
      raw_flag  <= count_a[3];
      raw_count <= raw_count + raw_flag;
    end

  // clock enable of a clk_b buffer driven from clk_a, which nextpnr does not time
  logic gate_a, clk_b_gated, gated_flag;

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) gate_a <= 1'b0;
    else       gate_a <= data_in[0];

  DCCA u_gate (.CLKI(clk_b), .CE(gate_a), .CLKO(clk_b_gated));

  always_ff @(posedge clk_b_gated)
    gated_flag <= data_in[1];

  // bad: a flop of clk_b reset from clk_a
  logic reset_victim;

  always_ff @(posedge clk_b or posedge rst_a)
    if (rst_a) reset_victim <= 1'b0;
    else       reset_victim <= ~reset_victim;

  always_ff @(posedge clk_b) begin
    wide_out  <= wide_captured;
    flags_out <= {gray_sync[1], follow_sync[1], slow_sync[1], raw_flag, reset_victim} ^
                 {raw_count, split_sync[1], split_copy, gated_flag, 1'b0};
  end
`else
  always_ff @(posedge clk_b) begin
    wide_out  <= '0;
    flags_out <= {gray_sync[1], follow_sync[1], 3'b000};
  end
`endif

  always_ff @(posedge clk_b)
    data_out <= captured ^ sum_captured[15:8] ^ sum_captured[7:0] ^ {6'd0, parity_sync[1], plain_second};

endmodule

(* blackbox *)
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);
endmodule
