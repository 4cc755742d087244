BUILD ?= $(ROOT)/build/ingress/ingress
ARGS  ?=
TOP    = tb_ingress

SOURCES = $(ROOT)/rtl/rpd_regs_pkg.sv \
          $(ROOT)/rtl/rpd_pkg.sv \
          $(ROOT)/rtl/sys/gray_pkg.sv \
          $(ROOT)/rtl/sys/reset_sync.sv \
          $(ROOT)/rtl/sys/clear_sync.sv \
          $(ROOT)/rtl/wrap/rpd_ram_1r1w.sv \
          $(ROOT)/rtl/mac/rgmii_rx.sv \
          $(ROOT)/rtl/mac/rx_bridge.sv \
          $(ROOT)/rtl/parser/sample_time_convert.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/parser/payload_parser.sv \
          tb_ingress.sv

VERILATOR_FLAGS = --assert
RUN_ARGUMENTS   = +verilator+seed+$(SEED) $(ARGS)
RUN_ERRORS      = %Error\|Assertion failed

include ../common/bench.mk
