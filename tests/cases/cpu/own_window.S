#include "program.h"

  begin
  outputs
  li32 x20, BUS + 0x0c00

  # status and program counter as the core sees them
  lw x1, 4(x20)
  out x1
here:
  lw x2, 8(x20)
  la x3, here
  sub x3, x2, x3
  out x3

  # MEM_ADDR is stored while running, MEM_DATA reads zero and ignores writes
  li x4, 0x1237
  sw x4, 0xc(x20)
  lw x5, 0xc(x20)
  out x5
  lw x6, 0x10(x20)
  out x6
  sw x4, 0x10(x20)
  lw x7, 0xc(x20)
  out x7

  # the core holds itself
  li x8, 1
  save
  sw x8, 0(x20)
  li x9, 0xbad
  end
