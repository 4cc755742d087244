#include "program.h"

  begin
  outputs
  li x5, 123
  sw x5, 0x40(x28)

  # x0 never changes, and a write to it has no other effect
  addi x0, x0, 5
  out x0
  lui x0, 0x12345
  out x0
  auipc x0, 1
  out x0
  add x0, x5, x5
  add x6, x0, x0
  out x6
  lw x0, 0x40(x28)
  out x0
  jal x0, 1f
  li x6, 99
1:
  out x6
  la x7, 2f
  jalr x0, 0(x7)
  li x6, 77
2:
  out x6
  mul x0, x5, x5
  out x0
  div x0, x5, x5
  out x0
  csrread x0, CSR_INSTRET
  out x0
  sltu x6, x0, x5
  out x6
  end
