// MULT18X18D with the input, pipeline and output registers that its REG_*_CLK parameters
// select. cells_sim.v of yosys has no model of this cell, only its black box.
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_INPUTC_CE = "CE0",
  parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  parameter CLK0_DIV = "ENABLED",
  parameter CLK1_DIV = "ENABLED",
  parameter CLK2_DIV = "ENABLED",
  parameter CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE",
  parameter GSR = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE = "B_SHIFT",
  parameter MULT_BYPASS = "DISABLED",
  parameter RESETMODE = "SYNC"
) (
  input  A0, A1, A2, A3, A4, A5, A6, A7, A8, A9, A10, A11, A12, A13, A14, A15, A16, A17,
  input  B0, B1, B2, B3, B4, B5, B6, B7, B8, B9, B10, B11, B12, B13, B14, B15, B16, B17,
  input  C0, C1, C2, C3, C4, C5, C6, C7, C8, C9, C10, C11, C12, C13, C14, C15, C16, C17,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK0, CLK1, CLK2, CLK3, CE0, CE1, CE2, CE3, RST0, RST1, RST2, RST3,
  output P0, P1, P2, P3, P4, P5, P6, P7, P8, P9, P10, P11, P12, P13, P14, P15, P16, P17, P18, P19, P20, P21, P22, P23, P24, P25, P26, P27, P28, P29, P30, P31, P32, P33, P34, P35,
  output SIGNEDP
);

  // A cell configured outside what is modelled here stops the simulation, so that it can
  // never pass on a wrong model.
  initial begin
    if (SOURCEB_MODE != "B_SHIFT" || MULT_BYPASS != "DISABLED" || CAS_MATCH_REG != "FALSE")
      $fatal(1, "MULT18X18D %m: mode not modelled");
    if (REG_INPUTC_CLK != "NONE")
      $fatal(1, "MULT18X18D %m: C input register not modelled");
  end

  // cascade and shift inputs must stay unused
  always @(SOURCEA, SOURCEB)
    if (SOURCEA !== 1'b0 || SOURCEB !== 1'b0)
      $fatal(1, "MULT18X18D %m: SOURCEA and SOURCEB must be low");

  wire [3:0] clocks = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0] enables = {CE3, CE2, CE1, CE0};
  wire [3:0] resets = {RST3, RST2, RST1, RST0};

  function automatic int select_index(input string name, input string prefix);
    if (name == "NONE")
      return -1;
    if (name.len() != prefix.len() + 1 || name.substr(0, prefix.len() - 1) != prefix)
      $fatal(1, "MULT18X18D: unknown selection %s", name);
    return name.getc(prefix.len()) - "0";
  endfunction

  localparam int A_CLK = select_index(REG_INPUTA_CLK, "CLK");
  localparam int B_CLK = select_index(REG_INPUTB_CLK, "CLK");
  localparam int PIPELINE_CLK = select_index(REG_PIPELINE_CLK, "CLK");
  localparam int OUTPUT_CLK = select_index(REG_OUTPUT_CLK, "CLK");
  localparam int A_CE = select_index(REG_INPUTA_CE, "CE");
  localparam int B_CE = select_index(REG_INPUTB_CE, "CE");
  localparam int PIPELINE_CE = select_index(REG_PIPELINE_CE, "CE");
  localparam int OUTPUT_CE = select_index(REG_OUTPUT_CE, "CE");
  localparam int A_RST = select_index(REG_INPUTA_RST, "RST");
  localparam int B_RST = select_index(REG_INPUTB_RST, "RST");
  localparam int PIPELINE_RST = select_index(REG_PIPELINE_RST, "RST");
  localparam int OUTPUT_RST = select_index(REG_OUTPUT_RST, "RST");

  wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  logic [18:0] a_stage, b_stage;
  logic [35:0] product, pipeline_stage, output_stage;

  if (A_CLK < 0) begin : g_a_bypass
    assign a_stage = {SIGNEDA, a_in};
  end else begin : g_a_reg
    initial a_stage = '0;
    if (RESETMODE == "ASYNC") begin : g_async
      always @(posedge clocks[A_CLK] or posedge resets[A_RST])
        if (resets[A_RST])
          a_stage <= '0;
        else if (enables[A_CE])
          a_stage <= {SIGNEDA, a_in};
    end else begin : g_sync
      always @(posedge clocks[A_CLK])
        if (resets[A_RST])
          a_stage <= '0;
        else if (enables[A_CE])
          a_stage <= {SIGNEDA, a_in};
    end
  end

  if (B_CLK < 0) begin : g_b_bypass
    assign b_stage = {SIGNEDB, b_in};
  end else begin : g_b_reg
    initial b_stage = '0;
    if (RESETMODE == "ASYNC") begin : g_async
      always @(posedge clocks[B_CLK] or posedge resets[B_RST])
        if (resets[B_RST])
          b_stage <= '0;
        else if (enables[B_CE])
          b_stage <= {SIGNEDB, b_in};
    end else begin : g_sync
      always @(posedge clocks[B_CLK])
        if (resets[B_RST])
          b_stage <= '0;
        else if (enables[B_CE])
          b_stage <= {SIGNEDB, b_in};
    end
  end

  // the sign mode travels with its operand through the input register
  wire signed [18:0] a_operand = {a_stage[18] & a_stage[17], a_stage[17:0]};
  wire signed [18:0] b_operand = {b_stage[18] & b_stage[17], b_stage[17:0]};

  assign product = a_operand * b_operand;

  if (PIPELINE_CLK < 0) begin : g_pipeline_bypass
    assign pipeline_stage = product;
  end else begin : g_pipeline_reg
    initial pipeline_stage = '0;
    if (RESETMODE == "ASYNC") begin : g_async
      always @(posedge clocks[PIPELINE_CLK] or posedge resets[PIPELINE_RST])
        if (resets[PIPELINE_RST])
          pipeline_stage <= '0;
        else if (enables[PIPELINE_CE])
          pipeline_stage <= product;
    end else begin : g_sync
      always @(posedge clocks[PIPELINE_CLK])
        if (resets[PIPELINE_RST])
          pipeline_stage <= '0;
        else if (enables[PIPELINE_CE])
          pipeline_stage <= product;
    end
  end

  if (OUTPUT_CLK < 0) begin : g_output_bypass
    assign output_stage = pipeline_stage;
  end else begin : g_output_reg
    initial output_stage = '0;
    if (RESETMODE == "ASYNC") begin : g_async
      always @(posedge clocks[OUTPUT_CLK] or posedge resets[OUTPUT_RST])
        if (resets[OUTPUT_RST])
          output_stage <= '0;
        else if (enables[OUTPUT_CE])
          output_stage <= pipeline_stage;
    end else begin : g_sync
      always @(posedge clocks[OUTPUT_CLK])
        if (resets[OUTPUT_RST])
          output_stage <= '0;
        else if (enables[OUTPUT_CE])
          output_stage <= pipeline_stage;
    end
  end

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = output_stage;
  assign SIGNEDP = output_stage[35];

endmodule
