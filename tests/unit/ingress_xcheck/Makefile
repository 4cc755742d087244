ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/ingress/xcheck

SOURCES = $(ROOT)/rtl/rpd_regs_pkg.sv \
          $(ROOT)/rtl/rpd_pkg.sv \
          $(ROOT)/rtl/sys/gray_pkg.sv \
          $(ROOT)/rtl/sys/reset_sync.sv \
          $(ROOT)/rtl/sys/clear_sync.sv \
          $(ROOT)/rtl/wrap/rpd_ram_1r1w.sv \
          $(ROOT)/rtl/mac/rgmii_rx.sv \
          $(ROOT)/rtl/mac/rx_bridge.sv \
          $(ROOT)/rtl/parser/sample_time_convert.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/parser/payload_parser.sv \
          $(ROOT)/rtl/queue/queue_crossing.sv \
          $(ROOT)/rtl/queue/symbol_queue.sv \
          $(ROOT)/rtl/sched/launch_scheduler.sv \
          tb_xcheck.sv

test: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_xcheck.vvp -s tb_xcheck $(SOURCES)
	vvp -n $(BUILD)/tb_xcheck.vvp | tee $(BUILD)/test.log
	grep -q " 0 failed" $(BUILD)/test.log

.PHONY: test
