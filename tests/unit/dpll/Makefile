BUILD ?= $(ROOT)/build/timing-rtl/dpll
JOBS  ?= 3
TOP    = tb_dpll

SOURCES = $(ROOT)/rtl/rpd_regs_pkg.sv \
          $(ROOT)/rtl/rpd_pkg.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/timing/ptp_clock.sv \
          $(ROOT)/rtl/timing/dpll_mul.sv \
          $(ROOT)/rtl/timing/dpll_div.sv \
          $(ROOT)/rtl/sys/reset_sync.sv \
          $(ROOT)/rtl/sys/clear_sync.sv \
          $(ROOT)/rtl/wrap/rpd_delay_cell.sv $(ROOT)/rtl/timing/capture_latch.sv \
          $(ROOT)/rtl/timing/dpll.sv \
          $(ROOT)/rtl/timing/dac_timebase.sv \
          tb_dpll.sv

VERILATOR_JOBS = $(JOBS)

# second run with tx_clk 3.5 ns later, so that no tx_clk edge meets a sys_clk edge
define test_runs
$(call run,test.log)
$(SIMULATOR) +tx_skew=3.5 > $(BUILD)/test_skew.log
grep -E "FAIL|passed" $(BUILD)/test_skew.log
grep -q " 0 failed" $(BUILD)/test_skew.log
endef

include ../common/bench.mk

# replay of the same captures through the C++ model of the DPLL
MODEL = $(ROOT)/model

model: $(SIMULATOR) $(BUILD)/replay_model
	$(SIMULATOR) +trace=$(BUILD)/trace.txt > $(BUILD)/test.log
	$(BUILD)/replay_model 500 $(BUILD)/trace.txt | tee $(BUILD)/model.log
	grep -q " 0 failed" $(BUILD)/model.log

$(BUILD)/replay_model: replay_model.cpp $(MODEL)/src/dpll.cpp $(MODEL)/src/types.cpp $(MODEL)/src/ptp_clock.cpp $(MODEL)/src/timebase.cpp
	mkdir -p $(BUILD)
	g++ -std=c++17 -O2 -I$(MODEL)/include -o $@ $^

.PHONY: model
