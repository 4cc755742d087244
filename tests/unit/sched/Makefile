BUILD ?= $(ROOT)/build/ingress/sched
ARGS  ?=
TOP    = tb_sched

SOURCES = $(ROOT)/rtl/rpd_regs_pkg.sv \
          $(ROOT)/rtl/rpd_pkg.sv \
          $(ROOT)/rtl/wrap/rpd_ram_1r1w.sv \
          $(ROOT)/rtl/queue/queue_crossing.sv \
          $(ROOT)/rtl/sys/reg_slave.sv \
          $(ROOT)/rtl/sys/clear_sync.sv \
          $(ROOT)/rtl/queue/symbol_queue.sv \
          $(ROOT)/rtl/sched/launch_scheduler.sv \
          tb_sched.sv

VERILATOR_FLAGS = --assert
RUN_ARGUMENTS   = +verilator+seed+$(SEED) $(ARGS)
RUN_ERRORS      = %Error\|Assertion failed

include ../common/bench.mk
