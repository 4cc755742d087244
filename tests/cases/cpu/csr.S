#include "program.h"

  begin
  outputs

  # instret counts the instructions retired before the reading one
  csrread x1, CSR_INSTRET
  nop
  nop
  nop
  csrread x2, CSR_INSTRET
  sub x3, x2, x1
  out x3
  csrread x4, CSR_INSTRETH
  out x4

  # the cycle count rises by at least one per instruction
  csrread x5, CSR_CYCLE
  li x6, 20
1:
  addi x6, x6, -1
  bnez x6, 1b
  csrread x7, CSR_CYCLE
  sub x8, x7, x5
  sltiu x9, x8, 41
  out x9
  csrread x10, CSR_CYCLEH
  out x10

  # csrrs and csrrc with x0 and the immediate forms with zero only read
  csr 3, x11, x0, CSR_INSTRET
  csr 6, x12, x0, CSR_INSTRET
  csr 7, x13, x0, CSR_INSTRET
  sub x14, x13, x11
  out x14

  # fence is a no-op
  li x15, 3
  fence
  fence rw, rw
  addi x15, x15, 1
  out x15

  # raw cycle counts differ from run to run
  li x5, 0
  li x7, 0
  li x8, 0
  end
