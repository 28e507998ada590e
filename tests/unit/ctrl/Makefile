# Unit testbenches of the reset, clock-gate, CSR and LLR output modules, and of the simulation models
HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
BUILD ?= $(ROOT)/build/unit_ctrl
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp

RTL := $(ROOT)/rtl
MODELS := $(ROOT)/tests/models
# Verilator 5.046 splits a long initial block across C++ files and loses the join state of a fork in it
# (msd_csr_tb), so function splitting is turned off.
VERILATOR_FLAGS := --binary --timing -j 2 --build-jobs 2 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD

BENCHES := msd_reset_sync_tb msd_clock_gate_tb msd_csr_tb msd_llr_out_tb fakeram7_2048x39_tb
ICARUS_BENCHES := $(BENCHES)

msd_reset_sync_tb_FILES := $(RTL)/msd_reset_sync.sv
msd_clock_gate_tb_FILES := $(MODELS)/ICGx1_ASAP7_75t_R.v $(RTL)/msd_clock_gate.sv
msd_csr_tb_FILES := $(MODELS)/ICGx1_ASAP7_75t_R.v $(RTL)/msd_clock_gate.sv $(RTL)/msd_reset_sync.sv $(RTL)/msd_csr.sv
msd_llr_out_tb_FILES := $(MODELS)/ICGx1_ASAP7_75t_R.v $(RTL)/msd_clock_gate.sv $(RTL)/msd_reset_sync.sv $(RTL)/msd_llr_out.sv
fakeram7_2048x39_tb_FILES := $(MODELS)/fakeram7_2048x39.v

LINT_FILES := $(RTL)/msd_reset_sync.sv $(RTL)/msd_clock_gate.sv $(RTL)/msd_csr.sv $(RTL)/msd_llr_out.sv
LINT_TOPS := msd_reset_sync msd_clock_gate msd_csr msd_llr_out

.PHONY: all verilator icarus lint $(BENCHES) $(addprefix icarus-,$(ICARUS_BENCHES))

all: verilator icarus

verilator: $(BENCHES)

icarus: $(addprefix icarus-,$(ICARUS_BENCHES))

$(BENCHES):
	mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $@ -Mdir $(BUILD)/$@ -o $@ $($@_FILES) $(HERE)/$@.sv >$(BUILD)/$@.build.log 2>&1 || (cat $(BUILD)/$@.build.log; exit 1)
	cd $(ROOT) && $(BUILD)/$@/$@ | tee $(BUILD)/$@.log
	grep -qx PASS $(BUILD)/$@.log

$(addprefix icarus-,$(ICARUS_BENCHES)): icarus-%:
	mkdir -p $(BUILD)/icarus
	$(IVERILOG) -g2012 -s $* -o $(BUILD)/icarus/$*.vvp $($*_FILES) $(HERE)/$*.sv
	cd $(ROOT) && $(VVP) -n $(BUILD)/icarus/$*.vvp | tee $(BUILD)/icarus/$*.log
	grep -qx PASS $(BUILD)/icarus/$*.log

lint:
	for top in $(LINT_TOPS); do \
	  $(VERILATOR) --lint-only -Wall --top-module $$top $(HERE)/lint.vlt $(LINT_FILES) $(MODELS)/ICGx1_ASAP7_75t_R.v || exit 1; \
	done
