#include "program.h"

  begin
  outputs

  # link values
  jal x1, 1f
0:
  j 9f
1:
  la x2, 0b
  sub x3, x1, x2
  out x3

  # jalr clears bit 0 of the target
  la x4, 2f
  addi x4, x4, 1
  jalr x5, 0(x4)
  li x6, 1
  j 9f
2:
  la x7, 2b
  out x5
  sub x8, x5, x7
  out x8

  # negative offset, rd equal to rs1
  la x10, 3f
  addi x10, x10, 8
  jalr x10, -8(x10)
  j 9f
3:
  la x11, 3b
  sub x12, x10, x11
  out x12

  # jal backward and a call and return
  j 5f
4:
  addi x13, x13, 7
  ret
5:
  li x13, 0
  call 4b
  call 4b
  out x13

  # jalr from a register loaded from memory
  la x14, 6f
  sw x14, 0x80(x28)
  lw x15, 0x80(x28)
  jalr x16, 1(x15)
  j 9f
6:
  li x17, 0x6a
  out x17
  end

9:
  li x18, 0xbad
  out x18
  end
