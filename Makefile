# banian_msd: synthesis in ORFS, then the team's own stages through placement

BUILD_DIR ?= build/banian_msd
# One thread count for every stage, so that a stage repeats exactly; routing at 10 threads needs
# about 36 GB of the machine's 47.
THREADS ?= 10
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= /usr/bin/python3
# The layout that sign-off, the views and the own checks judge: eco_vt, the second ECO round's
# database with its threshold voltage swaps, or an earlier one (eco2, the second round's; eco, the
# ECO's; final, the routing stage's).
LAYOUT ?= eco_vt
export BUILD_DIR FLOW_HOME
export QT_QPA_PLATFORM := offscreen

# The platform sets DONT_USE_CELLS itself, so the list goes on ORFS's command line. Beside the
# platform's entries it bars DFFHQx4, the only flop without a scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export DONT_USE_CELLS

VERILOG_FILES ?= $(if $(wildcard design.json),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

orfs_results := $(BUILD_DIR)/results/asap7/banian_msd/base
# ORFS builds 1_2_yosys.v and 1_2_yosys.sdc with one rule that names both. A parallel make runs such
# a rule once for each target, which started two syntheses writing the same files, so ORFS runs serially.
orfs := $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(BUILD_DIR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
timed = /usr/bin/time -f '$(1): %e s, %M kB' -a -o $(BUILD_DIR)/logs/runtime.txt
stage = $(call timed,$(1)) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_DIR)/logs/$(1).log flow/scripts/$(1).tcl

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place check-floorplan check-floorplan-final check-floorplan-bad \
  check-floorplan-util-bad pin-order FORCE

synth: $(BUILD_DIR)/synth.odb
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb

# stage stamps
# A stamp holds the hashes of its stage's inputs and is rewritten only when they change, so a
# stage is redone on new content and never on the fresh dates of a new checkout. Synthesis takes
# only the clock period from the constraints.
stamp_synth := $(VERILOG_FILES) $(wildcard design.json) flow/config.mk flow/scripts/synth_arrays.tcl
stamp_floorplan := flow/scripts/floorplan.tcl flow/scripts/settings.tcl flow/pin_order.csv constraints/func.sdc
stamp_pdn := flow/scripts/pdn.tcl flow/scripts/settings.tcl
stamp_place := flow/scripts/place.tcl flow/scripts/settings.tcl constraints/func.sdc
openroad_version := $(shell $(OPENROAD) -version)
settings_synth := $(shell yosys -V) $(DONT_USE_CELLS) clk_period $(shell sed -n 's/^set clk_period //p' constraints/func.sdc)
settings_floorplan := $(openroad_version)
settings_pdn := $(openroad_version)
settings_place := $(openroad_version) $(DONT_USE_CELLS)

$(BUILD_DIR)/stamps/%.sha256: FORCE
	@mkdir -p $(@D) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@{ sha256sum $(stamp_$*); echo '$(settings_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# synthesis
$(BUILD_DIR)/synth.odb: $(BUILD_DIR)/stamps/synth.sha256
	$(orfs) clean_synth
	$(call timed,synth) $(orfs) synth
	cp $(orfs_results)/1_2_yosys.v $(BUILD_DIR)/synth.v
	cp $(orfs_results)/1_synth.odb $@

# own stages
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.odb $(BUILD_DIR)/stamps/floorplan.sha256
	$(call stage,floorplan)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/stamps/pdn.sha256
	$(call stage,pdn)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/pdn.odb $(BUILD_DIR)/stamps/place.sha256
	$(call stage,place)

# pin order
pin-order:
	$(PYTHON) flow/scripts/pin_order.py flow/pin_order.csv

# floorplan targets
# Scan is stitched in a later stage, so its chains are expected to be missing until then. CI points
# PLACED_DB at its own placement.
FLOORPLAN_EXPECT ?= scan_chains
PLACED_DB ?= $(BUILD_DIR)/place.odb
check-floorplan: $(PLACED_DB)
	ODB=$(PLACED_DB) ORDER=flow/pin_order.csv EXPECT='$(FLOORPLAN_EXPECT)' \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# On the routed design the scan chains must be there.
check-floorplan-final: $(BUILD_DIR)/$(LAYOUT).odb
	ODB=$(BUILD_DIR)/$(LAYOUT).odb ORDER=flow/pin_order.csv EXPECT= \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# The check must fail on a pin order with two pins swapped.
check-floorplan-bad: $(PLACED_DB)
	! ODB=$(PLACED_DB) ORDER=tests/cases/bad_pin_order.csv EXPECT='$(FLOORPLAN_EXPECT)' \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl > $(BUILD_DIR)/reports/check_floorplan_bad.txt
	grep '^FAIL pin_order' $(BUILD_DIR)/reports/check_floorplan_bad.txt

# The check must fail on a routed database whose cells cover 50% of the core.
check-floorplan-util-bad: $(BUILD_DIR)/$(LAYOUT).odb
	mkdir -p $(BUILD_DIR)/reports
	ODB=$(BUILD_DIR)/$(LAYOUT).odb OUT=$(BUILD_DIR)/over_full.odb \
	  $(OPENROAD) -exit -no_init -no_splash tests/cases/over_full.tcl
	! ODB=$(BUILD_DIR)/over_full.odb ORDER=flow/pin_order.csv EXPECT= \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl > $(BUILD_DIR)/reports/check_floorplan_util_bad.txt
	grep '^FAIL utilization' $(BUILD_DIR)/reports/check_floorplan_util_bad.txt

# later stages, CI and sign-off
include flow/post.mk
include flow/ci.mk
