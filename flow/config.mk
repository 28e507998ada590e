# ORFS settings for synthesis of banian_msd; later stages are flow/scripts/*.tcl

repository := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = banian_msd
export PLATFORM = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(repository)/,$(shell /usr/bin/python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(repository)/design.json))
export SDC_FILE = $(repository)/constraints/func.sdc

# arrays
export SYNTH_CANONICALIZE_TCL = $(repository)/flow/scripts/synth_arrays.tcl

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# libraries
# LVT comes first, so flops and clock buffers are LVT. RVT stays in because the
# clock gate wrappers instantiate ICGx1_ASAP7_75t_R.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# mapping
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock, so adders
# are left to ABC, and the generic ABC pass inside synth is skipped.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
