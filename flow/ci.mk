# Continuous integration and the whole sign-off run

SIGNOFF_CONFIG := signoff/banian_msd.toml
SYSTEM_PYTHON ?= /usr/bin/python3

.PHONY: ci model-test signoff-function signoff-early signoff check-vt

ci: model-test signoff-function four-state four-state-bad ci-flow check-floorplan-bad signoff-early

# reference model
model-test:
	$(SYSTEM_PYTHON) -m pytest -q model

# lock, design, bench, mutants and coverage
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/function

# constraints and taps on the placed database
signoff-early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.odb -j $(THREADS) --out build/signoff/early

# every stage to GDS, then the command and the project's own checks
signoff: route four-state scan-sim vt-share clock-report check-floorplan
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
