# release 1.3: the compact derivative of release 1.4, a full implementation in a smaller outline

COMPACT_NAME := ilama_evb_compact
COMPACT_DIR := derivative/compact
COMPACT_BUILD := build/$(COMPACT_NAME)
COMPACT_STAMPS := $(COMPACT_BUILD)/stamps
COMPACT_LOGS := $(COMPACT_BUILD)/logs
COMPACT_REPORTS := $(COMPACT_BUILD)/reports
COMPACT_CONFIG := signoff/$(COMPACT_NAME).toml
COMPACT_CHAINS := $(COMPACT_REPORTS)/scan_chains.txt

# release 1.4's netlist and constraints, named here because mk/repair.mk is read after this file
COMPACT_NETLIST := build/ilama_evb_repair/synth.v
COMPACT_SDC_FUNC := eco/repair/ilama_evb_func.sdc
COMPACT_SDC_SHIFT := eco/repair/ilama_evb_shift.sdc
COMPACT_SETUP_INPUTS := flow/setup.tcl $(COMPACT_SDC_FUNC) $(COMPACT_SDC_SHIFT)

COMPACT_ENV = BUILD_DIR=$(COMPACT_BUILD) LOG_DIR=$(COMPACT_LOGS) REPORT_DIR=$(COMPACT_REPORTS) \
  SYNTH_NETLIST=$(COMPACT_BUILD)/synth.v SDC_FUNC=$(COMPACT_SDC_FUNC) SDC_SHIFT=$(COMPACT_SDC_SHIFT) \
  SCAN_CHAIN_FILE=$(COMPACT_CHAINS)

define compact_stamp
	@mkdir -p $(COMPACT_STAMPS)
	@{ sha256sum $(1); $(if $(2),echo "$(2)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define compact_timed
	@mkdir -p $(COMPACT_LOGS) $(COMPACT_REPORTS)
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(COMPACT_LOGS)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(COMPACT_LOGS)/times.txt
endef

.PHONY: compact-synth compact-floorplan compact-pdn compact-place compact-place-repair compact-spares \
  compact-trial-route compact-check-floorplan compact-early

# release 1.4's netlist, as its own rules synthesize it
compact-synth: $(COMPACT_BUILD)/synth.v

$(COMPACT_STAMPS)/synth.sha256: $(COMPACT_NETLIST) force
	$(call compact_stamp,$(COMPACT_NETLIST))

$(COMPACT_BUILD)/synth.v: $(COMPACT_STAMPS)/synth.sha256
	cp $(COMPACT_NETLIST) $@

# floorplan, power grid and placement
compact-floorplan: $(COMPACT_BUILD)/2_floorplan.odb

$(COMPACT_STAMPS)/floorplan.sha256: $(COMPACT_BUILD)/synth.v force
	$(call compact_stamp,$(COMPACT_BUILD)/synth.v $(COMPACT_SETUP_INPUTS) $(COMPACT_DIR)/floorplan.tcl flow/scan_replace.tcl)

$(COMPACT_BUILD)/2_floorplan.odb: $(COMPACT_STAMPS)/floorplan.sha256
	$(call compact_timed,2_floorplan,$(COMPACT_ENV) OUT_DB=$@ $(OPENROAD) $(COMPACT_DIR)/floorplan.tcl)

compact-pdn: $(COMPACT_BUILD)/3_pdn.odb

$(COMPACT_STAMPS)/pdn.sha256: $(COMPACT_BUILD)/2_floorplan.odb force
	$(call compact_stamp,$(COMPACT_BUILD)/2_floorplan.odb $(COMPACT_SETUP_INPUTS) flow/pdn.tcl)

$(COMPACT_BUILD)/3_pdn.odb: $(COMPACT_STAMPS)/pdn.sha256
	$(call compact_timed,3_pdn,$(COMPACT_ENV) IN_DB=$(COMPACT_BUILD)/2_floorplan.odb OUT_DB=$@ $(OPENROAD) flow/pdn.tcl)

compact-place: $(COMPACT_BUILD)/4_place.odb

$(COMPACT_STAMPS)/place.sha256: $(COMPACT_BUILD)/3_pdn.odb force
	$(call compact_stamp,$(COMPACT_BUILD)/3_pdn.odb $(COMPACT_SETUP_INPUTS) flow/place.tcl flow/scan_stitch.tcl flow/lane_groups.tcl)

$(COMPACT_BUILD)/4_place.odb: $(COMPACT_STAMPS)/place.sha256
	$(call compact_timed,4_place,$(COMPACT_ENV) IN_DB=$(COMPACT_BUILD)/3_pdn.odb OUT_DB=$@ $(OPENROAD) flow/place.tcl)

# setup repair with ideal clocks, then the spare cells
compact-place-repair: $(COMPACT_BUILD)/4_place_repair.odb

$(COMPACT_STAMPS)/place_repair.sha256: $(COMPACT_BUILD)/4_place.odb force
	$(call compact_stamp,$(COMPACT_BUILD)/4_place.odb $(COMPACT_SETUP_INPUTS) $(COMPACT_DIR)/place_repair.tcl flow/lane_groups.tcl)

$(COMPACT_BUILD)/4_place_repair.odb: $(COMPACT_STAMPS)/place_repair.sha256
	$(call compact_timed,4_place_repair,$(COMPACT_ENV) IN_DB=$(COMPACT_BUILD)/4_place.odb OUT_DB=$@ \
	  $(OPENROAD) $(COMPACT_DIR)/place_repair.tcl)

compact-spares: $(COMPACT_BUILD)/4_spares.odb

$(COMPACT_STAMPS)/spares.sha256: $(COMPACT_BUILD)/4_place_repair.odb force
	$(call compact_stamp,$(COMPACT_BUILD)/4_place_repair.odb $(COMPACT_SETUP_INPUTS) $(COMPACT_DIR)/spares.tcl)

$(COMPACT_BUILD)/4_spares.odb: $(COMPACT_STAMPS)/spares.sha256
	$(call compact_timed,4_spares,$(COMPACT_ENV) IN_DB=$(COMPACT_BUILD)/4_place_repair.odb OUT_DB=$@ \
	  $(OPENROAD) $(COMPACT_DIR)/spares.tcl)

# the trial: global route of the placed design, for its congestion and timing
compact-trial-route: $(COMPACT_BUILD)/trial_grt.odb

$(COMPACT_BUILD)/trial_grt.odb: $(COMPACT_BUILD)/4_spares.odb $(COMPACT_DIR)/trial_route.tcl
	$(call compact_timed,trial_grt,$(COMPACT_ENV) IN_DB=$< OUT_DB=$@ $(OPENROAD) $(COMPACT_DIR)/trial_route.tcl)

COMPACT_FLOORPLAN_ENV = FLOORPLAN_UTILIZATION=64.0 FLOORPLAN_PAIR_CHANNEL=96.0 FLOORPLAN_DIE_AREA_MAX=3700000 \
  FLOORPLAN_LIMITS=signoff/$(COMPACT_NAME).limits.toml FLOORPLAN_SPARES=1

compact-check-floorplan: $(COMPACT_BUILD)/4_spares.odb
	$(call compact_timed,check_floorplan,$(COMPACT_ENV) $(COMPACT_FLOORPLAN_ENV) IN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl)

compact-early: $(COMPACT_BUILD)/4_spares.odb
	signoff run $(COMPACT_CONFIG) --early $< --out build/signoff_compact_early

# feed points of the IR-drop check, from the derivative's own grid
.PHONY: compact-power-sources
compact-power-sources: $(COMPACT_BUILD)/3_pdn.odb
	SOURCES=$(COMPACT_DIR)/power_sources.toml SOURCES_TARGET=compact-power-sources IN_DB=$< openroad -python -exit scripts/power_sources.py

# clock trees, routing, repair rounds and fill: release 1.0's stages with the speed grade's tree
# stages, which keep branch buffers on their own side of the macros and balance the core tree
.PHONY: compact-cts compact-skew compact-trunk compact-grt compact-balance compact-route compact-eco compact-eco-fix \
  compact-eco-move compact-finish

compact-cts: $(COMPACT_BUILD)/5_cts.odb

$(COMPACT_STAMPS)/cts.sha256: $(COMPACT_BUILD)/4_spares.odb force
	$(call compact_stamp,$(COMPACT_BUILD)/4_spares.odb $(COMPACT_SETUP_INPUTS) $(COMPACT_DIR)/cts.tcl flow/lane_groups.tcl)

$(COMPACT_BUILD)/5_cts.odb: $(COMPACT_STAMPS)/cts.sha256
	$(call compact_timed,5_cts,$(COMPACT_ENV) IN_DB=$(COMPACT_BUILD)/4_spares.odb OUT_DB=$@ $(OPENROAD) $(COMPACT_DIR)/cts.tcl)

compact-skew: $(COMPACT_BUILD)/5_1_skew.odb

$(COMPACT_STAMPS)/skew.sha256: $(COMPACT_BUILD)/5_cts.odb force
	$(call compact_stamp,$(COMPACT_BUILD)/5_cts.odb $(COMPACT_SETUP_INPUTS) $(FAST_DIR)/clock_skew.tcl $(FAST_DIR)/clock_tree.tcl \
	  flow/lane_groups.tcl)

$(COMPACT_BUILD)/5_1_skew.odb: $(COMPACT_STAMPS)/skew.sha256
	$(call compact_timed,5_1_skew,$(COMPACT_ENV) IN_DB=$(COMPACT_BUILD)/5_cts.odb OUT_DB=$@ $(OPENROAD) $(FAST_DIR)/clock_skew.tcl)

# the core tree's trunks without their double width, which the macro row cannot carry here
compact-trunk: $(COMPACT_BUILD)/5_2_trunk.odb

$(COMPACT_STAMPS)/trunk.sha256: $(COMPACT_BUILD)/5_1_skew.odb force
	$(call compact_stamp,$(COMPACT_BUILD)/5_1_skew.odb $(COMPACT_DIR)/trunk_rule.tcl)

$(COMPACT_BUILD)/5_2_trunk.odb: $(COMPACT_STAMPS)/trunk.sha256
	$(call compact_timed,5_2_trunk,$(COMPACT_ENV) IN_DB=$(COMPACT_BUILD)/5_1_skew.odb OUT_DB=$@ $(OPENROAD) \
	  $(COMPACT_DIR)/trunk_rule.tcl)

compact-grt: $(COMPACT_BUILD)/6_grt.odb

$(COMPACT_STAMPS)/grt.sha256: $(COMPACT_BUILD)/5_2_trunk.odb force
	$(call compact_stamp,$(COMPACT_BUILD)/5_2_trunk.odb $(COMPACT_SETUP_INPUTS) flow/global_route.tcl flow/lane_groups.tcl)

$(COMPACT_BUILD)/6_grt.odb: $(COMPACT_STAMPS)/grt.sha256
	$(call compact_timed,6_grt,$(COMPACT_ENV) IN_DB=$(COMPACT_BUILD)/5_2_trunk.odb OUT_DB=$@ $(OPENROAD) flow/global_route.tcl)

compact-balance: $(COMPACT_BUILD)/6_1_balance.odb

$(COMPACT_STAMPS)/balance.sha256: $(COMPACT_BUILD)/6_grt.odb force
	$(call compact_stamp,$(COMPACT_BUILD)/6_grt.odb $(COMPACT_SETUP_INPUTS) $(FAST_DIR)/clock_balance.tcl $(FAST_DIR)/clock_tree.tcl \
	  flow/lane_groups.tcl)

$(COMPACT_BUILD)/6_1_balance.odb: $(COMPACT_STAMPS)/balance.sha256
	$(call compact_timed,6_1_balance,$(COMPACT_ENV) IN_DB=$(COMPACT_BUILD)/6_grt.odb OUT_DB=$@ $(OPENROAD) $(FAST_DIR)/clock_balance.tcl)

compact-route: $(COMPACT_BUILD)/6_route.odb

$(COMPACT_STAMPS)/route.sha256: $(COMPACT_BUILD)/6_1_balance.odb force
	$(call compact_stamp,$(COMPACT_BUILD)/6_1_balance.odb $(COMPACT_SETUP_INPUTS) $(FASTR_DIR)/route.tcl \
	  $(FASTR_DIR)/antenna_diodes.tcl flow/lane_groups.tcl)

# release 1.5's routing stage, with diodes beside gates that still break the antenna rule
$(COMPACT_BUILD)/6_route.odb: $(COMPACT_STAMPS)/route.sha256
	$(call compact_timed,6_route,$(COMPACT_ENV) IN_DB=$(COMPACT_BUILD)/6_1_balance.odb OUT_DB=$@ $(OPENROAD) $(FASTR_DIR)/route.tcl)

compact-eco: $(COMPACT_BUILD)/7_eco.odb

$(COMPACT_STAMPS)/eco.sha256: $(COMPACT_BUILD)/6_route.odb force
	$(call compact_stamp,$(COMPACT_BUILD)/6_route.odb $(COMPACT_REPORTS)/6_route_drc.rpt $(COMPACT_SETUP_INPUTS) flow/eco.tcl \
	  flow/lane_groups.tcl flow/extract.tcl flow/spef_opens.py flow/shift_removal.tcl)

$(COMPACT_BUILD)/7_eco.odb: $(COMPACT_STAMPS)/eco.sha256
	$(call compact_timed,7_eco,$(COMPACT_ENV) IN_DB=$(COMPACT_BUILD)/6_route.odb OUT_DB=$@ $(OPENROAD) flow/eco.tcl)

compact-eco-fix: $(COMPACT_BUILD)/7_eco_fix.odb

$(COMPACT_STAMPS)/eco_fix.sha256: $(COMPACT_BUILD)/7_eco.odb force
	$(call compact_stamp,$(COMPACT_BUILD)/7_eco.odb $(COMPACT_BUILD)/7_eco_slow.spef $(COMPACT_BUILD)/7_eco_fast.spef \
	  $(COMPACT_SETUP_INPUTS) $(FASTR_DIR)/eco_fix.tcl $(FASTR_DIR)/shift_hold_ports.tcl flow/lane_groups.tcl flow/extract.tcl \
	  flow/spef_opens.py)

# release 1.5's last stage: release 1.4's, with the shift-hold ports measured in the stage
$(COMPACT_BUILD)/7_eco_fix.odb: $(COMPACT_STAMPS)/eco_fix.sha256
	$(call compact_timed,7_eco_fix,$(COMPACT_ENV) IN_DB=$(COMPACT_BUILD)/7_eco.odb OUT_DB=$@ $(OPENROAD) $(FASTR_DIR)/eco_fix.tcl)

# buffers of the last failing paths that legalization put far off their path, set back on it
compact-eco-move: $(COMPACT_BUILD)/7_eco_move.odb

$(COMPACT_STAMPS)/eco_move.sha256: $(COMPACT_BUILD)/7_eco_fix.odb force
	$(call compact_stamp,$(COMPACT_BUILD)/7_eco_fix.odb $(COMPACT_BUILD)/7_eco_fix_slow.spef $(COMPACT_BUILD)/7_eco_fix_fast.spef \
	  $(COMPACT_SETUP_INPUTS) $(COMPACT_DIR)/eco_move.tcl flow/lane_groups.tcl flow/extract.tcl flow/spef_opens.py)

$(COMPACT_BUILD)/7_eco_move.odb: $(COMPACT_STAMPS)/eco_move.sha256
	$(call compact_timed,7_eco_move,$(COMPACT_ENV) IN_DB=$(COMPACT_BUILD)/7_eco_fix.odb OUT_DB=$@ $(OPENROAD) \
	  $(COMPACT_DIR)/eco_move.tcl)

compact-finish: $(COMPACT_BUILD)/final.odb

$(COMPACT_STAMPS)/finish.sha256: $(COMPACT_BUILD)/7_eco_move.odb force
	$(call compact_stamp,$(COMPACT_BUILD)/7_eco_move.odb $(COMPACT_SETUP_INPUTS) flow/finish.tcl)

$(COMPACT_BUILD)/final.odb: $(COMPACT_STAMPS)/finish.sha256
	$(call compact_timed,8_finish,$(COMPACT_ENV) IN_DB=$(COMPACT_BUILD)/7_eco_move.odb OUT_DB=$@ $(OPENROAD) flow/finish.tcl)

# The scan check seen to fail: one spare flop taken by a fix and left off the chains
.PHONY: compact-spare-demo
compact-spare-demo: $(COMPACT_BUILD)/4_spares.odb
	$(COMPACT_ENV) IN_DB=$< OUT_DB=$(COMPACT_BUILD)/spare_demo.odb $(OPENROAD) $(COMPACT_DIR)/spare_demo.tcl \
	  > $(COMPACT_LOGS)/spare_demo.log 2>&1
	if $(COMPACT_ENV) $(COMPACT_FLOORPLAN_ENV) IN_DB=$(COMPACT_BUILD)/spare_demo.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(COMPACT_LOGS)/spare_demo_check.log 2>&1; then echo "spare demo: the check passed a used spare off its chain"; exit 1; fi
	grep -E "^scan_chains +FAIL .*spare_.* on no chain" $(COMPACT_LOGS)/spare_demo_check.log
