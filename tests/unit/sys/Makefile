ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/timing-rtl/sys

SOURCES = $(ROOT)/rtl/sys/regbus.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/sys/sysregs.sv \
          $(ROOT)/rtl/timing/ptp_clock.sv \
          tb_sys.sv

test: $(BUILD)/Vtb_sys
	$(BUILD)/Vtb_sys | tee $(BUILD)/test.log
	grep -q " 0 failed" $(BUILD)/test.log

$(BUILD)/Vtb_sys: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY --top-module tb_sys \
	  -Mdir $(BUILD)/obj $(SOURCES) -o $(BUILD)/Vtb_sys

.PHONY: test
