BUILD ?= $(ROOT)/build/unit-ptp_clock
TOP    = tb_ptp_clock

SOURCES = $(ROOT)/rtl/rpd_regs_pkg.sv \
          $(ROOT)/rtl/sys/regbus.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/timing/ptp_clock.sv \
          tb_ptp_clock.sv

RUN_ARGUMENTS = +verilator+seed+$(SEED)

# the same bench with its time-out delay passed to a task, which changes where Verilator
# evaluates the bus decode
ARGUMENT_SIMULATOR = $(BUILD)/time_out_argument/V$(TOP)

# Verilator runs a nonblocking assignment in initial code as a blocking one, which races the
# flops at that edge, so the bench must have none.
define test_runs
! verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -I$(COMMON) \
  --top-module $(TOP) $(SOURCES) 2>&1 | grep -A2 "INITIALDLY"
$(call run,test.log,$(RUN_ARGUMENTS))
$(ARGUMENT_SIMULATOR) $(RUN_ARGUMENTS) | tee $(BUILD)/test_time_out_argument.log
grep -q " 0 failed" $(BUILD)/test_time_out_argument.log
endef

include ../common/bench.mk

test: $(ARGUMENT_SIMULATOR)

$(ARGUMENT_SIMULATOR): $(SOURCES) $(COMMON)/unit_check.svh
	$(call verilate,$(TOP),+define+TIME_OUT_ARGUMENT $(SOURCES),$@)

# each planted fault in a copy of the 1588 clock must fail a named check
mutants:
	sh mutate.sh $(BUILD)/mutants

# The reduced bus case with the drive at the rising edge or after it, and either time-out form.
# Only the edge drive under Verilator may read wrong words, so only its lines are not checked.
EDGE_SOURCES = $(filter-out tb_ptp_clock.sv,$(SOURCES)) $(ROOT)/tests/cases/ptp_clock_edge_drive.sv
EDGE_FORMS   = edge edge_argument skew skew_argument

EDGE_DEFINES_edge          = +define+EDGE_DRIVE
EDGE_DEFINES_edge_argument = +define+EDGE_DRIVE +define+TIME_OUT_ARGUMENT
EDGE_DEFINES_skew_argument = +define+TIME_OUT_ARGUMENT

$(BUILD)/edge_drive/%/Vptp_clock_edge_drive: $(EDGE_SOURCES)
	$(call verilate,ptp_clock_edge_drive,$(EDGE_DEFINES_$*) $(EDGE_SOURCES),$@)

edge-drive: $(foreach form,$(EDGE_FORMS),$(BUILD)/edge_drive/$(form)/Vptp_clock_edge_drive)
	for form in $(EDGE_FORMS); do \
	  echo "verilator $$form: $$($(BUILD)/edge_drive/$$form/Vptp_clock_edge_drive +verilator+seed+$(SEED) | head -1)"; \
	done > $(BUILD)/edge_drive/results.txt
	$(foreach form,$(EDGE_FORMS),\
	  iverilog -g2012 $(subst +define+,-D,$(EDGE_DEFINES_$(form))) -o $(BUILD)/edge_drive/$(form).vvp \
	    $(EDGE_SOURCES) 2>&1 | grep -v "constant selects"; \
	  echo "icarus $(form): $$(vvp -n $(BUILD)/edge_drive/$(form).vvp | head -1)" >> $(BUILD)/edge_drive/results.txt;)
	cat $(BUILD)/edge_drive/results.txt
	[ $$(grep -c " 80 reads, 0 wrong" $(BUILD)/edge_drive/results.txt) -ge 6 ]
	! grep -v "^verilator edge" $(BUILD)/edge_drive/results.txt | grep -v " 80 reads, 0 wrong"

.PHONY: mutants edge-drive
