BUILD ?= $(ROOT)/build/usb/unit
TOP    = tb_usb

RTL = $(ROOT)/rtl/rpd_regs_pkg.sv \
      $(ROOT)/rtl/usb/usb_pkg.sv \
      $(ROOT)/rtl/sys/gray_pkg.sv \
      $(ROOT)/rtl/sys/reset_sync.sv \
      $(ROOT)/rtl/sys/clear_sync.sv \
      $(ROOT)/rtl/wrap/rpd_ram_1r1w.sv \
      $(ROOT)/rtl/sys/async_fifo.sv \
      $(ROOT)/rtl/usb/usb_port.sv \
      $(ROOT)/rtl/usb/usb_master.sv \
      $(ROOT)/rtl/usb/usb_bridge.sv

SOURCES = $(RTL) tb_usb.sv

VERILATOR_FLAGS = --assert

# CLKOUT at its nominal rate and a few hundred ppm to either side
define test_runs
for ppm in 0 400 -400; do \
  $(SIMULATOR) +verilator+seed+$(SEED) +verilator+error+limit+1000 +ppm=$$ppm > $(BUILD)/test_$$ppm.log; \
  grep "passed," $(BUILD)/test_$$ppm.log | sed "s/^/ppm $$ppm: /"; \
done
! grep -q "%Error\|Assertion failed" $(BUILD)/test_*.log
grep -q " 0 failed" $(BUILD)/test_0.log
grep -q " 0 failed" $(BUILD)/test_400.log
grep -q " 0 failed" $(BUILD)/test_-400.log
endef

include ../common/bench.mk

# copies of the bridge with planted bugs, each of which the bench must catch
mutants:
	mkdir -p $(BUILD)
	BUILD=$(BUILD)/mutants python3 mutate.py | tee $(BUILD)/mutants.log
	grep -q " 0 failed" $(BUILD)/mutants.log

# out of context, usb_clk at 80 MHz and sys_clk at 67 MHz
# The I/O register attribute is removed here, because this run has no I/O cells.
timing:
	mkdir -p $(BUILD)/ooc
	TMPDIR=/tmp yosys -q -l $(BUILD)/ooc/yosys.log -p "read_slang -DSYNTHESIS $(RTL) --top usb_bridge; \
	  synth_ecp5 -top usb_bridge -nowidelut; tee -q -o $(BUILD)/ooc/stat.txt stat; \
	  setattr -unset syn_useioff t:TRELLIS_FF; write_json $(BUILD)/ooc/usb_bridge.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed $(SEED) --threads 1 \
	  --json $(BUILD)/ooc/usb_bridge.json --pre-pack ooc_clocks.py --report $(BUILD)/ooc/report.json \
	  -l $(BUILD)/ooc/nextpnr.log -q
	grep -E "(TRELLIS_(COMB|FF|RAMW)|DP16KD): |Max frequency" $(BUILD)/ooc/nextpnr.log

# placed on the bridge's pins, to see the pin registers go into the I/O cells
pins:
	mkdir -p $(BUILD)/pins
	TMPDIR=/tmp yosys -q -l $(BUILD)/pins/yosys.log -p "read_slang -DSYNTHESIS $(RTL) pins_top.sv --top usb_pins_top; \
	  synth_ecp5 -top usb_pins_top -nowidelut; write_json $(BUILD)/pins/usb_pins_top.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed $(SEED) --threads 1 \
	  --json $(BUILD)/pins/usb_pins_top.json --lpf pins.lpf -l $(BUILD)/pins/nextpnr.log -q
	grep -E "SIOLOGIC: |Max frequency" $(BUILD)/pins/nextpnr.log

.PHONY: mutants timing pins
