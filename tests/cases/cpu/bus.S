#include "program.h"

  begin
  outputs
  li32 x20, BUS

  # reads of words the bus slave has not been written
  lw x1, 0(x20)
  out x1
  lw x2, 0x104(x20)
  addi x2, x2, 1
  out x2

  # writes, read back at once and later
  li32 x3, 0x0badcafe
  sw x3, 0x10(x20)
  lw x4, 0x10(x20)
  out x4
  sw x4, 0x14(x20)
  sw x3, 0x18(x20)
  lw x5, 0x14(x20)
  lw x6, 0x18(x20)
  xor x7, x5, x6
  out x7

  # the top of the bus address range
  li32 x21, BUS + 0xfffc
  lw x8, 0(x21)
  out x8
  sw x8, -4(x21)
  lw x9, -4(x21)
  out x9

  # bus and memory accesses back to back
  sw x3, 0(x28)
  lw x10, 0(x20)
  lw x11, 0(x28)
  sw x10, 0x20(x20)
  sw x11, 0x24(x20)
  out x10
  out x11
  lw x12, 0x8(x20)
  lw x12, 0xc(x20)
  out x12

  # bus loads into x0 still take place
  lw x0, 0x30(x20)
  end
