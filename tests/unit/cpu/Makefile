ROOT   ?= $(abspath ../../..)
BUILD  ?= $(ROOT)/build/cpu/unit
SEED   ?= 1
RANDOM ?= 200
WAIT   ?= 3

RTL = $(ROOT)/rtl/wrap/rpd_ram_1rw.sv $(ROOT)/rtl/sys/reg_slave.sv $(sort $(wildcard $(ROOT)/rtl/cpu/*.sv))
CASES = $(sort $(wildcard $(ROOT)/tests/cases/cpu/*.S))
PROGRAMS = $(BUILD)/programs
MINIMUM_PROGRAMS = $(words $(CASES) $(shell seq $(RANDOM)))

# directed and random programs against the instruction-set model, at two wait-state limits
test: $(BUILD)/Vtb_cpu
	$(BUILD)/Vtb_cpu +verilator+seed+$(SEED) +programs=$(PROGRAMS) +wait=$(WAIT) > $(BUILD)/test.log
	$(BUILD)/Vtb_cpu +verilator+seed+$(SEED) +programs=$(PROGRAMS) +wait=0 > $(BUILD)/test_wait0.log
	grep -h "programs run\|failed check\|passed," $(BUILD)/test.log $(BUILD)/test_wait0.log
	! grep -q "%Error\|Assertion failed\|time limit" $(BUILD)/test.log $(BUILD)/test_wait0.log
	grep -q "^programs run: $(MINIMUM_PROGRAMS)$$" $(BUILD)/test.log
	grep -qE "^[1-9][0-9]* passed, 0 failed$$" $(BUILD)/test.log
	grep -qE "^[1-9][0-9]* passed, 0 failed$$" $(BUILD)/test_wait0.log
	@echo "PASS: CPU unit bench"

$(PROGRAMS)/programs.list: $(CASES) make_programs.py random_program.py rv32_model.py program.h link.ld
	mkdir -p $(PROGRAMS)
	python3 make_programs.py --cases $(ROOT)/tests/cases/cpu --out $(PROGRAMS) --random $(RANDOM) \
	  --seed $(SEED) > $(BUILD)/programs.log

$(BUILD)/Vtb_cpu: $(RTL) tb_cpu.sv $(PROGRAMS)/programs.list
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
	  -Wno-ZERODLY --top-module tb_cpu -GIMAGE='"$(PROGRAMS)/bus.hex"' -y $(ROOT)/rtl/wrap \
	  -Mdir $(BUILD)/obj $(RTL) tb_cpu.sv -o $(BUILD)/Vtb_cpu > $(BUILD)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/build.log; exit 1; }

# every planted fault of the model must make the bench fail
faults: $(BUILD)/Vtb_cpu
	for fault in $$(python3 rv32_model.py --list-faults); do \
	  python3 make_programs.py --cases $(ROOT)/tests/cases/cpu --out $(BUILD)/fault-$$fault --random 20 \
	    --seed $(SEED) --fault $$fault > /dev/null || exit 1; \
	  $(BUILD)/Vtb_cpu +programs=$(BUILD)/fault-$$fault > $(BUILD)/fault-$$fault.log; \
	  if grep -qE "^[0-9]+ passed, 0 failed$$" $(BUILD)/fault-$$fault.log; then \
	    echo "fault $$fault: not caught"; exit 1; \
	  else \
	    echo "fault $$fault: caught, $$(grep '^FAIL' $(BUILD)/fault-$$fault.log | head -1)"; \
	  fi; \
	done

.PHONY: test faults
