read_slang -DSYNTHESIS rtl/rpd_regs_pkg.sv rtl/sys/gray_pkg.sv rtl/sys/reset_sync.sv rtl/sys/clear_sync.sv rtl/wrap/rpd_ram_1r1w.sv flow/ooc/rpd_oddr_fabric.sv rtl/mac/tx_bridge.sv rtl/mac/rgmii_tx.sv rtl/mac/mdio_master.sv rtl/sys/reg_slave.sv rtl/mac/mac_tx.sv --top mac_tx
synth_ecp5 -top mac_tx -nowidelut
stat
