# Unit testbench, lint and trial synthesis of the sorted-QR engine
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_qr
VERILATOR ?= verilator
YOSYS ?= yosys
PYTHON ?= python3

RTL_FILES := $(wildcard $(ROOT)/rtl/msd_qr_*.sv)
VERILATOR_FLAGS := --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: all bench lint synth

all: lint bench

$(BUILD)/qr_vectors.hex: gen_qr_vectors.py $(ROOT)/model/msd_model.py
	mkdir -p $(BUILD)
	$(PYTHON) gen_qr_vectors.py $@

bench: $(BUILD)/qr_vectors.hex
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module msd_qr_engine_tb -Mdir $(BUILD)/obj -o msd_qr_engine_tb \
	  $(RTL_FILES) msd_qr_engine_tb.sv >$(BUILD)/bench.build.log 2>&1 || (cat $(BUILD)/bench.build.log; exit 1)
	cd $(ROOT) && $(BUILD)/obj/msd_qr_engine_tb | tee $(BUILD)/bench.log
	grep -qx PASS $(BUILD)/bench.log && ! grep -qx FAIL $(BUILD)/bench.log

lint:
	$(VERILATOR) --lint-only -Wall --top-module msd_qr_engine $(RTL_FILES)

synth:
	mkdir -p $(BUILD)
	cd $(ROOT) && $(YOSYS) -q -l $(BUILD)/synth.log -p "read_slang $(RTL_FILES); synth -top msd_qr_engine; stat"
