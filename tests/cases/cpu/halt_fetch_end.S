#include "program.h"

  # two instructions written at the top of memory run into its end
  begin
  li32 x7, 0x7ff8
  li32 x8, 0x00138393
  sw x8, 0(x7)
  sw x8, 4(x7)
  save
  jr x7
  end
