read_slang -DSYNTHESIS rtl/rpd_regs_pkg.sv rtl/rpd_pkg.sv rtl/wrap/rpd_ram_1r1w.sv rtl/sys/reg_slave.sv rtl/queue/queue_crossing.sv rtl/sys/clear_sync.sv rtl/queue/symbol_queue.sv --top symbol_queue
synth_ecp5 -top symbol_queue -nowidelut
stat
