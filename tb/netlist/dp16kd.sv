// DP16KD in the widths that synth_ecp5 maps to: 36 bits as a pseudo dual-port RAM (port A
// writes, port B reads) and 1, 2, 4, 9 or 18 bits on each port of a true dual-port RAM.
// cells_sim.v of yosys declares this cell with its parameters but without behaviour, so this
// file takes its place and the rest of that library is read through its include files.
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter WID = 0,
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam bit PSEUDO_DUAL = DATA_WIDTH_A == 36;

  // A cell configured outside what is modelled here stops the simulation, so that it can
  // never pass on a wrong model.
  initial begin
    if (PSEUDO_DUAL ? DATA_WIDTH_B != 36 : !(DATA_WIDTH_A inside {1, 2, 4, 9, 18} && DATA_WIDTH_B inside {1, 2, 4, 9, 18}))
      $fatal(1, "DP16KD %m: widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD %m: output registers not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: chip select decode not modelled");
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD %m: inverted clocks not modelled");
  end

  always @(CSA0, CSA1, CSA2, CSB0, CSB1, CSB2)
    if ({CSA2, CSA1, CSA0, CSB2, CSB1, CSB0} !== 6'b0)
      $fatal(1, "DP16KD %m: chip selects must be low");

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // 1,024 rows of 18 bits; INITVAL_xx holds 16 rows, each in a 20-bit field
  logic [17:0] rows [1024];
  logic [319:0] init [64];

  initial begin
    init = '{INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
             INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
             INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
             INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
             INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
             INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
             INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
             INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};
    for (int row = 0; row < 1024; row++)
      rows[row] = init[row / 16][(row % 16) * 20 +: 18];
  end

  logic [17:0] out_a = '0;
  logic [17:0] out_b = '0;

  // One port of a true dual-port RAM. A 9-bit word is half a row. In the widths of 1, 2 and 4
  // bits the address counts bits of the 16 data bits of each row, and the parity bits (8 and
  // 17) are out of reach.
  function automatic int data_bit(input logic [13:0] address, input int index);
    int position = address + index;
    return (position / 16) * 18 + ((position % 16) / 8) * 9 + position % 8;
  endfunction

  task automatic port_write(input int width, input logic [13:0] address, input logic [17:0] data);
    int row = address[13:4];
    if (width == 18) begin
      if (address[0])
        rows[row][8:0] = data[8:0];
      if (address[1])
        rows[row][17:9] = data[17:9];
    end else if (width == 9) begin
      if (address[3])
        rows[row][17:9] = data[8:0];
      else
        rows[row][8:0] = data[8:0];
    end else begin
      logic [13:0] first = address & ~14'(width - 1);
      for (int index = 0; index < width; index++) begin
        int position = data_bit(first, index);
        rows[position / 18][position % 18] = data[index];
      end
    end
  endtask

  function automatic logic [17:0] port_read(input int width, input logic [13:0] address);
    logic [17:0] row = rows[address[13:4]];
    logic [17:0] word = '0;
    logic [13:0] first = address & ~14'(width - 1);
    if (width == 18)
      return row;
    if (width == 9)
      return {9'd0, address[3] ? row[17:9] : row[8:0]};
    for (int index = 0; index < width; index++) begin
      int position = data_bit(first, index);
      word[index] = rows[position / 18][position % 18];
    end
    return word;
  endfunction

  if (PSEUDO_DUAL) begin : g_pseudo_dual

    // a 36-bit word is two rows, the low half at the even row; ADA3 to ADA0 are byte enables
    always @(posedge CLKA)
      if (CEA && WEA) begin
        int row = {address_a[13:5], 1'b0};
        if (address_a[0])
          rows[row][8:0] <= data_a[8:0];
        if (address_a[1])
          rows[row][17:9] <= data_a[17:9];
        if (address_a[2])
          rows[row + 1][8:0] <= data_b[8:0];
        if (address_a[3])
          rows[row + 1][17:9] <= data_b[17:9];
      end

    if (RESETMODE == "ASYNC") begin : g_async
      always @(posedge CLKB or posedge RSTB)
        if (RSTB)
          {out_b, out_a} <= '0;
        else if (CEB)
          {out_b, out_a} <= {rows[{address_b[13:5], 1'b1}], rows[{address_b[13:5], 1'b0}]};
    end else begin : g_sync
      always @(posedge CLKB)
        if (RSTB)
          {out_b, out_a} <= '0;
        else if (CEB)
          {out_b, out_a} <= {rows[{address_b[13:5], 1'b1}], rows[{address_b[13:5], 1'b0}]};
    end

  end else begin : g_true_dual

    // Both ports update the array through blocking writes inside their clock process, which
    // makes a write and a read of one row on the two ports at one instant take an arbitrary
    // order. The RAM leaves that collision undefined, so the model does not try to settle it.
    always @(posedge CLKA or posedge RSTA)
      if (RSTA && RESETMODE == "ASYNC")
        out_a <= '0;
      else if (CEA) begin
        if (RSTA)
          out_a <= '0;
        else if (WEA) begin
          if (WRITEMODE_A == "READBEFOREWRITE")
            out_a <= port_read(DATA_WIDTH_A, address_a);
          port_write(DATA_WIDTH_A, address_a, data_a);
          if (WRITEMODE_A == "WRITETHROUGH")
            out_a <= port_read(DATA_WIDTH_A, address_a);
        end else
          out_a <= port_read(DATA_WIDTH_A, address_a);
      end

    always @(posedge CLKB or posedge RSTB)
      if (RSTB && RESETMODE == "ASYNC")
        out_b <= '0;
      else if (CEB) begin
        if (RSTB)
          out_b <= '0;
        else if (WEB) begin
          if (WRITEMODE_B == "READBEFOREWRITE")
            out_b <= port_read(DATA_WIDTH_B, address_b);
          port_write(DATA_WIDTH_B, address_b, data_b);
          if (WRITEMODE_B == "WRITETHROUGH")
            out_b <= port_read(DATA_WIDTH_B, address_b);
        end else
          out_b <= port_read(DATA_WIDTH_B, address_b);
      end

  end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
