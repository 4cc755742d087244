module reset_case (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_a_in,
  input  logic       rst_b_in,
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  // domain resets
  logic rst_a, rst_b;

  case_reset_sync u_reset_a (.clk(clk_a), .async_reset(rst_a_in), .rst(rst_a));
  case_reset_sync u_reset_b (.clk(clk_b), .async_reset(rst_b_in), .rst(rst_b));

  // bad: a clk_a reset clears the valid flag that a clk_b state machine reads
  logic       bridge_rst;
  logic       bridge_valid;
  logic [1:0] bridge_state;
  logic [7:0] bridge_word;
  logic [3:0] bridge_count;

  case_reset_sync u_bridge_reset (.clk(clk_b), .async_reset(rst_a | rst_b), .rst(bridge_rst));

  always_ff @(posedge clk_b or posedge bridge_rst)
    if (bridge_rst)
      bridge_valid <= 1'b0;
    else if (!bridge_valid)
      bridge_valid <= data_in[0];
    else if (bridge_state == 2'd0)
      bridge_valid <= 1'b0;

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b) begin
      bridge_state <= 2'd0;
      bridge_word  <= '0;
    end else begin
      case (bridge_state)
        2'd0: if (bridge_valid) begin
          bridge_state <= 2'd1;
          bridge_word  <= data_in;
        end
        2'd1: bridge_state <= data_in[1] ? 2'd2 : 2'd1;
        default: bridge_state <= 2'd0;
      endcase
    end

  // bad: a counter without a reset of its own, enabled by the valid flag
  always_ff @(posedge clk_b)
    if (bridge_valid)
      bridge_count <= bridge_count + 1'b1;

  // good: the clk_a reset is brought into clk_b through flops before it clears
  // the valid flag and the state machine, so both change only on clk_b edges
  logic       safe_catch;
  logic [1:0] safe_sync;
  logic       safe_valid;
  logic [1:0] safe_state;
  logic [7:0] safe_word;

  always_ff @(posedge clk_b or posedge rst_a)
    if (rst_a) safe_catch <= 1'b1;
    else       safe_catch <= 1'b0;

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b) safe_sync <= 2'b11;
    else       safe_sync <= {safe_sync[0], safe_catch};

  always_ff @(posedge clk_b or posedge safe_sync[1])
    if (safe_sync[1])
      safe_valid <= 1'b0;
    else if (!safe_valid)
      safe_valid <= data_in[2];
    else if (safe_state == 2'd0)
      safe_valid <= 1'b0;

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b) begin
      safe_state <= 2'd0;
      safe_word  <= '0;
    end else if (safe_sync[1]) begin
      safe_state <= 2'd0;
    end else begin
      case (safe_state)
        2'd0: if (safe_valid) begin
          safe_state <= 2'd1;
          safe_word  <= data_in;
        end
        2'd1: safe_state <= data_in[3] ? 2'd2 : 2'd1;
        default: safe_state <= 2'd0;
      endcase
    end

  // good: the same reset clears the valid flag and every register that reads it
  logic       shared_rst;
  logic       shared_valid;
  logic [1:0] shared_state;
  logic [7:0] shared_word;

  case_reset_sync u_shared_reset (.clk(clk_b), .async_reset(rst_a | rst_b), .rst(shared_rst));

  always_ff @(posedge clk_b or posedge shared_rst)
    if (shared_rst) begin
      shared_valid <= 1'b0;
      shared_state <= 2'd0;
      shared_word  <= '0;
    end else begin
      if (!shared_valid)
        shared_valid <= data_in[4];
      else if (shared_state == 2'd0)
        shared_valid <= 1'b0;
      case (shared_state)
        2'd0: if (shared_valid) begin
          shared_state <= 2'd1;
          shared_word  <= data_in;
        end
        2'd1: shared_state <= data_in[5] ? 2'd2 : 2'd1;
        default: shared_state <= 2'd0;
      endcase
    end

  // bad: a flag set asynchronously by the clk_a reset is used as a synchronous
  // clear, once into logic and once as the clear of a register without reset
  logic [1:0] clear_seen;
  logic [3:0] clear_count;
  logic [3:0] clear_total;

  always_ff @(posedge clk_b or posedge rst_a)
    if (rst_a) clear_seen <= 2'b11;
    else       clear_seen <= {clear_seen[0], 1'b0};

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b)
      clear_count <= '0;
    else if (clear_seen[1])
      clear_count <= '0;
    else
      clear_count <= clear_count + data_in[6];

  always_ff @(posedge clk_b)
    if (clear_seen[1])
      clear_total <= '0;
    else if (data_in[7])
      clear_total <= clear_total + 1'b1;

  // output register, reloaded on every edge
  always_ff @(posedge clk_b)
    data_out <= bridge_word ^ safe_word ^ shared_word ^ {bridge_count, clear_count ^ clear_total} ^
                {bridge_state, safe_state, shared_state, bridge_valid, safe_valid};

endmodule

module case_reset_sync (
  input  logic clk,
  input  logic async_reset,
  output logic rst
);

  logic stage;

  always_ff @(posedge clk or posedge async_reset)
    if (async_reset) begin
      stage <= 1'b1;
      rst   <= 1'b1;
    end else begin
      stage <= 1'b0;
      rst   <= stage;
    end

endmodule
