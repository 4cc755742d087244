ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit-ptp_clock

SOURCES = $(ROOT)/rtl/sys/regbus.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/timing/ptp_clock.sv \
          tb_ptp_clock.sv

test: $(BUILD)/Vtb_ptp_clock
	$(BUILD)/Vtb_ptp_clock | tee $(BUILD)/test.log
	grep -q " 0 failed" $(BUILD)/test.log

$(BUILD)/Vtb_ptp_clock: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
	  --top-module tb_ptp_clock -Mdir $(BUILD)/obj $(SOURCES) -o $(BUILD)/Vtb_ptp_clock

# each planted fault in a copy of the 1588 clock must fail a named check
mutants:
	sh mutate.sh $(BUILD)/mutants

.PHONY: test mutants
