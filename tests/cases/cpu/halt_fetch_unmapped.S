#include "program.h"

  begin
  li32 x7, 0x8000
  li x5, 0x55
  save
  jalr x1, 0(x7)
  li x6, 0xbad
  end
