#include "program.h"

  begin
  outputs
  li32 x20, DATA + 0x400
  li32 x1, 0x8091a2f3
  sw x1, 0(x20)
  li32 x1, 0x7f01ff80
  sw x1, 4(x20)

  # sign and zero extension at every byte and halfword offset
  lb x9, 0(x20)
  out x9
  lb x9, 1(x20)
  out x9
  lb x9, 2(x20)
  out x9
  lb x9, 3(x20)
  out x9
  lbu x9, 0(x20)
  out x9
  lbu x9, 3(x20)
  out x9
  lh x9, 0(x20)
  out x9
  lh x9, 2(x20)
  out x9
  lhu x9, 0(x20)
  out x9
  lhu x9, 2(x20)
  out x9
  lb x9, 4(x20)
  out x9
  lb x9, 7(x20)
  out x9
  lh x9, 4(x20)
  out x9
  lh x9, 6(x20)
  out x9
  lw x9, 4(x20)
  out x9

  # byte and halfword stores leave the other bytes
  li32 x2, 0xa5b6c7d8
  sb x2, 8(x20)
  sb x2, 13(x20)
  sb x2, 18(x20)
  sb x2, 23(x20)
  sh x2, 24(x20)
  sh x2, 30(x20)
  lw x9, 8(x20)
  out x9
  lw x9, 12(x20)
  out x9
  lw x9, 16(x20)
  out x9
  lw x9, 20(x20)
  out x9
  lw x9, 24(x20)
  out x9
  lw x9, 28(x20)
  out x9

  # store then load at once, and a load used by the next instruction
  li x3, 0x5a5
  sw x3, 32(x20)
  lw x4, 32(x20)
  addi x4, x4, 1
  out x4
  sb x3, 36(x20)
  lbu x5, 36(x20)
  add x5, x5, x5
  out x5
  lw x6, 0(x20)
  lw x7, 0(x20)
  xor x8, x6, x7
  out x8
  lw x10, 4(x20)
  sw x10, 40(x20)
  lw x11, 40(x20)
  out x11

  # negative offsets and the top word of memory
  addi x21, x20, 64
  sw x1, -4(x21)
  lw x9, 60(x20)
  out x9
  li32 x22, 0x7ffc
  sw x2, 0(x22)
  lw x9, 0(x22)
  out x9
  lh x9, 2(x22)
  out x9
  lbu x9, 3(x22)
  out x9
  end
