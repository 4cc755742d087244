ROOT      ?= $(abspath ../..)
BUILD     ?= $(ROOT)/build/tb/netlist
JOBS      ?= 3
MODEL_LIB ?= $(ROOT)/build/tb/model/librpdmodel.a
TB        ?= $(ROOT)/tb
YOSYS_SHARE := $(shell yosys-config --datdir)
export TMPDIR ?= /tmp

# defines and sources of the top-level testbench, passed down by tb/Makefile so that the
# netlist is synthesized with the ports that the testbench connects
TB_DEFINES ?=
TB_FILES   ?= tb_clock.sv rgmii_phy.sv rgmii_tx_monitor.sv ptp_grandmaster.sv dac_card.sv usb_host.sv sdram_model.sv rpd_tb.sv

# the netlist and the RTL beside it must run at one capture interval
SLOTS_PER_CAPTURE = 1000

RTL_FILES     = $(addprefix $(ROOT)/,$(shell $(ROOT)/scripts/rtl_files.sh))
WRAPPER_FILES = $(filter-out %/ecp5_cells.sv,$(wildcard $(ROOT)/rtl/wrap/*.sv))
MODELS        = $(abspath ecp5_sim.v dp16kd.sv mult18x18d.sv tbuf.sv)
TB_SOURCES    = $(addprefix $(TB)/,$(TB_FILES))

.PHONY: all cells synth sim run

all: run

# model check: the cell models against the RTL of the RAM, ROM and multiplier wrappers
CELL_WRAPPERS = $(addprefix $(ROOT)/rtl/wrap/,rpd_ram_1r1w.sv rpd_rom.sv rpd_ram_1rw.sv rpd_mult18.sv)

$(BUILD)/cells/cells_top_netlist.v: cells_top.sv $(CELL_WRAPPERS) $(ROOT)/rtl/wrap/ecp5_cells.sv
	mkdir -p $(BUILD)/cells
	python3 -c "import random; random.seed(1); print(''.join('%08x\n' % random.getrandbits(32) for _ in range(8192)), end='')" \
	  > $(BUILD)/cells/ram_image.hex
	head -2048 $(BUILD)/cells/ram_image.hex > $(BUILD)/cells/small_image.hex
	printf '`define CELLS_ROM_IMAGE "%s"\n`define CELLS_RAM_IMAGE "%s"\n`define CELLS_SMALL_IMAGE "%s"\n' \
	  $(ROOT)/rtl/coeff/coeff_e03.hex $(BUILD)/cells/ram_image.hex $(BUILD)/cells/small_image.hex \
	  > $(BUILD)/cells/cells_images.svh
	yosys -q -l $(BUILD)/cells/yosys.log -p "read_slang -DSYNTHESIS -I $(BUILD)/cells $(ROOT)/rtl/wrap/ecp5_cells.sv \
	  $(CELL_WRAPPERS) $(abspath cells_top.sv) --top cells_top; synth_ecp5 -nowidelut -top cells_top; \
	  rename cells_top cells_top_netlist; write_verilog -noattr $@"

$(BUILD)/cells/cells_sim: $(BUILD)/cells/cells_top_netlist.v cells_tb.sv $(MODELS)
	verilator --binary --timing --assert -j $(JOBS) --top-module cells_tb -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN --timescale 1ns/1fs -I$(YOSYS_SHARE)/ecp5 -I$(BUILD)/cells --Mdir $(BUILD)/cells/obj \
	  -o ../cells_sim $(CELL_WRAPPERS) $(abspath cells_top.sv) $< $(MODELS) $(abspath cells_tb.sv) \
	  > $(BUILD)/cells/build.log 2>&1 || { tail -30 $(BUILD)/cells/build.log; exit 1; }

cells: $(BUILD)/cells/cells_sim
	$< | tee $(BUILD)/cells/run.log
	grep -q '^PASS cells' $(BUILD)/cells/run.log

# Wrappers of cells that yosys cannot simulate stay black boxes and run as their behavioural
# models. Every other cell of the netlist must have a model, or the build stops.
$(BUILD)/wrappers_bb.sv: $(WRAPPER_FILES) blackbox_wrappers.py
	mkdir -p $(BUILD)
	python3 blackbox_wrappers.py wrappers --share $(YOSYS_SHARE) --out $@ --list $(BUILD)/wrappers.list $(WRAPPER_FILES)

$(BUILD)/rpd_top_netlist.v: $(RTL_FILES) $(BUILD)/wrappers_bb.sv $(ROOT)/flow/synth.tcl
	cd $(ROOT) && yosys -q -l $(BUILD)/yosys.log -p "read_slang -DSYNTHESIS $(TB_DEFINES) \
	  -G SLOTS_PER_CAPTURE=$(SLOTS_PER_CAPTURE) $(BUILD)/wrappers_bb.sv \
	  $(filter-out $(shell cat $(BUILD)/wrappers.list),$(RTL_FILES)) --top rpd_top; \
	  read_verilog -sv -lib $(BUILD)/wrappers_bb.sv; tcl flow/synth.tcl; rename rpd_top rpd_top_netlist; \
	  write_verilog -noattr $@.tmp"
	python3 blackbox_wrappers.py check --share $(YOSYS_SHARE) --boxes $(BUILD)/wrappers_bb.sv $@.tmp \
	  > $(BUILD)/cells.txt || { cat $(BUILD)/cells.txt; exit 1; }
	mv $@.tmp $@

synth: $(BUILD)/rpd_top_netlist.v

# a port of the netlist left unconnected by the testbench is an error
$(BUILD)/Vrpd_tb: $(BUILD)/rpd_top_netlist.v $(TB_SOURCES) $(wildcard $(TB)/*.svh) $(MODELS) $(MODEL_LIB)
	verilator --binary --timing --assert -j $(JOBS) --top-module rpd_tb $(TB_DEFINES) -DRPD_NETLIST \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Werror-PINMISSING \
	  --timescale 1ns/1fs -I$(TB) -I$(ROOT)/rtl -I$(YOSYS_SHARE)/ecp5 --x-assign unique --x-initial unique \
	  -CFLAGS "-std=c++17 -O1 -I$(ROOT)/model/include -I$(TB)/dpi" -LDFLAGS "$(MODEL_LIB)" \
	  -GSLOTS_PER_CAPTURE=$(SLOTS_PER_CAPTURE) --Mdir $(BUILD)/obj -o ../Vrpd_tb \
	  $(RTL_FILES) $(BUILD)/rpd_top_netlist.v $(MODELS) $(TB_SOURCES) \
	  $(TB)/dpi/tb_scoreboard.cpp > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; exit 1; }

sim: $(BUILD)/Vrpd_tb

run: cells sim
	python3 $(TB)/run_tests.py --binary $(BUILD)/Vrpd_tb --list $(ROOT)/tests/cases/ci.list --logs $(BUILD)/logs \
	  --jobs 1 --timeout 7200 --only t_smoke
