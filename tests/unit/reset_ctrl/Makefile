BUILD ?= $(ROOT)/build/timing-rtl/reset_ctrl
TOP    = tb_reset_ctrl

SOURCES = $(ROOT)/rtl/rpd_regs_pkg.sv \
          $(ROOT)/rtl/sys/reset_sync.sv \
          $(ROOT)/rtl/sys/clear_sync.sv \
          $(ROOT)/rtl/sys/reset_ctrl.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/sys/sysregs.sv \
          tb_reset_ctrl.sv

include ../common/bench.mk
