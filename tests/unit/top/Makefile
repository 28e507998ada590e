# Control-level testbench of banian_msd: channel framing, tags, armed settings, port schedule, resets
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_top
VERILATOR ?= verilator

MODELS := $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.v $(ROOT)/tests/models/fakeram7_2048x39.v
RTL := $(wildcard $(ROOT)/rtl/*.sv)
BENCH := banian_msd_top_tb
BINARY := $(BUILD)/$(BENCH)/$(BENCH)
VERILATOR_FLAGS := --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD

TESTS := framing packet reset symbol

.PHONY: all lint $(TESTS)

all: $(TESTS)

$(BINARY): $(MODELS) $(RTL) $(BENCH).sv
	mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH) -Mdir $(BUILD)/$(BENCH) -o $(BENCH) \
	  $(MODELS) $(RTL) $(BENCH).sv >$(BUILD)/$(BENCH).build.log 2>&1 || (tail -40 $(BUILD)/$(BENCH).build.log; exit 1)

$(TESTS): %: $(BINARY)
	cd $(ROOT) && $(BINARY) +test=$* | tee $(BUILD)/$*.log
	grep -qx PASS $(BUILD)/$*.log

lint:
	$(VERILATOR) --lint-only -Wall --top-module banian_msd $(MODELS) $(RTL)
