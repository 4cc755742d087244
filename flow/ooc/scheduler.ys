read_slang -DSYNTHESIS rtl/rpd_pkg.sv rtl/sched/launch_scheduler.sv --top launch_scheduler
synth_ecp5 -top launch_scheduler -nowidelut
stat
