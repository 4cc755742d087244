BUILD ?= $(ROOT)/build/mac_tx/unit
TOP    = tb_mac_tx

SOURCES = $(ROOT)/rtl/rpd_regs_pkg.sv \
          $(ROOT)/rtl/sys/gray_pkg.sv \
          $(ROOT)/rtl/sys/reset_sync.sv \
          $(ROOT)/rtl/sys/clear_sync.sv \
          $(ROOT)/rtl/wrap/rpd_ram_1r1w.sv \
          $(ROOT)/rtl/wrap/rpd_oddr.sv \
          $(ROOT)/rtl/mac/tx_bridge.sv \
          $(ROOT)/rtl/mac/rgmii_tx.sv \
          $(ROOT)/rtl/mac/mdio_master.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/mac/mac_tx.sv \
          $(ROOT)/tb/rgmii_tx_monitor.sv \
          tb_mac_tx.sv

VERILATOR_FLAGS = --assert -Wno-MULTIDRIVEN
VERILATOR_JOBS  = 1

define test_runs
$(SIMULATOR) +verilator+seed+$(SEED) > $(BUILD)/test.log
grep -h "frames checked\|timestamp error\|phase rotation\|failed check\|passed," $(BUILD)/test.log
! grep -q "%Error\|Assertion failed\|time limit" $(BUILD)/test.log
grep -qE "^[1-9][0-9]* passed, 0 failed$$" $(BUILD)/test.log
@echo "PASS: transmit MAC unit bench"
endef

include ../common/bench.mk

# copies of the MAC with planted bugs, each of which the bench must catch
mutants:
	mkdir -p $(BUILD)
	BUILD=$(BUILD)/mutants python3 mutate.py | tee $(BUILD)/mutants.log
	grep -q " 0 failed" $(BUILD)/mutants.log

.PHONY: mutants
