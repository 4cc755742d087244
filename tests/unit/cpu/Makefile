BUILD  ?= $(ROOT)/build/cpu/unit
RANDOM ?= 200
WAIT   ?= 3
TOP     = tb_cpu

SOURCES = $(ROOT)/rtl/rpd_regs_pkg.sv $(ROOT)/rtl/wrap/rpd_ram_1rw.sv $(ROOT)/rtl/sys/reg_slave.sv $(sort $(wildcard $(ROOT)/rtl/cpu/*.sv)) tb_cpu.sv
CASES = $(sort $(wildcard $(ROOT)/tests/cases/cpu/*.S))
PROGRAMS = $(BUILD)/programs
MINIMUM_PROGRAMS = $(words $(CASES) $(shell seq $(RANDOM)))

VERILATOR_FLAGS = --assert -GIMAGE='"$(PROGRAMS)/bus.hex"' -y $(ROOT)/rtl/wrap
BUILD_INPUTS    = $(PROGRAMS)/programs.list

# directed and random programs against the instruction-set model, at two wait-state limits
define test_runs
$(SIMULATOR) +verilator+seed+$(SEED) +programs=$(PROGRAMS) +wait=$(WAIT) > $(BUILD)/test.log
$(SIMULATOR) +verilator+seed+$(SEED) +programs=$(PROGRAMS) +wait=0 > $(BUILD)/test_wait0.log
grep -h "programs run\|failed check\|passed," $(BUILD)/test.log $(BUILD)/test_wait0.log
! grep -q "%Error\|Assertion failed\|time limit" $(BUILD)/test.log $(BUILD)/test_wait0.log
grep -q "^programs run: $(MINIMUM_PROGRAMS)$$" $(BUILD)/test.log
grep -qE "^[1-9][0-9]* passed, 0 failed$$" $(BUILD)/test.log
grep -qE "^[1-9][0-9]* passed, 0 failed$$" $(BUILD)/test_wait0.log
@echo "PASS: CPU unit bench"
endef

include ../common/bench.mk

$(PROGRAMS)/programs.list: $(CASES) make_programs.py random_program.py rv32_model.py program.h link.ld
	mkdir -p $(PROGRAMS)
	python3 make_programs.py --cases $(ROOT)/tests/cases/cpu --out $(PROGRAMS) --random $(RANDOM) \
	  --seed $(SEED) > $(BUILD)/programs.log

# every planted fault of the model must make the bench fail
faults: $(SIMULATOR)
	for fault in $$(python3 rv32_model.py --list-faults); do \
	  python3 make_programs.py --cases $(ROOT)/tests/cases/cpu --out $(BUILD)/fault-$$fault --random 20 \
	    --seed $(SEED) --fault $$fault > /dev/null || exit 1; \
	  $(SIMULATOR) +programs=$(BUILD)/fault-$$fault > $(BUILD)/fault-$$fault.log; \
	  if grep -qE "^[0-9]+ passed, 0 failed$$" $(BUILD)/fault-$$fault.log; then \
	    echo "fault $$fault: not caught"; exit 1; \
	  else \
	    echo "fault $$fault: caught, $$(grep '^FAIL' $(BUILD)/fault-$$fault.log | head -1)"; \
	  fi; \
	done

.PHONY: faults
