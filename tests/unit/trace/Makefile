ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/trace/unit
SEED  ?= 1

RTL = $(ROOT)/rtl/rpd_pkg.sv \
      $(ROOT)/rtl/sys/gray_pkg.sv \
      $(ROOT)/rtl/sys/reg_slave.sv \
      $(ROOT)/rtl/sys/reset_sync.sv \
      $(ROOT)/rtl/sys/async_fifo.sv \
      $(ROOT)/rtl/wrap/rpd_ram_1r1w.sv \
      $(ROOT)/rtl/wrap/rpd_oddr.sv \
      $(wildcard $(ROOT)/rtl/trace/*.sv)

SOURCES = $(RTL) $(ROOT)/tb/sdram_model.sv tb_trace.sv

all: model-check test

test: $(BUILD)/Vtb_trace
	$(BUILD)/Vtb_trace +verilator+seed+$(SEED) > $(BUILD)/test.log 2>&1; tail -4 $(BUILD)/test.log
	! grep -q "%Error\|Assertion failed\|^ERROR" $(BUILD)/test.log
	grep -q " 0 failed" $(BUILD)/test.log

# the whole sample area at 25 MS/s, 0.315 s of simulated time, outside CI
full: $(BUILD)/Vtb_trace
	$(BUILD)/Vtb_trace +verilator+seed+$(SEED) +full > $(BUILD)/full.log 2>&1; tail -6 $(BUILD)/full.log
	! grep -q "%Error\|Assertion failed\|^ERROR" $(BUILD)/full.log
	grep -q " 0 failed" $(BUILD)/full.log

$(BUILD)/Vtb_trace: $(SOURCES) tb_trace_cases.svh
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
	  -Wno-ZERODLY -Wno-MULTIDRIVEN --top-module tb_trace -Mdir $(BUILD)/obj $(SOURCES) -o $(BUILD)/Vtb_trace \
	  > $(BUILD)/build.log 2>&1 || { grep -A3 "%Error" $(BUILD)/build.log | head -30; exit 1; }

# the SDRAM model on legal traffic, then once per rule with one violation, which must stop it with its message
VIOLATIONS = power_up:power-up first_command:PRECHARGE.ALL no_mode:before.initialization cas_latency:CAS.latency \
  burst_length:burst.length mode_reserved:reserved trcd:tRCD trp:tRP trc:tRC tras:tRAS.needs tras_max:tRAS.maximum \
  twr:tWR trrd:tRRD trfc:tRFC tmrd:tMRD open_bank:open.bank closed_bank:closed.bank \
  page_auto_precharge:full-page refresh_open:REFRESH.with contention:DQ.driven undriven_write:not.driven \
  refresh_rate:refreshes.owed refresh_window:refreshed clock_period:clock.period cke_low:CKE.low

model-check: $(BUILD)/model/Vtb_sdram_model
	$(BUILD)/model/Vtb_sdram_model > $(BUILD)/model/legal.log 2>&1; grep "legal traffic\|efficiency" $(BUILD)/model/legal.log
	grep -q "^PASS sdram model legal traffic" $(BUILD)/model/legal.log
	! grep -q "ERROR" $(BUILD)/model/legal.log
	missed=0; for entry in $(VIOLATIONS); do name=$${entry%%:*}; message=$$(echo $${entry#*:} | tr . ' '); \
	  $(BUILD)/model/Vtb_sdram_model +violation=$$name > $(BUILD)/model/$$name.log 2>&1; \
	  if grep -q "^ERROR.*$$message" $(BUILD)/model/$$name.log; then echo "caught $$name"; \
	  else echo "MISSED $$name"; missed=$$((missed + 1)); fi; done; \
	  echo "$$missed violations missed"; test $$missed -eq 0

$(BUILD)/model/Vtb_sdram_model: $(ROOT)/tb/sdram_model.sv tb_sdram_model.sv
	mkdir -p $(BUILD)/model
	verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
	  -Wno-ZERODLY --top-module tb_sdram_model -Mdir $(BUILD)/model/obj $^ -o $(BUILD)/model/Vtb_sdram_model \
	  > $(BUILD)/model/build.log 2>&1 || { grep -A3 "%Error" $(BUILD)/model/build.log | head -30; exit 1; }

.PHONY: all test full model-check
