BUILD ?= $(ROOT)/build/trace/unit
TOP    = tb_trace

SOURCES = $(ROOT)/rtl/rpd_regs_pkg.sv \
          $(ROOT)/rtl/rpd_pkg.sv \
          $(ROOT)/rtl/sys/gray_pkg.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/sys/reset_sync.sv \
          $(ROOT)/rtl/sys/clear_sync.sv \
          $(ROOT)/rtl/sys/async_fifo.sv \
          $(ROOT)/rtl/wrap/rpd_ram_1r1w.sv \
          $(ROOT)/rtl/wrap/rpd_oddr.sv \
          $(wildcard $(ROOT)/rtl/trace/*.sv) \
          $(ROOT)/tb/sdram_model.sv \
          tb_trace.sv

VERILATOR_FLAGS = --assert -Wno-MULTIDRIVEN
BUILD_INPUTS    = tb_trace_cases.svh

all: model-check test

# trace_run LOG ARGUMENTS LINES: the whole log is kept, and only its last lines are shown
define trace_run
$(SIMULATOR) +verilator+seed+$(SEED) $(2) > $(BUILD)/$(1) 2>&1; tail -$(3) $(BUILD)/$(1)
! grep -q "%Error\|Assertion failed\|^ERROR" $(BUILD)/$(1)
grep -q " 0 failed" $(BUILD)/$(1)
endef

define test_runs
$(call trace_run,test.log,,4)
endef

include ../common/bench.mk

# the whole sample area at 25 MS/s, 0.315 s of simulated time, outside CI
full: $(SIMULATOR)
	$(call trace_run,full.log,+full,6)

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
	$(call verilate,tb_sdram_model,$^,$@,$(BENCH_CHECKS))

$(BUILD)/model/Vtb_sdram_model: VERILATOR_FLAGS = --assert

.PHONY: all full model-check
