# Unit testbench of the detection datapath against the reference model
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_det
VERILATOR ?= verilator
PYTHON ?= python3
YOSYS ?= yosys
THREADS ?= 2

RTL := $(ROOT)/rtl
MODELS := $(ROOT)/tests/models
DET_FILES := $(sort $(wildcard $(RTL)/msd_det_*.sv)) $(RTL)/msd_detector.sv
SIM_FILES := $(MODELS)/ICGx1_ASAP7_75t_R.v $(RTL)/msd_clock_gate.sv $(DET_FILES)
VERILATOR_FLAGS := --binary --timing -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD

# tones per run, by branch count
TONES_4 ?= 3000
TONES_2 ?= 600
TONES_8 ?= 600

.PHONY: all lint run-2 run-4 run-8 area

all: lint run-4 run-2 run-8

# Unused-bit warnings are left out: they list bits dropped on purpose (rounding shifts, record fields).
lint:
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module msd_detector $(SIM_FILES)

$(BUILD)/vec_b%/tones.txt: gen_vectors.py $(ROOT)/model/msd_model.py
	$(PYTHON) gen_vectors.py --tones $(TONES_$*) --branches $* --seed $* --out $(BUILD)/vec_b$*

$(BUILD)/sim_b%/Vmsd_detector_tb: msd_detector_tb.sv $(SIM_FILES)
	$(VERILATOR) $(VERILATOR_FLAGS) -GNUM_BRANCHES=$* --top-module msd_detector_tb -Mdir $(BUILD)/sim_b$* \
	  -o Vmsd_detector_tb $(SIM_FILES) msd_detector_tb.sv > $(BUILD)/sim_b$*.build.log 2>&1 || (cat $(BUILD)/sim_b$*.build.log; exit 1)

run-2 run-4 run-8: run-%: $(BUILD)/vec_b%/tones.txt $(BUILD)/sim_b%/Vmsd_detector_tb
	$(BUILD)/sim_b$*/Vmsd_detector_tb +vectors=$(BUILD)/vec_b$* | tee $(BUILD)/run_b$*.log
	grep -qx PASS $(BUILD)/run_b$*.log

# Cell estimate with generic gates; the kit's clock gate is read as a blackbox.
area:
	for b in 2 4 8; do \
	  $(YOSYS) -q -p "read_verilog -sv -lib $(MODELS)/ICGx1_ASAP7_75t_R.v; read_slang $(RTL)/msd_clock_gate.sv $(DET_FILES) -G NUM_BRANCHES=$$b; synth -top msd_detector; tee -o $(BUILD)/area_b$$b.txt stat" > /dev/null; \
	  echo "NUM_BRANCHES=$$b: $$(grep -E '^ +[0-9]+ +cells$$' $(BUILD)/area_b$$b.txt | tail -1)"; \
	done
