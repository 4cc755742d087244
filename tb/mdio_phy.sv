`timescale 1ns/1fs
// verilator coverage_off

// Two clause 22 PHYs share the line, so an address that neither answers reads the board's pull-up.
module mdio_phy #(
  parameter logic [4:0] FIRST_ADDRESS  = 5'd1,
  parameter logic [4:0] SECOND_ADDRESS = 5'd5
) (
  input  logic mdc,
  inout  wire  mdio,
  input  logic phy_rst_n,
  // the station's output enable, to check that it lets go of the line in a read
  input  logic station_drive
);

  typedef struct {
    bit          read;
    logic [4:0]  phy;
    logic [4:0]  register;
    logic [1:0]  turnaround;
    logic [15:0] data;
    bit          answered;
    bit          cut;
    realtime     first_rise;
    realtime     last_fall;
    int          errors;
  } transaction_t;

  transaction_t transactions[$];
  int           errors = 0;
  string        first_error = "";
  longint       rising_edges = 0;
  real          read_delay_ns = 300.0;

  // register files, ID words chosen for the model
  logic [15:0] registers[2][32];
  logic [15:0] defaults[32];

  initial begin
    foreach (defaults[r])
      defaults[r] = 16'h0000;
    defaults[0] = 16'h1140;
    defaults[1] = 16'h7949;
    defaults[2] = 16'h0b0e;
    defaults[3] = 16'h1a40;
    defaults[4] = 16'h01e1;
    reset_registers();
  end

  function automatic void reset_registers();
    for (int p = 0; p < 2; p++)
      foreach (defaults[r])
        registers[p][r] = defaults[r] | (r == 3 ? 16'(p) : 16'h0);
  endfunction

  function automatic int index_of(input logic [4:0] address);
    if (address == FIRST_ADDRESS)
      return 0;
    if (address == SECOND_ADDRESS)
      return 1;
    return -1;
  endfunction

  function automatic bit read_only(input int register);
    return register == 1 || register == 2 || register == 3;
  endfunction

  task automatic error(input string text);
    errors++;
    if (first_error == "")
      first_error = text;
    $display("mdio_phy: ERROR [%0.3f ns] %s", $realtime, text);
  endtask

  // the PHY drives a read's turnaround zero and its data after each rising edge of MDC
  logic drive = 1'b0;
  logic value = 1'b1;

  assign mdio = drive ? value : 1'bz;

  // edges of MDC and MDIO
  realtime last_rise = 0.0;
  realtime last_fall = 0.0;
  realtime last_change = 0.0;
  bit      in_frame = 1'b0;
  int      bit_index = 0;
  logic [63:0] frame_bits;
  transaction_t current;

  // a reset cuts the transaction in progress
  always @(phy_rst_n)
    if (phy_rst_n !== 1'b1) begin
      reset_registers();
      drive = 1'b0;
      if (in_frame) begin
        current.cut = 1'b1;
        current.last_fall = $realtime;
        transactions.push_back(current);
        in_frame = 1'b0;
      end
    end

  // the station changes MDIO only at a falling edge of MDC, and the check waits until the edge of
  // the same time step has been seen
  always @(mdio) begin
    realtime changed;
    bit by_station;
    changed = $realtime;
    by_station = station_drive === 1'b1;
    last_change = changed;
    #0.5;
    if (in_frame && by_station && changed - last_fall > 40.0)
      error($sformatf("MDIO changed by the station %0.1f ns after the falling edge of MDC", changed - last_fall));
  end

  // a reset that lowers MDC cuts the frame in the same time step, so the edge is judged just after it
  always @(negedge mdc) begin
    realtime fell;
    fell = $realtime;
    #0.1;
    if (in_frame && (fell - last_rise < 239.0 || fell - last_rise > 241.0))
      error($sformatf("MDC high for %0.3f ns, 240 ns expected", fell - last_rise));
    last_fall = fell;
    if (in_frame && bit_index == 64) begin
      in_frame = 1'b0;
      current.last_fall = fell;
      transactions.push_back(current);
    end
  end

  always @(posedge mdc) begin
    logic sampled;
    sampled = mdio;
    rising_edges++;
    if (phy_rst_n !== 1'b1)
      error("MDC rises while phy_rst_n is low");
    if (!in_frame) begin
      in_frame = 1'b1;
      bit_index = 0;
      current.read = 1'b0;
      current.phy = '0;
      current.register = '0;
      current.turnaround = '0;
      current.data = '0;
      current.answered = 1'b0;
      current.cut = 1'b0;
      current.last_fall = 0.0;
      current.errors = 0;
      current.first_rise = $realtime;
    end else begin
      if ($realtime - last_rise < 479.0 || $realtime - last_rise > 481.0)
        error($sformatf("MDC period %0.3f ns, 480 ns expected", $realtime - last_rise));
      if ($realtime - last_fall < 239.0 || $realtime - last_fall > 241.0)
        error($sformatf("MDC low for %0.3f ns, 240 ns expected", $realtime - last_fall));
    end
    last_rise = $realtime;
    if ($realtime - last_change < 10.0 && !(bit_index > 46 && current.read))
      error($sformatf("MDIO changed %0.1f ns before the rising edge of MDC", $realtime - last_change));
    frame_bits[63 - bit_index] = sampled;
    take_bit(bit_index, sampled);
    bit_index++;
  end

  task automatic take_bit(input int index, input logic sampled);
    int phy_index;
    if (index < 32 && sampled !== 1'b1) begin
      error($sformatf("preamble bit %0d is %b", index, sampled));
      current.errors++;
    end
    if (index == 33 && frame_bits[31:30] !== 2'b01) begin
      error($sformatf("start of frame %b, 01 expected", frame_bits[31:30]));
      current.errors++;
    end
    if (index == 35) begin
      if (frame_bits[29:28] === 2'b10)
        current.read = 1'b1;
      else if (frame_bits[29:28] !== 2'b01) begin
        error($sformatf("operation %b", frame_bits[29:28]));
        current.errors++;
      end
    end
    if (index == 40)
      current.phy = frame_bits[27:23];
    if (index == 45) begin
      current.register = frame_bits[22:18];
      phy_index = index_of(current.phy);
      if (current.read && phy_index >= 0 && phy_rst_n === 1'b1) begin
        current.answered = 1'b1;
        fork
          answer(registers[phy_index][current.register]);
        join_none
      end
    end
    if (index == 46 && current.read && station_drive !== 1'b0) begin
      error("the station drives MDIO in the first turnaround bit of a read");
      current.errors++;
    end
    if (index == 47) begin
      current.turnaround = frame_bits[17:16];
      if (!current.read && frame_bits[17:16] !== 2'b10) begin
        error($sformatf("write turnaround %b, 10 expected", frame_bits[17:16]));
        current.errors++;
      end
    end
    if (index > 46 && current.read && station_drive !== 1'b0) begin
      error($sformatf("the station drives MDIO in bit %0d of a read", index));
      current.errors++;
    end
    if (index == 63) begin
      current.data = {frame_bits[15:1], sampled};
      phy_index = index_of(current.phy);
      if (!current.read && phy_index >= 0 && !read_only(current.register))
        registers[phy_index][current.register] = current.data;
    end
  endtask

  // turnaround zero after the rising edge of bit 46, data bits after the next sixteen, released after the last
  task automatic answer(input logic [15:0] data);
    logic [16:0] bits = {1'b0, data};
    real         delay = read_delay_ns;
    for (int b = 16; b >= -1; b--) begin
      @(posedge mdc);
      #(delay);
      if (phy_rst_n !== 1'b1)
        return;
      drive = b >= 0;
      value = b >= 0 ? bits[b] : 1'b1;
    end
  endtask

endmodule
