ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/ingress/sched
SEED  ?= 1
ARGS  ?=

SOURCES = $(ROOT)/rtl/rpd_pkg.sv \
          $(ROOT)/rtl/wrap/rpd_ram_1r1w.sv \
          $(ROOT)/rtl/queue/queue_crossing.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/queue/symbol_queue.sv \
          $(ROOT)/rtl/sched/launch_scheduler.sv \
          tb_sched.sv

test: $(BUILD)/Vtb_sched
	$(BUILD)/Vtb_sched +verilator+seed+$(SEED) $(ARGS) | tee $(BUILD)/test.log
	! grep -q "%Error\|Assertion failed" $(BUILD)/test.log
	grep -q " 0 failed" $(BUILD)/test.log

$(BUILD)/Vtb_sched: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY --top-module tb_sched \
	  -Mdir $(BUILD)/obj $(SOURCES) -o $(BUILD)/Vtb_sched

.PHONY: test
