read_slang -DSYNTHESIS rtl/rpd_regs_pkg.sv rtl/usb/usb_pkg.sv rtl/sys/gray_pkg.sv rtl/sys/reset_sync.sv rtl/sys/clear_sync.sv rtl/wrap/rpd_ram_1r1w.sv rtl/sys/async_fifo.sv rtl/usb/usb_port.sv rtl/usb/usb_master.sv rtl/usb/usb_bridge.sv --top usb_bridge
synth_ecp5 -top usb_bridge -nowidelut
stat
setattr -unset syn_useioff t:TRELLIS_FF
