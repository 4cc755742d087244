ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/timing-rtl/dpll
JOBS  ?= 3

SOURCES = $(ROOT)/rtl/rpd_pkg.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/timing/ptp_clock.sv \
          $(ROOT)/rtl/timing/dpll_mul.sv \
          $(ROOT)/rtl/timing/dpll_div.sv \
          $(ROOT)/rtl/sys/reset_sync.sv \
          $(ROOT)/rtl/timing/capture_latch.sv \
          $(ROOT)/rtl/timing/dpll.sv \
          $(ROOT)/rtl/timing/dac_timebase.sv \
          tb_dpll.sv

# second run with tx_clk 3.5 ns later, so that no tx_clk edge meets a sys_clk edge
test: $(BUILD)/Vtb_dpll
	$(BUILD)/Vtb_dpll | tee $(BUILD)/test.log
	grep -q " 0 failed" $(BUILD)/test.log
	$(BUILD)/Vtb_dpll +tx_skew=3.5 > $(BUILD)/test_skew.log
	grep -E "FAIL|passed" $(BUILD)/test_skew.log
	grep -q " 0 failed" $(BUILD)/test_skew.log

$(BUILD)/Vtb_dpll: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY --top-module tb_dpll \
	  -Mdir $(BUILD)/obj $(SOURCES) -o $(BUILD)/Vtb_dpll

.PHONY: test

# replay of the same captures through the C++ model of the DPLL
MODEL = $(ROOT)/model

model: $(BUILD)/Vtb_dpll $(BUILD)/replay_model
	$(BUILD)/Vtb_dpll +trace=$(BUILD)/trace.txt > $(BUILD)/test.log
	$(BUILD)/replay_model 500 $(BUILD)/trace.txt | tee $(BUILD)/model.log
	grep -q " 0 failed" $(BUILD)/model.log

$(BUILD)/replay_model: replay_model.cpp $(MODEL)/src/dpll.cpp $(MODEL)/src/types.cpp $(MODEL)/src/ptp_clock.cpp $(MODEL)/src/timebase.cpp
	mkdir -p $(BUILD)
	g++ -std=c++17 -O2 -I$(MODEL)/include -o $@ $^

.PHONY: model
