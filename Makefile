SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
JOBS ?= 8
SEED ?= $(shell cat flow/seed)
SEEDS ?= $(SEED) 2 3 4
export TMPDIR ?= /tmp

RTL_FILES = $(shell scripts/rtl_files.sh)

.PHONY: test test-main test-beside full coeff-check image-check regmap-check refmodel refmodel-test firmware lint unit-resampler unit-tests \
        tb-ci constraints synth pack faults pnr pnr-seeds model tb-full accuracy loop coverage \
        netlist-smoke icarus unit-trace-full tb-trace-full tb-ptp-lock io-budget io-budget-selftest budgets \
        route-check-selftest summarize-pnr-selftest crossings-seeds multipliers-selftest ooc silicon-synth silicon-synth-selftest icarus-silicon clean

# Synthesis, packing, the silicon synthesis and the planted faults share no file with the other checks
# (each fault runs in a copy of its own), so they run beside them, their output kept in a log that is
# printed at the end.
# make test fails if either side fails.
TEST_MAIN = coeff-check image-check regmap-check refmodel-test firmware lint constraints unit-tests io-budget-selftest \
            route-check-selftest summarize-pnr-selftest multipliers-selftest host-unit tb-ci tb-lock-ci host-test tb-full-notiming-ci
TEST_BESIDE = pack faults tb-dpll-lock-ci silicon-synth

test:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory -j 2 --output-sync=target test-beside > $(BUILD)/test-beside.log 2>&1 & beside=$$!; \
	main=0; $(MAKE) --no-print-directory test-main || main=$$?; \
	other=0; wait $$beside || other=$$?; \
	echo "==== $(TEST_BESIDE), run beside the checks above:"; cat $(BUILD)/test-beside.log; \
	[ $$main -eq 0 ] || echo "make test: a check of $(TEST_MAIN) failed"; \
	[ $$other -eq 0 ] || echo "make test: a check of $(TEST_BESIDE) failed"; \
	if [ $$main -ne 0 ] || [ $$other -ne 0 ]; then exit 1; fi; \
	echo "make test: every check passed"

test-main: $(TEST_MAIN)
test-beside: $(TEST_BESIDE)

# coefficient images match their generator
coeff-check:
	python3 scripts/gen_coeff.py --out $(BUILD)/coeff-check
	diff -r --exclude='*.png' rtl/coeff $(BUILD)/coeff-check

# firmware memory image matches its generator
image-check:
	$(MAKE) -C firmware image-check BUILD=$(abspath $(BUILD))/firmware

# register package, firmware header, interface tables and host register map match their generator
regmap-check:
	python3 scripts/gen_regmap.py --check --out $(BUILD)/regmap-check

# bit-exact model
refmodel:
	cmake -S model -B $(BUILD)/refmodel -DCMAKE_BUILD_TYPE=Release >/dev/null
	cmake --build $(BUILD)/refmodel -j $(JOBS)

refmodel-test: refmodel
	cd $(BUILD)/refmodel && ctest --output-on-failure -j $(JOBS)

firmware:
	$(MAKE) -C firmware BUILD=$(abspath $(BUILD))/firmware

lint:
	mkdir -p $(BUILD)
	python3 scripts/check_lint.py --log $(BUILD)/lint.log $(RTL_FILES)

unit-resampler: refmodel
	$(MAKE) -C tests/unit/resampler BUILD=$(abspath $(BUILD))/unit-resampler \
	  MODEL_BUILD=$(abspath $(BUILD))/refmodel

UNIT_BENCHES = dpll dac_monitor reset_ctrl sys queue sched ingress ingress_xcheck crossings usb \
               cpu mac_tx trace ptp_clock dac_tx rx_cal

unit-%:
	$(MAKE) -C tests/unit/$* BUILD=$(abspath $(BUILD))/unit-$*

# each bench builds with three compiler jobs, so a third of JOBS run side by side
BENCH_JOBS = $(shell echo $$(( $(JOBS) / 3 > 0 ? $(JOBS) / 3 : 1 )))

unit-tests:
	$(MAKE) -j $(BENCH_JOBS) --output-sync=target unit-resampler $(addprefix unit-,$(UNIT_BENCHES))

# the trace unit until its sample area is full, outside CI
unit-trace-full:
	$(MAKE) -C tests/unit/trace full BUILD=$(abspath $(BUILD))/unit-trace

tb-ci: refmodel
	$(MAKE) -C tb ci BUILD=$(abspath $(BUILD))/tb MODEL_BUILD=$(abspath $(BUILD))/refmodel \
	  JOBS=$(JOBS) TEST_JOBS=$(JOBS)

# host library, register map and trace decoder on constructed inputs
.PHONY: host-unit
host-unit:
	RPD_HOST_SCRATCH=$(abspath $(BUILD))/host-unit python3 -m unittest discover -s host/tests -p 'test_*.py'

# the host library against the RTL through t_host_link, each test with its own simulator, side by side
.PHONY: host-test host-trace-full
# HOST_BENCH=notiming runs them on the full top level without --timing (tb/notiming/rpd_host_tb.sv)
HOST_BENCH ?= ci
HOST_BENCH_DIR = $(if $(filter notiming,$(HOST_BENCH)),host-notiming,ci)
HOST_SIMULATOR = $(abspath $(BUILD))/tb/$(HOST_BENCH_DIR)/Vrpd_tb

host-test: refmodel
	-$(MAKE) -C tb build-$(HOST_BENCH_DIR) BUILD=$(abspath $(BUILD))/tb MODEL_BUILD=$(abspath $(BUILD))/refmodel JOBS=$(JOBS)
	RPD_SIMULATOR=$(HOST_SIMULATOR) RPD_HOST_LOGS=$(abspath $(BUILD))/host-test \
	  python3 host/tests/sim/run.py --jobs $(JOBS)

# the whole sample area captured, read out and decoded through the host library, outside CI
host-trace-full: refmodel
	-$(MAKE) -C tb build-$(HOST_BENCH_DIR) BUILD=$(abspath $(BUILD))/tb MODEL_BUILD=$(abspath $(BUILD))/refmodel JOBS=$(JOBS)
	RPD_SIMULATOR=$(HOST_SIMULATOR) RPD_HOST_LOGS=$(abspath $(BUILD))/host-trace-full \
	  python3 host/tests/sim/run.py --pattern 'full_*.py' --timeout 86400

constraints:
	python3 scripts/check_constraints.py constr/rpd_top.lpf

synth:
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/yosys.log -p "read_slang -DSYNTHESIS $(RTL_FILES) --top rpd_top; \
	  tcl flow/synth.tcl; write_json $(BUILD)/synth/rpd_top.json"

# technology-independent synthesis with the silicon views of the wrappers, no device library
silicon-synth: silicon-synth-selftest
	mkdir -p $(BUILD)/silicon-synth
	yosys -q -l $(BUILD)/silicon-synth/yosys.log -p "read_slang --keep-hierarchy -DSYNTHESIS -DRPD_SILICON $(RTL_FILES) \
	  --top rpd_top; tcl flow/silicon_synth.tcl; write_json $(BUILD)/silicon-synth/rpd_top.json"
	if grep "Resizing cell port" $(BUILD)/silicon-synth/yosys.log; then \
	  echo "silicon-synth: a library cell lost the port widths of its parameters"; exit 1; fi
	python3 flow/silicon_check.py $(BUILD)/silicon-synth/rpd_top.json | tee $(BUILD)/silicon-synth/check.txt

# the same checks on small designs: the clean one passes, and each planted latch, initial value,
# FPGA primitive and inner tri-state driver fails
SILICON_CASES = clean latch initial primitive tristate

silicon-synth-selftest:
	for case in $(SILICON_CASES); do \
	  mkdir -p $(BUILD)/silicon-synth-selftest/$$case; \
	  yosys -q -l $(BUILD)/silicon-synth-selftest/$$case/yosys.log -p "read_slang --keep-hierarchy -DSYNTHESIS \
	    -DRPD_SILICON rtl/wrap/silicon_cells.sv rtl/wrap/rpd_clock_gate.sv rtl/wrap/rpd_ram_1r1w.sv \
	    tests/cases/silicon_synth/$$case.sv --top rpd_top; tcl flow/silicon_synth.tcl; \
	    write_json $(BUILD)/silicon-synth-selftest/$$case/rpd_top.json"; \
	  status=0; python3 flow/silicon_check.py $(BUILD)/silicon-synth-selftest/$$case/rpd_top.json \
	    > $(BUILD)/silicon-synth-selftest/$$case/check.txt || status=$$?; \
	  grep "^ERROR" $(BUILD)/silicon-synth-selftest/$$case/check.txt | head -1 || true; \
	  if [ $$case = clean ] && [ $$status -ne 0 ]; then echo "silicon check failed the clean case (FAIL)"; exit 1; fi; \
	  if [ $$case != clean ] && [ $$status -ne 1 ]; then echo "silicon check passed $$case (FAIL)"; exit 1; fi; \
	done
	@echo "silicon-synth-selftest: PASS"

pack: synth
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constr/rpd_top.lpf \
	  --json $(BUILD)/synth/rpd_top.json --pack-only -l $(BUILD)/synth/pack.log

# a planted-fault check spends most of its time in one simulator thread, so half of JOBS run side by side
FAULT_JOBS = $(shell echo $$(( $(JOBS) / 2 > 0 ? $(JOBS) / 2 : 1 )))

faults:
	python3 scripts/plant_faults.py run --work $(abspath $(BUILD))/faults --jobs $(FAULT_JOBS)

# full-size runs, outside CI
full: accuracy loop model tb-full tb-trace-full tb-ptp-lock tb-lock tb-dpll-lock unit-trace-full coverage netlist-smoke \
      icarus icarus-silicon pnr-seeds ooc host-trace-full
	@echo "make full: done, see runs/"

pnr: synth
	flow/pnr.sh $(BUILD)/synth/rpd_top.json $(BUILD)/pnr-$(SEED) $(SEED)

# every seed is summarized and checked even when the release criterion fails
pnr-seeds: synth
	for seed in $(SEEDS); do flow/pnr.sh $(BUILD)/synth/rpd_top.json $(BUILD)/pnr-$$seed $$seed & done; wait
	status=0; \
	python3 flow/summarize_pnr.py --release --netlist $(BUILD)/synth/rpd_top.json $(foreach seed,$(SEEDS),$(BUILD)/pnr-$(seed)) \
	  > $(BUILD)/pnr-summary.txt || status=1; \
	cat $(BUILD)/pnr-summary.txt; \
	$(MAKE) io-budget || status=1; \
	$(MAKE) crossings-seeds || status=1; \
	exit $$status

# every unit out of context on seeds 1 and 2, a third above its clocks
ooc:
	python3 flow/ooc/all.py --jobs $(JOBS) $(BUILD)/ooc

# I/O budgets from each seed's routed delays, one nextpnr reload per seed
io-budget:
	pids=""; for seed in $(SEEDS); do \
	  python3 flow/io_budget.py reload --routed $(BUILD)/pnr-$$seed/routed.json --lpf constr/rpd_top.lpf \
	    --config $(BUILD)/pnr-$$seed/rpd_top.config --work $(BUILD)/pnr-$$seed/io-budget \
	    --out $(BUILD)/pnr-$$seed/io_budget.txt \
	    > $(BUILD)/pnr-$$seed/io_budget.log 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(SEEDS); do echo "seed $$seed:"; grep 'io_budget: ' $(BUILD)/pnr-$$seed/io_budget.log || true; done; \
	exit $$status

# routed tables of doc/budgets.rst from the seeds of a pnr-seeds build after make io-budget, for example
# make budgets PNR_BUILD=build PNR_COMMIT=316e1aa
budgets:
	@test -n "$(PNR_BUILD)" -a -n "$(PNR_COMMIT)" || { echo "make budgets needs PNR_BUILD and PNR_COMMIT"; exit 1; }
	python3 flow/budget_tables.py --build $(PNR_BUILD) --commit $(PNR_COMMIT) --work $(abspath $(BUILD))/budgets

# the unrouted-net check on constructed designs: one routed, three that must fail
route-check-selftest:
	python3 tests/cases/route_check/make_cases.py $(BUILD)/route-check-selftest
	python3 flow/route_check.py $(BUILD)/route-check-selftest/routed.json
	for case in unrouted_clock unrouted_data not_routed; do \
	  if python3 flow/route_check.py $(BUILD)/route-check-selftest/$$case.json; then \
	    echo "route check passed $$case (FAIL)"; exit 1; fi; done
	@echo "route-check-selftest: PASS"

# clock crossings of each seed's routed design, one nextpnr reload per seed
crossings-seeds:
	pids=""; for seed in $(SEEDS); do \
	  python3 flow/crossings.py reload --routed $(BUILD)/pnr-$$seed/routed.json --report $(BUILD)/pnr-$$seed/report.json \
	    --netlist $(BUILD)/synth/rpd_top.json --rules flow/crossings_rules.tsv --out $(BUILD)/pnr-$$seed/crossings \
	    > $(BUILD)/pnr-$$seed/crossings.log 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(SEEDS); do echo "seed $$seed:"; grep 'crossings: [0-9]* paths\|ERROR' $(BUILD)/pnr-$$seed/crossings.log || true; done; \
	exit $$status

# the release criterion of the seed summary on constructed runs
summarize-pnr-selftest:
	python3 tests/cases/summarize_pnr/selftest.py $(BUILD)/summarize-pnr-selftest

# the multiplier register check on a constructed design, with its planted faults
multipliers-selftest:
	mkdir -p $(BUILD)/multipliers-selftest
	python3 flow/multipliers.py selftest --case tests/cases/multipliers --work $(abspath $(BUILD))/multipliers-selftest

# the budget check on a reduced copy of a routed design, with its planted faults
io-budget-selftest:
	mkdir -p $(BUILD)/io-budget-selftest
	python3 flow/io_budget.py selftest --case tests/cases/io_budget --work $(abspath $(BUILD))/io-budget-selftest

model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

accuracy: refmodel
	$(BUILD)/refmodel/accuracy --full | tee $(BUILD)/accuracy.txt

loop: refmodel
	$(BUILD)/refmodel/loop --all --full | tee $(BUILD)/loop.txt

# the set runs on the full top level without --timing (tb/notiming/rpd_host_tb.sv), whose logs equal
# those of the --timing bench that FULL_BENCH=ci selects
FULL_BENCH ?= notiming

tb-full: refmodel
	$(MAKE) -C tb $(if $(filter notiming,$(FULL_BENCH)),full-notiming,full) BUILD=$(abspath $(BUILD))/tb \
	  MODEL_BUILD=$(abspath $(BUILD))/refmodel

# the full-length tests at the CI capture interval on the bench without --timing, against the logs of tb-ci
.PHONY: tb-full-notiming-ci
tb-full-notiming-ci: refmodel
	$(MAKE) -C tb full-notiming-ci BUILD=$(abspath $(BUILD))/tb MODEL_BUILD=$(abspath $(BUILD))/refmodel \
	  JOBS=$(JOBS) TEST_JOBS=$(JOBS)

tb-trace-full: refmodel
	$(MAKE) -C tb trace-full BUILD=$(abspath $(BUILD))/tb MODEL_BUILD=$(abspath $(BUILD))/refmodel

tb-ptp-lock:
	$(MAKE) -C tb ptp-lock BUILD=$(abspath $(BUILD))/tb

# the timing path alone at the design's constants, outside CI: LOCK_STEP is the last step to reach
# and LOCK_LIMIT_US the limit of simulated time
.PHONY: tb-lock tb-lock-ci
# the defaults run to the servo's second sample at 2.3 s, about 32 minutes at the 1.2 ms per CPU
# second of the bench without --timing (runs/tb); LOCK_STEP=track LOCK_LIMIT_US=60000000 LOCK_TO_LIMIT=0
# asks for the whole sequence, about 13 hours, saved every second and continued with LOCK_RESUME=last
LOCK_STEP ?= servo_sample
LOCK_LIMIT_US ?= 2300000
LOCK_TO_LIMIT ?= 1

tb-lock: refmodel
	$(MAKE) -C tb lock-path BUILD=$(abspath $(BUILD))/tb MODEL_BUILD=$(abspath $(BUILD))/refmodel JOBS=$(JOBS) \
	  LOCK_STEP=$(LOCK_STEP) LOCK_LIMIT_US=$(LOCK_LIMIT_US) LOCK_TO_LIMIT=$(LOCK_TO_LIMIT)

# the same bench cut short, about 14 ms of simulated time
tb-lock-ci: refmodel
	$(MAKE) -C tb lock-path-ci BUILD=$(abspath $(BUILD))/tb MODEL_BUILD=$(abspath $(BUILD))/refmodel JOBS=$(JOBS)

# DPLL lock from PTP sync at the design's constants, the testbench as PTP slave, about 2.4 s of
# simulated time; the CI form stops before lock and builds the bench in a folder of its own, since
# it runs beside the other checks
.PHONY: tb-dpll-lock tb-dpll-lock-ci
tb-dpll-lock: refmodel
	$(MAKE) -C tb dpll-lock BUILD=$(abspath $(BUILD))/tb MODEL_BUILD=$(abspath $(BUILD))/refmodel JOBS=$(JOBS)

tb-dpll-lock-ci:
	$(MAKE) -C tb dpll-lock-ci BUILD=$(abspath $(BUILD))/dpll MODEL_BUILD=$(abspath $(BUILD))/dpll/model JOBS=$(JOBS)

coverage: refmodel
	$(MAKE) -C tb coverage BUILD=$(abspath $(BUILD))/tb MODEL_BUILD=$(abspath $(BUILD))/refmodel

netlist-smoke: refmodel
	$(MAKE) -C tb netlist BUILD=$(abspath $(BUILD))/tb MODEL_BUILD=$(abspath $(BUILD))/refmodel JOBS=$(JOBS)

icarus:
	$(MAKE) -C tb icarus BUILD=$(abspath $(BUILD))/tb

# the silicon views under Icarus, every memory unknown and the firmware loaded through the bridge
icarus-silicon:
	$(MAKE) -C tb/icarus silicon BUILD=$(abspath $(BUILD))/icarus-silicon

clean:
	rm -rf $(BUILD)/*
