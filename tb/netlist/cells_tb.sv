`timescale 1ns/1ps

module cells_tb;

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;

  always #5.0 write_clk = !write_clk;
  always #3.7 read_clk = !read_clk;

  logic               write_enable, read_enable, rom_enable, port_read, a_enable, b_enable;
  logic [8:0]         write_addr, read_addr;
  logic [35:0]        write_data;
  logic [3:0]         port_write;
  logic [12:0]        port_addr;
  logic [31:0]        port_wdata;
  logic signed [17:0] a, b;
  logic signed [24:0] wide_a;
  logic signed [17:0] wide_b;

  // index 0 is the RTL, index 1 the netlist
  logic [35:0]        read_data [2];
  logic [35:0]        rom_data [2];
  logic [31:0]        port_rdata [2];
  logic [31:0]        small_rdata [2];
  logic signed [35:0] product_tap [2];
  logic signed [35:0] product_full [2];
  logic signed [35:0] product_bare [2];
  logic signed [42:0] wide_product [2];

  cells_top rtl (
    .write_clk, .read_clk, .write_enable, .read_enable, .rom_enable, .write_addr, .read_addr, .write_data,
    .read_data(read_data[0]), .rom_data(rom_data[0]), .port_read, .port_write, .port_addr, .port_wdata,
    .port_rdata(port_rdata[0]), .small_rdata(small_rdata[0]), .a_enable, .b_enable, .a, .b, .product_tap(product_tap[0]),
    .product_full(product_full[0]), .product_bare(product_bare[0]), .wide_a, .wide_b, .wide_product(wide_product[0])
  );

  cells_top_netlist netlist (
    .write_clk, .read_clk, .write_enable, .read_enable, .rom_enable, .write_addr, .read_addr, .write_data,
    .read_data(read_data[1]), .rom_data(rom_data[1]), .port_read, .port_write, .port_addr, .port_wdata,
    .port_rdata(port_rdata[1]), .small_rdata(small_rdata[1]), .a_enable, .b_enable, .a, .b, .product_tap(product_tap[1]),
    .product_full(product_full[1]), .product_bare(product_bare[1]), .wide_a, .wide_b, .wide_product(wide_product[1])
  );

  int compared = 0;
  int nonzero = 0;
  int differ = 0;

  task automatic compare(input string what, input logic [63:0] rtl_value, input logic [63:0] netlist_value);
    compared++;
    if (rtl_value != '0)
      nonzero++;
    if (rtl_value !== netlist_value) begin
      differ++;
      if (differ <= 10)
        $display("ERROR [%0t] %s: netlist %h, RTL %h", $realtime, what, netlist_value, rtl_value);
    end
  endtask

  // outputs are compared half a cycle after their clock edge
  always @(negedge write_clk) begin
    compare("single-port RAM", 64'(port_rdata[0]), 64'(port_rdata[1]));
    compare("small single-port RAM", 64'(small_rdata[0]), 64'(small_rdata[1]));
    compare("multiplier as tap", 64'(product_tap[0]), 64'(product_tap[1]));
    compare("multiplier, all registers", 64'(product_full[0]), 64'(product_full[1]));
    compare("multiplier, no register", 64'(product_bare[0]), 64'(product_bare[1]));
    compare("inferred multiplier", 64'(wide_product[0]), 64'(wide_product[1]));
  end

  always @(negedge read_clk) begin
    compare("two-clock RAM", 64'(read_data[0]), 64'(read_data[1]));
    compare("ROM", 64'(rom_data[0]), 64'(rom_data[1]));
  end

  // stimulus, with addresses folded onto a few rows half of the time to make reads hit writes
  initial begin
    {write_enable, port_read, a_enable, b_enable, write_addr, write_data, port_write, port_addr, port_wdata} = '0;
    {a, b, wide_a, wide_b} = '0;
    repeat (20000) begin
      @(posedge write_clk);
      #0.5;
      write_enable = 1'($urandom);
      write_addr = 9'($urandom_range(0, 63));
      write_data = {$urandom, $urandom};
      port_write = $urandom_range(0, 3) == 0 ? 4'($urandom) : 4'd0;
      port_read = 1'($urandom);
      port_addr = 13'($urandom);
      if ($urandom_range(0, 1) == 0)
        port_addr[12:6] = '0;
      port_wdata = $urandom;
      a_enable = 1'($urandom);
      b_enable = 1'($urandom);
      a = 18'($urandom);
      b = 18'($urandom);
      wide_a = 25'($urandom);
      wide_b = 18'($urandom);
    end
    $display("checked: %0d cell outputs against the RTL, %0d non-zero, %0d differ", compared, nonzero, differ);
    if (differ == 0 && nonzero > compared / 2)
      $display("PASS cells");
    else
      $display("FAIL cells");
    $finish;
  end

  initial begin
    {read_enable, rom_enable, read_addr} = '0;
    forever begin
      @(posedge read_clk);
      #0.3;
      read_enable = 1'($urandom);
      rom_enable = 1'($urandom);
      read_addr = 9'($urandom);
      if ($urandom_range(0, 1) == 0)
        read_addr[8:6] = '0;
    end
  end

endmodule
