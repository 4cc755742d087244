BUILD ?= $(ROOT)/build/rx_cal/rx_cal
ARGS  ?=
TOP    = tb_rx_cal

SOURCES = $(ROOT)/rtl/sys/clear_sync.sv \
          $(ROOT)/rtl/wrap/rpd_io_delay.sv \
          $(ROOT)/rtl/wrap/rpd_iddr.sv \
          $(ROOT)/rtl/mac/rgmii_rx.sv \
          $(ROOT)/rtl/mac/rgmii_rx_cal.sv \
          tb_rx_cal.sv

VERILATOR_FLAGS = --assert
RUN_ARGUMENTS   = +verilator+seed+$(SEED) $(ARGS)
RUN_ERRORS      = %Error\|Assertion failed

include ../common/bench.mk
