# Stages after placement (scan, clock tree, routing, ECO) and the checks on their results

.PHONY: scan cts hold route eco eco2 eco_vt views scan-sim scan-sim-bad four-state four-state-bad async-reset-cone async-reset-cone-bad vt-share vt-share-bad clock-report

scan: $(BUILD_DIR)/scan.odb
cts: $(BUILD_DIR)/cts.odb
hold: $(BUILD_DIR)/hold.odb
route: $(BUILD_DIR)/final.odb
eco: $(BUILD_DIR)/eco.odb
eco2: $(BUILD_DIR)/eco2.odb
eco_vt: $(BUILD_DIR)/eco_vt.odb

stamp_scan := flow/scripts/scan.tcl flow/scripts/settings.tcl constraints/func.sdc
stamp_cts := flow/scripts/cts.tcl flow/scripts/settings.tcl constraints/func.sdc
stamp_hold := flow/scripts/hold.tcl flow/scripts/settings.tcl constraints/func.sdc constraints/shift.sdc
stamp_route := flow/scripts/route.tcl flow/scripts/settings.tcl
stamp_eco := flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/spef_filter.py flow/scripts/settings.tcl constraints/func.sdc constraints/shift.sdc
stamp_eco_route := flow/scripts/eco_route.tcl flow/scripts/extract.tcl flow/scripts/stream.tcl flow/scripts/settings.tcl constraints/func.sdc
stamp_eco2 := flow/scripts/eco2.tcl flow/scripts/eco_procs.tcl flow/scripts/spef_filter.py flow/scripts/settings.tcl \
  constraints/func.sdc constraints/shift.sdc
stamp_eco2_route := flow/scripts/eco2_route.tcl flow/scripts/eco_procs.tcl flow/scripts/stream.tcl flow/scripts/settings.tcl \
  constraints/func.sdc
stamp_eco_vt := flow/scripts/eco_vt.tcl flow/scripts/eco_procs.tcl flow/scripts/stream.tcl flow/scripts/extract.tcl \
  flow/scripts/settings.tcl constraints/func.sdc
settings_scan = $(settings_place)
settings_cts = $(settings_place)
settings_hold = $(settings_place)
settings_route = $(settings_floorplan) $(shell klayout -v)
settings_eco = $(settings_route) $(DONT_USE_CELLS)
settings_eco_route = $(settings_route)
settings_eco2 = $(settings_eco)
settings_eco2_route = $(settings_route)
settings_eco_vt = $(settings_route)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/place.odb $(BUILD_DIR)/stamps/scan.sha256
	$(call stage,scan)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/scan.odb $(BUILD_DIR)/stamps/cts.sha256
	$(call stage,cts)

# Hold in each mode at both corners, and setup at SS again, in the steps that flow/scripts/hold.tcl
# gives, in its order
hold_steps := func csr_ff csr_ss shift_ff shift_ss final
$(BUILD_DIR)/hold.odb: $(BUILD_DIR)/cts.odb $(BUILD_DIR)/stamps/hold.sha256
	for step in $(hold_steps); do \
	  HOLD_STEP=$$step $(call timed,hold_'$$step') $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    -log $(BUILD_DIR)/logs/hold_$$step.log flow/scripts/hold.tcl || exit 1; \
	done
	cp $(BUILD_DIR)/hold_$(lastword $(hold_steps)).odb $@

# A stage's detailed route must end without a violation: the router writes every violation left to
# its report (empty when there is none), and the stage fails on a missing report or on any entry.
drc_clean = test -f $(1) && ! grep -q 'violation type' $(1) || \
  { echo "$(1): missing, or routing violations left: $$(grep -c 'violation type' $(1) 2>/dev/null)"; exit 1; }

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/hold.odb $(BUILD_DIR)/stamps/route.sha256
	$(call stage,route)
	$(call drc_clean,$(BUILD_DIR)/reports/route_drc.rpt)

# The ECO repairs slew, setup and hold on the routed database, legalises and routes the changed nets
# globally (eco_placed.odb), then routes them in detail, fills, streams and extracts (eco.odb). make
# The second round below starts from it.
# The steps, in the order that flow/scripts/eco.tcl gives them
eco_steps := setup hold hold_csr_ff hold_csr_ss shift typical finish final
$(BUILD_DIR)/eco_placed.odb: $(BUILD_DIR)/final.odb $(BUILD_DIR)/stamps/eco.sha256
	DESIGN=final $(call stage,extract)
	for step in $(eco_steps); do \
	  ECO_STEP=$$step $(call timed,eco_'$$step') $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    -log $(BUILD_DIR)/logs/eco_$$step.log flow/scripts/eco.tcl || exit 1; \
	done

# Up to five attempts, each from eco_placed.odb; an attempt that stops on a pin without an access
# point leaves eco_route.retry and adds the pin's net to eco_reroute.txt (flow/scripts/eco_route.tcl).
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco_placed.odb $(BUILD_DIR)/stamps/eco_route.sha256
	rm -f $(BUILD_DIR)/eco_reroute.txt $(BUILD_DIR)/eco_route.retry
	for attempt in 1 2 3 4 5; do \
	  $(call stage,eco_route) && break; \
	  test -f $(BUILD_DIR)/eco_route.retry && test $$attempt -lt 5 || exit 1; \
	  rm $(BUILD_DIR)/eco_route.retry; \
	done
	$(call drc_clean,$(BUILD_DIR)/reports/eco_drc.rpt)

# The second round repairs what the ECO's route left, on its routed and extracted database
# (flow/scripts/eco2.tcl), and routes its changes in the same way (eco2.odb).
eco2_steps := ports setup hold hold_csr_ff hold_csr_ss shift typical final
$(BUILD_DIR)/eco2_placed.odb: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/stamps/eco2.sha256
	for step in $(eco2_steps); do \
	  ECO2_STEP=$$step $(call timed,eco2_'$$step') $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    -log $(BUILD_DIR)/logs/eco2_$$step.log flow/scripts/eco2.tcl || exit 1; \
	done

$(BUILD_DIR)/eco2.odb: $(BUILD_DIR)/eco2_placed.odb $(BUILD_DIR)/stamps/eco2_route.sha256
	rm -f $(BUILD_DIR)/eco2_reroute.txt $(BUILD_DIR)/eco2_route.retry
	for attempt in 1 2 3 4 5; do \
	  $(call stage,eco2_route) && break; \
	  test -f $(BUILD_DIR)/eco2_route.retry && test $$attempt -lt 5 || exit 1; \
	  rm $(BUILD_DIR)/eco2_route.retry; \
	done
	$(call drc_clean,$(BUILD_DIR)/reports/eco2_drc.rpt)

# Threshold voltage swaps on the second round's layout, its wires kept (flow/scripts/eco_vt.tcl), then
# its extraction. make signoff judges it unless LAYOUT names an earlier layout.
$(BUILD_DIR)/eco_vt.odb: $(BUILD_DIR)/eco2.odb $(BUILD_DIR)/stamps/eco_vt.sha256
	$(call stage,eco_vt)
	DESIGN=eco_vt $(call stage,extract)

# hand-off views
# They are written from the layout that sign-off judges (LAYOUT). One session a corner, SS first,
# then a checksum of every file.
stamp_views := flow/scripts/views.tcl flow/scripts/settings.tcl constraints/func.sdc constraints/shift.sdc \
  flow/pin_order.csv signoff/bumps.toml
settings_views = $(openroad_version) layout $(LAYOUT)

views: $(BUILD_DIR)/views/SHA256SUMS

$(BUILD_DIR)/views/SHA256SUMS: $(BUILD_DIR)/$(LAYOUT).odb $(BUILD_DIR)/stamps/views.sha256
	rm -rf $(BUILD_DIR)/views
	for corner in SS TT FF; do \
	  LAYOUT=$(LAYOUT) CORNER=$$corner $(call timed,views_'$$corner') $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    -log $(BUILD_DIR)/logs/views_$$corner.log flow/scripts/views.tcl || exit 1; \
	done
	cd $(BUILD_DIR)/views && sha256sum * > SHA256SUMS

# own checks
scan-sim: $(BUILD_DIR)/$(LAYOUT).odb
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(BUILD_DIR)/$(LAYOUT).v --chains $(BUILD_DIR)/scan_chains.txt \
	  --work $(BUILD_DIR)/scan_sim

# The simulation must fail on a netlist with one flop of chain 5 cut off from its predecessor.
scan-sim-bad: $(BUILD_DIR)/$(LAYOUT).odb
	mkdir -p $(BUILD_DIR)/reports
	! $(PYTHON) scripts/scan_shift_sim.py --netlist $(BUILD_DIR)/$(LAYOUT).v --chains $(BUILD_DIR)/scan_chains.txt \
	  --work $(BUILD_DIR)/scan_sim_bad --break-chain 5 > $(BUILD_DIR)/reports/scan_sim_bad.txt
	grep '^FAIL' $(BUILD_DIR)/reports/scan_sim_bad.txt

four-state:
	WORK=$(BUILD_DIR)/four_state scripts/four_state_sim.sh

# The check must fail on RTL whose write address holding register has no reset.
four-state-bad:
	mkdir -p $(BUILD_DIR)/reports
	! WORK=$(BUILD_DIR)/four_state_bad PATCH=tests/cases/four_state_bad.patch \
	  scripts/four_state_sim.sh > $(BUILD_DIR)/reports/four_state_bad.txt
	grep '^FAIL' $(BUILD_DIR)/reports/four_state_bad.txt

# The cleared flops of the reset synchronizers may reach only the synchronizers' own flops.
reset_synchronizers := u_core_reset_sync u_csr_reset_sync
async-reset-cone: $(BUILD_DIR)/synth.odb
	mkdir -p $(BUILD_DIR)/reports
	DESIGN_DB=$(BUILD_DIR)/synth.odb ALLOW='$(reset_synchronizers)' $(OPENROAD) -exit -no_init -no_splash -threads 1 \
	  scripts/async_reset_cone.tcl > $(BUILD_DIR)/reports/async_reset_cone.txt; \
	  status=$$?; cat $(BUILD_DIR)/reports/async_reset_cone.txt; test $$status = 0
	grep -q '^PASS' $(BUILD_DIR)/reports/async_reset_cone.txt

# The check must fail on a netlist in which a DROPS register takes the core synchronizer's cleared flop.
async-reset-cone-bad: $(BUILD_DIR)/synth.odb
	mkdir -p $(BUILD_DIR)/reports
	! DESIGN_DB=$(BUILD_DIR)/synth.odb ALLOW='$(reset_synchronizers)' EDIT=tests/cases/async_reset_bad.tcl \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/async_reset_cone.tcl > $(BUILD_DIR)/reports/async_reset_cone_bad.txt
	grep '^FAIL' $(BUILD_DIR)/reports/async_reset_cone_bad.txt

vt-share: $(BUILD_DIR)/$(LAYOUT).odb
	$(PYTHON) scripts/vt_share.py $(BUILD_DIR)/$(LAYOUT).odb

# The check must fail on a netlist with 40% SLVT cells.
vt-share-bad:
	mkdir -p $(BUILD_DIR)/reports
	! $(PYTHON) scripts/vt_share.py tests/cases/slvt_heavy.v > $(BUILD_DIR)/reports/vt_share_bad.txt
	grep '^FAIL' $(BUILD_DIR)/reports/vt_share_bad.txt

# One corner a session, because with two loaded csr_clk mixes their latencies.
clock-report: $(BUILD_DIR)/$(LAYOUT).odb
	for corner in SS FF; do \
	  DESIGN_DB=$(BUILD_DIR)/$(LAYOUT).odb CLOCK_CORNER=$$corner \
	    $(OPENROAD) -exit -no_init -no_splash scripts/clock_report.tcl || exit 1; \
	done
