read_slang -DSYNTHESIS rtl/rpd_regs_pkg.sv rtl/rpd_pkg.sv rtl/sys/reset_sync.sv rtl/sys/clear_sync.sv rtl/sys/reg_slave.sv rtl/wrap/rpd_ram_1r1w.sv flow/ooc/rpd_oddr_fabric.sv rtl/sys/gray_pkg.sv rtl/sys/async_fifo.sv rtl/trace/sdram_ctrl.sv rtl/trace/trace_scheduler.sv rtl/trace/trace_unit.sv --top trace_unit
synth_ecp5 -top trace_unit -nowidelut
stat
setattr -unset syn_useioff t:TRELLIS_FF
