BUILD ?= $(ROOT)/build/dac_tx/unit
TOP    = tb_dac_tx

SOURCES = $(ROOT)/rtl/rpd_regs_pkg.sv \
          $(ROOT)/rtl/rpd_pkg.sv \
          $(ROOT)/rtl/wrap/rpd_pll.sv \
          $(ROOT)/rtl/wrap/rpd_eclk_sync.sv \
          $(ROOT)/rtl/wrap/rpd_eclk_div.sv \
          $(ROOT)/rtl/wrap/rpd_oddr4.sv \
          $(ROOT)/rtl/wrap/rpd_io_delay.sv \
          $(ROOT)/rtl/wrap/rpd_clock_gate.sv \
          $(ROOT)/rtl/wrap/rpd_clock_div.sv \
          $(ROOT)/rtl/clock/clock_ctrl.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/dac/dac_tx.sv \
          tb_dac_tx.sv

VERILATOR_FLAGS = --timescale 1ns/1fs

# both ends of the DAC clock range, and a 3 us outage with each CLKDIVF start parity after it
RUNS = nominal:+ppm=0 \
       fast:+ppm=100 \
       slow_outage:+ppm=-100+outage_ns=3000+flip_parity \
       fast_outage:+ppm=100+outage_ns=3000+clkdivf_parity=1+flip_parity

define test_runs
failed=0; for entry in $(RUNS); do name=$${entry%%:*}; options=$$(echo $${entry#*:} | sed 's/+/ +/g'); \
  $(SIMULATOR) +run_ns=200000 $$options > $(BUILD)/$$name.log 2>&1; \
  if grep -q "^PASS" $(BUILD)/$$name.log && ! grep -q "%Error\|ERROR" $(BUILD)/$$name.log; then \
    echo "$$name: $$(grep 'words,' $(BUILD)/$$name.log)"; \
  else echo "$$name: FAIL, see $(BUILD)/$$name.log"; failed=$$((failed + 1)); fi; done; \
  echo "$$failed runs failed"; test $$failed -eq 0
endef

include ../common/bench.mk
