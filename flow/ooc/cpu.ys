read_slang -DSYNTHESIS rtl/rpd_regs_pkg.sv rtl/wrap/rpd_ram_1rw.sv rtl/sys/reg_slave.sv rtl/cpu/cpu_core.sv rtl/cpu/rpd_cpu.sv --top rpd_cpu
synth_ecp5 -top rpd_cpu -nowidelut
stat
