BUILD ?= $(ROOT)/build/unit-ptp_clock
TOP    = tb_ptp_clock

SOURCES = $(ROOT)/rtl/sys/regbus.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/timing/ptp_clock.sv \
          tb_ptp_clock.sv

include ../common/bench.mk

# each planted fault in a copy of the 1588 clock must fail a named check
mutants:
	sh mutate.sh $(BUILD)/mutants

.PHONY: mutants
