read_slang -DSYNTHESIS rtl/rpd_pkg.sv rtl/wrap/rpd_ram_1r1w.sv rtl/sys/reg_slave.sv rtl/queue/queue_crossing.sv rtl/queue/symbol_queue.sv rtl/sched/launch_scheduler.sv flow/ooc/port_sched.sv --top port_sched
synth_ecp5 -top port_sched -nowidelut
stat
