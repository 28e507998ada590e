# Continuous integration and the whole sign-off run

SIGNOFF_CONFIG := signoff/banian_msd.toml
SYSTEM_PYTHON ?= /usr/bin/python3

.PHONY: ci ci-flow global-place model-test signoff-function signoff-early signoff signoff-record check-vt

# CI
# One make runs every part, so the checks on the placed database start as soon as CI's placement
# ends, beside the grid stage. The function checks run beside synthesis and CI's placement beside the
# grid stage, which hold a core each, so those two take one thread fewer. The flow's stages keep
# THREADS.
side_threads := $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) - 1 : 1 )))
ci_flow := pdn check-floorplan check-floorplan-bad signoff-early PLACED_DB=$(BUILD_DIR)/global_place.odb
ci:
	$(MAKE) --no-print-directory -j 5 signoff-function model-test four-state four-state-bad async-reset-cone async-reset-cone-bad $(ci_flow)

# the flow through global placement, the floorplan check and its bad case, and the early run
ci-flow:
	$(MAKE) --no-print-directory -j 4 $(ci_flow)

# CI's placement
# It places the floorplan's database, beside the grid stage, and stops after global placement and
# legalization, where place.tcl goes on to repair and detailed placement.
stamp_global_place := flow/scripts/global_place.tcl flow/scripts/settings.tcl constraints/func.sdc
settings_global_place = $(settings_place)
global-place: $(BUILD_DIR)/global_place.odb
$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/stamps/global_place.sha256
	$(call timed,global_place) $(OPENROAD) -exit -no_init -threads $(side_threads) \
	  -log $(BUILD_DIR)/logs/global_place.log flow/scripts/global_place.tcl

# reference model
model-test:
	$(SYSTEM_PYTHON) -m pytest -q model

# lock, design, bench, mutants and coverage
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(side_threads) --out build/signoff/function

# constraints and taps on the placed database
signoff-early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) -j $(THREADS) --out build/signoff/early

# every stage to GDS, the ECO and the views, then the command and the project's own checks on the layout
# The command runs in the background with its own job count, since routing has ended and the cores are
# free; the project's own checks run beside it. Every check runs even after another has failed, and the
# target fails if any did. The command's output is printed when it ends and kept in logs/signoff_run.log.
SIGNOFF_JOBS ?= $(THREADS)
# SIGNOFF_ARGS=--record also writes runs/signoff.csv, the figures that the record check holds later runs to
SIGNOFF_ARGS ?=
own_checks := four-state four-state-bad async-reset-cone async-reset-cone-bad scan-sim scan-sim-bad vt-share vt-share-bad clock-report check-floorplan-final \
  check-floorplan-bad check-floorplan-util-bad
signoff: $(BUILD_DIR)/$(LAYOUT).odb views
	status=0; rm -f $(BUILD_DIR)/logs/signoff_run.rc; \
	{ signoff run $(SIGNOFF_CONFIG) -D layout=$(LAYOUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(BUILD_DIR)/logs/signoff_run.rc; } \
	  > $(BUILD_DIR)/logs/signoff_run.log 2>&1 & pid=$$!; \
	for check in $(own_checks); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	wait $$pid; cat $(BUILD_DIR)/logs/signoff_run.log; \
	test "$$(cat $(BUILD_DIR)/logs/signoff_run.rc 2>/dev/null)" = 0 || { echo "FAIL signoff run"; status=1; }; \
	exit $$status

# A whole run that writes runs/signoff.csv, the figures that the record check holds later runs to.
# Run it after a change that moves them, and commit the file; CI can't record.
signoff-record: $(BUILD_DIR)/$(LAYOUT).odb views
	signoff run $(SIGNOFF_CONFIG) -D layout=$(LAYOUT) -j $(THREADS) --record
