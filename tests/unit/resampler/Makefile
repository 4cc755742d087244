ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/model/unit-resampler
MODEL_BUILD ?= $(ROOT)/build/model/cmake
JOBS ?= 3

PACKAGE = $(ROOT)/rtl/resampler/resampler_pkg.sv
RTL = $(ROOT)/rtl/wrap/rpd_rom.sv $(ROOT)/rtl/wrap/rpd_mult18.sv $(PACKAGE) \
      $(filter-out $(PACKAGE),$(wildcard $(ROOT)/rtl/resampler/*.sv)) \
      resampler_harness.sv

.PHONY: run build

# registers without a reset start random
run: build
	$(BUILD)/Vresampler_harness +verilator+rand+reset+2 +verilator+seed+7

build:
	cmake -S $(ROOT)/model -B $(MODEL_BUILD) -DCMAKE_BUILD_TYPE=Release >/dev/null
	cmake --build $(MODEL_BUILD) --target rpdmodel -j $(JOBS)
	$(MAKE) $(BUILD)/Vresampler_harness

$(BUILD)/Vresampler_harness: $(RTL) harness.cpp $(MODEL_BUILD)/librpdmodel.a $(ROOT)/rtl/coeff/coeff_all.hex
	verilator --cc --exe --build -j $(JOBS) -Wno-fatal \
	  --x-assign unique --x-initial unique \
	  --top-module resampler_harness --Mdir $(BUILD) -o Vresampler_harness \
	  +define+RPD_COEFF_DIR=\"$(ROOT)/rtl/coeff\" \
	  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include" \
	  -LDFLAGS "$(MODEL_BUILD)/librpdmodel.a" \
	  $(RTL) $(abspath harness.cpp)
