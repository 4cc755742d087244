OUTPUT_ARCH(riscv)
ENTRY(_start)

MEMORY
{
  ram (rwx) : ORIGIN = 0x00000000, LENGTH = 16K
}

SECTIONS
{
  .text : { *(.text.init) *(.text .text.*) } > ram
  .data : { *(.rodata .rodata.* .data .data.* .sdata .sdata.*) } > ram
  .data_region 0x2000 (NOLOAD) : { *(.bss .bss.* .sbss .sbss.*) } > ram
}
