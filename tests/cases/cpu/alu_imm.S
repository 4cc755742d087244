#include "program.h"

  begin
  outputs
  li32 x1, 0x80000000
  li32 x2, 0x7fffffff
  li x3, -1
  li32 x8, 0x12345678

  addi x9, x2, 1
  out x9
  addi x9, x0, -2048
  out x9
  addi x9, x0, 2047
  out x9
  addi x9, x3, -2048
  out x9

  slti x9, x3, 0
  out x9
  slti x9, x1, -1
  out x9
  slti x9, x2, -2048
  out x9
  sltiu x9, x3, -1
  out x9
  sltiu x9, x8, -1
  out x9
  sltiu x9, x0, 1
  out x9
  sltiu x9, x8, 0
  out x9

  xori x9, x8, -1
  out x9
  xori x9, x8, 0x555
  out x9
  ori x9, x8, -2048
  out x9
  andi x9, x8, -16
  out x9
  andi x9, x3, 0x7ff
  out x9

  slli x9, x8, 31
  out x9
  slli x9, x8, 0
  out x9
  srli x9, x1, 31
  out x9
  srli x9, x3, 1
  out x9
  srai x9, x1, 31
  out x9
  srai x9, x1, 1
  out x9
  srai x9, x2, 31
  out x9

  lui x9, 0xfffff
  out x9
  lui x9, 0x80000
  out x9
  lui x9, 0
  out x9
  auipc x9, 0
  out x9
  auipc x9, 0xfffff
  out x9
  auipc x9, 1
  out x9
  end
