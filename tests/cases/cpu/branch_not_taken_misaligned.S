#include "program.h"

  begin
  li32 x20, DATA
  li32 x21, BUS
  li x5, 0x55
  sw x5, 0(x20)
  bne x0, x0, .+10
  save
  ebreak
  li x6, 0xbad
  sw x6, 4(x20)
  end
