#include "program.h"

  begin
  li32 x20, DATA
  li32 x21, BUS
  li x5, 0x55
  sw x5, 0(x20)
  la x7, 1f
  addi x7, x7, 2
  save
  jalr x1, 0(x7)
1:
  nop
  li x6, 0xbad
  sw x6, 4(x20)
  end
