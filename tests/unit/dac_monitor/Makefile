BUILD ?= $(ROOT)/build/timing-rtl/dac_monitor
TOP    = tb_dac_monitor

SOURCES = $(ROOT)/rtl/rpd_regs_pkg.sv \
          $(ROOT)/rtl/sys/reset_sync.sv $(ROOT)/rtl/sys/clear_sync.sv \
          $(ROOT)/rtl/sys/reset_ctrl.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/timing/dac_monitor.sv \
          tb_dac_monitor.sv

include ../common/bench.mk
