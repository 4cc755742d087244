read_slang -DSYNTHESIS rtl/rpd_regs_pkg.sv rtl/rpd_pkg.sv rtl/sys/gray_pkg.sv rtl/sys/reset_sync.sv rtl/sys/clear_sync.sv rtl/wrap/rpd_ram_1r1w.sv rtl/mac/rgmii_rx.sv rtl/mac/rgmii_rx_cal.sv rtl/mac/rx_bridge.sv rtl/parser/sample_time_convert.sv rtl/sys/reg_slave.sv rtl/parser/payload_parser.sv flow/ooc/mac_rx.sv --top mac_rx
synth_ecp5 -top mac_rx -nowidelut
stat
