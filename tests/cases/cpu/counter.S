#include "program.h"

  begin
  li32 x20, BUS
  li x1, 0
  li x2, 300
  li x4, 0
1:
  sw x1, 0x40(x20)
  lw x3, 0x40(x20)
  add x4, x4, x3
  addi x1, x1, 1
  bne x1, x2, 1b
  sw x4, 0x44(x20)
  end
