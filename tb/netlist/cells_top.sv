`include "cells_images.svh"

module cells_top (
  input  logic               write_clk,
  input  logic               read_clk,
  input  logic               write_enable,
  input  logic               read_enable,
  input  logic               rom_enable,
  input  logic [8:0]         write_addr,
  input  logic [8:0]         read_addr,
  input  logic [35:0]        write_data,
  output logic [35:0]        read_data,
  output logic [35:0]        rom_data,
  input  logic               port_read,
  input  logic [3:0]         port_write,
  input  logic [12:0]        port_addr,
  input  logic [31:0]        port_wdata,
  output logic [31:0]        port_rdata,
  output logic [31:0]        small_rdata,
  input  logic               a_enable,
  input  logic               b_enable,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product_tap,
  output logic signed [35:0] product_full,
  output logic signed [35:0] product_bare,
  input  logic signed [24:0] wide_a,
  input  logic signed [17:0] wide_b,
  output logic signed [42:0] wide_product
);

  rpd_ram_1r1w #(
    .DEPTH(512),
    .WIDTH(36)
  ) u_ram (
    .write_clk    (write_clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  rpd_rom #(
    .DEPTH(512),
    .WIDTH(36),
    .INIT_FILE(`CELLS_ROM_IMAGE)
  ) u_rom (
    .clk         (read_clk),
    .read_enable (rom_enable),
    .read_addr   (read_addr),
    .read_data   (rom_data)
  );

  // the size of the CPU memory, which maps to 2-bit wide blocks, and a smaller one of 9 bits
  rpd_ram_1rw #(
    .DEPTH(8192),
    .WIDTH(32),
    .INIT_FILE(`CELLS_RAM_IMAGE)
  ) u_port (
    .clk          (write_clk),
    .read_enable  (port_read),
    .write_enable (port_write),
    .addr         (port_addr),
    .write_data   (port_wdata),
    .read_data    (port_rdata)
  );

  rpd_ram_1rw #(
    .DEPTH(2048),
    .WIDTH(32),
    .INIT_FILE(`CELLS_SMALL_IMAGE)
  ) u_small (
    .clk          (write_clk),
    .read_enable  (port_read),
    .write_enable (port_write),
    .addr         (port_addr[10:0]),
    .write_data   (port_wdata),
    .read_data    (small_rdata)
  );

  // register options as the resampler tap, all registers, and none
  rpd_mult18 #(
    .A_REG(1'b1), .B_REG(1'b0), .PIPELINE_REG(1'b0), .OUTPUT_REG(1'b1)
  ) u_tap (
    .clk(write_clk), .a_enable(a_enable), .b_enable(b_enable), .a(a), .b(b), .p(product_tap)
  );

  rpd_mult18 #(
    .A_REG(1'b1), .B_REG(1'b1), .PIPELINE_REG(1'b1), .OUTPUT_REG(1'b1)
  ) u_full (
    .clk(write_clk), .a_enable(a_enable), .b_enable(b_enable), .a(a), .b(b), .p(product_full)
  );

  rpd_mult18 #(
    .A_REG(1'b0), .B_REG(1'b0), .PIPELINE_REG(1'b0), .OUTPUT_REG(1'b0)
  ) u_bare (
    .clk(write_clk), .a_enable(a_enable), .b_enable(b_enable), .a(a), .b(b), .p(product_bare)
  );

  // inferred, split over several MULT18X18D by synthesis
  always_ff @(posedge write_clk)
    wide_product <= wide_a * wide_b;

endmodule
