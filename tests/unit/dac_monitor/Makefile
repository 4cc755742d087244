ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/timing-rtl/dac_monitor

SOURCES = $(ROOT)/rtl/sys/reset_sync.sv \
          $(ROOT)/rtl/sys/reset_ctrl.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/timing/dac_monitor.sv \
          tb_dac_monitor.sv

test: $(BUILD)/Vtb_dac_monitor
	$(BUILD)/Vtb_dac_monitor | tee $(BUILD)/test.log
	grep -q " 0 failed" $(BUILD)/test.log

$(BUILD)/Vtb_dac_monitor: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY --top-module tb_dac_monitor \
	  -Mdir $(BUILD)/obj $(SOURCES) -o $(BUILD)/Vtb_dac_monitor

.PHONY: test
