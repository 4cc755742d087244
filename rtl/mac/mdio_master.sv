module mdio_master #(
  // MDC is clk divided by twice this, 2.08 MHz from 50 MHz
  parameter int HALF_PERIOD = 12
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);

  localparam int PHASE_W = $clog2(2 * HALF_PERIOD);

  // read turnaround starts at bit 46 of the 64
  localparam int TURNAROUND = 46;

  logic [1:0]         mdio_sync;
  logic [PHASE_W-1:0] phase;
  logic [5:0]         bit_index;
  logic [63:0]        frame;
  logic               reading;
  logic [15:0]        shift_in;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      mdio_sync <= 2'b11;
    else
      mdio_sync <= {mdio_sync[0], mdio_in};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy        <= 1'b0;
      read_data   <= '0;
      mdc         <= 1'b0;
      mdio_enable <= 1'b0;
      phase       <= '0;
      bit_index   <= '0;
      frame       <= '1;
      reading     <= 1'b0;
      shift_in    <= '0;
    end else if (!busy) begin
      if (start) begin
        busy        <= 1'b1;
        reading     <= read;
        phase       <= '0;
        bit_index   <= '0;
        frame       <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                        read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
        mdio_enable <= 1'b1;
      end
    end else begin
      phase <= phase + 1'b1;

      // rising edge of MDC, where the PHY takes a bit and a read bit is taken here
      if (phase == PHASE_W'(HALF_PERIOD - 1)) begin
        mdc      <= 1'b1;
        shift_in <= {shift_in[14:0], mdio_sync[1]};
      end

      // falling edge, next bit driven
      if (phase == PHASE_W'(2 * HALF_PERIOD - 1)) begin
        phase     <= '0;
        mdc       <= 1'b0;
        bit_index <= bit_index + 1'b1;
        frame     <= {frame[62:0], 1'b1};
        if (reading && bit_index == 6'(TURNAROUND - 1))
          mdio_enable <= 1'b0;
        if (bit_index == 6'd63) begin
          busy        <= 1'b0;
          mdio_enable <= 1'b0;
          if (reading)
            read_data <= shift_in;
        end
      end
    end

  assign mdio_out = frame[63];

endmodule
