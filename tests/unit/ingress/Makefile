ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/ingress/ingress
SEED  ?= 1
ARGS  ?=

SOURCES = $(ROOT)/rtl/rpd_pkg.sv \
          $(ROOT)/rtl/sys/gray_pkg.sv \
          $(ROOT)/rtl/sys/reset_sync.sv \
          $(ROOT)/rtl/wrap/rpd_ram_1r1w.sv \
          $(ROOT)/rtl/mac/rgmii_rx.sv \
          $(ROOT)/rtl/mac/rx_bridge.sv \
          $(ROOT)/rtl/parser/sample_time_convert.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/parser/payload_parser.sv \
          tb_ingress.sv

test: $(BUILD)/Vtb_ingress
	$(BUILD)/Vtb_ingress +verilator+seed+$(SEED) $(ARGS) | tee $(BUILD)/test.log
	! grep -q "%Error\|Assertion failed" $(BUILD)/test.log
	grep -q " 0 failed" $(BUILD)/test.log

$(BUILD)/Vtb_ingress: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY --top-module tb_ingress \
	  -Mdir $(BUILD)/obj $(SOURCES) -o $(BUILD)/Vtb_ingress

.PHONY: test
