#include "program.h"

  begin
  li32 x7, BUS + 0x100
  save
  jr x7
  end
