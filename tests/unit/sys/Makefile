BUILD ?= $(ROOT)/build/timing-rtl/sys
TOP    = tb_sys

SOURCES = $(ROOT)/rtl/rpd_regs_pkg.sv \
          $(ROOT)/rtl/sys/regbus.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/sys/sysregs.sv \
          $(ROOT)/rtl/timing/ptp_clock.sv \
          tb_sys.sv

include ../common/bench.mk
