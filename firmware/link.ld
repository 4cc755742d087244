OUTPUT_ARCH(riscv)
ENTRY(_start)

MEMORY
{
  ram (rwx) : ORIGIN = 0x00000000, LENGTH = 32K
}

STACK_BYTES = 4K;

SECTIONS
{
  .text : { *(.text.start) *(.text .text.*) } > ram
  .rodata : { *(.rodata .rodata.* .srodata .srodata.*) } > ram
  .data : { *(.data .data.* .sdata .sdata.*) } > ram
  .bss (NOLOAD) : {
    __bss_start = .;
    *(.bss .bss.* .sbss .sbss.* COMMON)
    . = ALIGN(4);
    __bss_end = .;
  } > ram
  __stack_top = ORIGIN(ram) + LENGTH(ram);
}

/* the memory is not reloaded at reset, so a restart would see written data from the last run */
ASSERT(SIZEOF(.data) == 0, "initialized writable data in the image")
ASSERT(__bss_end + STACK_BYTES <= __stack_top, "image and stack exceed the 32 KB memory")
