#include "program.h"

  .macro all_m a, b
  mul x9, \a, \b
  out x9
  mulh x9, \a, \b
  out x9
  mulhsu x9, \a, \b
  out x9
  mulhu x9, \a, \b
  out x9
  div x9, \a, \b
  out x9
  divu x9, \a, \b
  out x9
  rem x9, \a, \b
  out x9
  remu x9, \a, \b
  out x9
  .endm

  begin
  outputs
  li32 x1, 0x80000000
  li32 x2, 0x7fffffff
  li x3, -1
  li x4, 1
  li x5, -7
  li x6, 3
  li32 x7, 0xdeadbeef
  li32 x8, 0x12345678

  # division by zero and signed overflow
  all_m x1, x0
  all_m x5, x0
  all_m x0, x0
  all_m x1, x3
  all_m x3, x3

  # operand signs
  all_m x5, x6
  all_m x6, x5
  all_m x5, x5
  all_m x7, x8
  all_m x8, x7
  all_m x2, x2
  all_m x1, x1
  all_m x1, x2
  all_m x3, x1
  all_m x2, x4

  # results used at once, and rd equal to a source
  mul x10, x7, x8
  mulhu x11, x10, x10
  div x12, x11, x6
  rem x6, x12, x6
  div x5, x5, x5
  out x10
  out x11
  out x12
  out x6
  out x5
  end
