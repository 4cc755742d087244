#include "program.h"

  begin
  li32 x20, DATA
  li32 x21, BUS
  li x5, 0x55
  sw x5, 0(x20)
  save
  sh x5, 3(x20)
  li x6, 0xbad
  sw x6, 4(x20)
  end
