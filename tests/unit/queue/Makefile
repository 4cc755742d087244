ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/ingress/queue
SEED  ?= 1
ARGS  ?=

SOURCES = $(ROOT)/rtl/rpd_pkg.sv \
          $(ROOT)/rtl/wrap/rpd_ram_1r1w.sv \
          $(ROOT)/rtl/queue/queue_crossing.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/queue/symbol_queue.sv \
          tb_queue.sv

test: $(BUILD)/Vtb_queue
	$(BUILD)/Vtb_queue +verilator+seed+$(SEED) $(ARGS) | tee $(BUILD)/test.log
	! grep -q "%Error\|Assertion failed" $(BUILD)/test.log
	grep -q " 0 failed" $(BUILD)/test.log

$(BUILD)/Vtb_queue: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY --top-module tb_queue \
	  -Mdir $(BUILD)/obj $(SOURCES) -o $(BUILD)/Vtb_queue

.PHONY: test
