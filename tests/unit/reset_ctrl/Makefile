ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/timing-rtl/reset_ctrl

SOURCES = $(ROOT)/rtl/sys/reset_sync.sv \
          $(ROOT)/rtl/sys/reset_ctrl.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/sys/sysregs.sv \
          tb_reset_ctrl.sv

test: $(BUILD)/Vtb_reset_ctrl
	$(BUILD)/Vtb_reset_ctrl | tee $(BUILD)/test.log
	grep -q " 0 failed" $(BUILD)/test.log

$(BUILD)/Vtb_reset_ctrl: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
	  --top-module tb_reset_ctrl -Mdir $(BUILD)/obj $(SOURCES) -o $(BUILD)/Vtb_reset_ctrl

.PHONY: test
