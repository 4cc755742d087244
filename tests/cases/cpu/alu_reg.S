#include "program.h"

  begin
  outputs
  li32 x1, 0x80000000
  li32 x2, 0x7fffffff
  li x3, -1
  li x4, 1
  li x5, 31
  li x6, 32
  li x7, 33
  li32 x8, 0x12345678

  # add and sub wrap
  add x9, x2, x4
  out x9
  add x9, x1, x3
  out x9
  sub x9, x1, x4
  out x9
  sub x9, x0, x1
  out x9
  sub x9, x4, x3
  out x9

  # shifts use the low five bits of rs2
  sll x9, x8, x5
  out x9
  sll x9, x8, x6
  out x9
  sll x9, x8, x7
  out x9
  srl x9, x1, x5
  out x9
  srl x9, x3, x7
  out x9
  sra x9, x1, x5
  out x9
  sra x9, x1, x6
  out x9
  sra x9, x2, x5
  out x9
  sra x9, x8, x3
  out x9

  # comparisons, signed and unsigned
  slt x9, x1, x2
  out x9
  slt x9, x2, x1
  out x9
  slt x9, x3, x4
  out x9
  sltu x9, x3, x4
  out x9
  sltu x9, x4, x3
  out x9
  slt x9, x4, x4
  out x9
  sltu x9, x0, x4
  out x9

  # logic
  xor x9, x8, x3
  out x9
  or x9, x8, x1
  out x9
  and x9, x8, x2
  out x9
  xor x9, x8, x8
  out x9

  # back-to-back dependencies
  add x10, x8, x8
  add x10, x10, x10
  sub x11, x10, x8
  xor x12, x11, x10
  sll x12, x12, x4
  out x10
  out x11
  out x12
  end
