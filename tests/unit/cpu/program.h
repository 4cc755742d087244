#define SIGNATURE 0x100
#define DATA      0x2000
#define BUS       0x80000000

  .macro begin
  .section .text.init, "ax"
  .globl _start
_start:
  j 900f
  .org SIGNATURE
  .space 128
  .org 0x200
900:
  # the register file keeps its contents through a reset or HOLD
  .irp n,1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,27,28,29,30,31
  li x\n, 0
  .endr
  .endm

  .macro save
  .irp n,1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,27,28,29,30,31
  sw x\n, (SIGNATURE + 4 * \n)(x0)
  .endr
  .endm

  .macro end
  save
  ebreak
  .endm

  .macro li32 reg, value
  lui \reg, %hi(\value)
  addi \reg, \reg, %lo(\value)
  .endm

  .macro out reg
  sw \reg, 0(x28)
  addi x28, x28, 4
  .endm

  .macro outputs
  li32 x28, DATA
  .endm

#define CSR_CYCLE    0xc00
#define CSR_TIME     0xc01
#define CSR_INSTRET  0xc02
#define CSR_CYCLEH   0xc80
#define CSR_INSTRETH 0xc82

  # -march=rv32im has no Zicsr, so CSR instructions are written as raw encodings
  .macro csr funct3, rd, rs1, number
  .insn i 0x73, \funct3, \rd, \rs1, (((\number) + 2048) & 4095) - 2048
  .endm

  .macro csrread rd, number
  csr 2, \rd, x0, \number
  .endm
