read_slang -DSYNTHESIS rtl/rpd_regs_pkg.sv rtl/resampler/resampler_pkg.sv rtl/rpd_pkg.sv rtl/wrap/ecp5_cells.sv rtl/wrap/rpd_ram_1r1w.sv rtl/wrap/rpd_rom.sv rtl/wrap/rpd_mult18.sv rtl/sys/reg_slave.sv rtl/queue/queue_crossing.sv rtl/sys/clear_sync.sv rtl/queue/symbol_queue.sv rtl/sched/launch_scheduler.sv rtl/resampler/resampler_coeff.sv rtl/resampler/resampler_tap.sv rtl/resampler/resampler.sv rtl/rpd_port.sv flow/ooc/port_sched.sv --top port_sched
synth_ecp5 -top port_sched -nowidelut
stat
