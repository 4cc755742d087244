#include "program.h"

  # taken adds 1, fall-through adds 16, so every outcome leaves its own count
  .macro both op, a, b
  \op \a, \b, 1f
  addi x9, x9, 16
  j 2f
1:
  addi x9, x9, 1
2:
  slli x9, x9, 1
  .endm

  begin
  outputs
  li x1, -1
  li x2, 1
  li32 x3, 0x80000000
  li x9, 0

  both beq, x2, x2
  both beq, x1, x2
  both bne, x1, x2
  both bne, x0, x0
  out x9
  li x9, 0
  both blt, x1, x2
  both blt, x2, x1
  both blt, x2, x2
  both blt, x3, x0
  both bge, x2, x1
  both bge, x1, x2
  both bge, x2, x2
  both bge, x0, x3
  out x9
  li x9, 0
  both bltu, x2, x1
  both bltu, x1, x2
  both bltu, x2, x2
  both bltu, x0, x3
  both bgeu, x1, x2
  both bgeu, x2, x1
  both bgeu, x2, x2
  both bgeu, x0, x3
  out x9

  # backward branch loop with a dependent compare
  li x4, 10
  li x5, 0
3:
  add x5, x5, x4
  addi x4, x4, -1
  bnez x4, 3b
  out x5

  # branch on a value loaded just before
  sw x2, 0x100(x28)
  lw x6, 0x100(x28)
  li x7, 0
  beqz x6, 4f
  li x7, 5
4:
  out x7
  end
