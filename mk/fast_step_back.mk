# release 1.7: the 125 MHz speed grade of release 1.6, a full implementation in its own build folder,
# with release 1.5's patches, constraints and stages

FASTS_NAME := ilama_evb_fast_step_back
FASTS_DIR := grade/fast/step_back
# release 1.5's stages, constraints and case patches, read as they are
FASTS_STAGES := grade/fast/repair
FASTS_SCRIPTS := grade/fast
FASTS_BUILD := build/$(FASTS_NAME)
FASTS_SOURCE := $(FASTS_BUILD)/src
FASTS_STAMPS := $(FASTS_BUILD)/stamps
FASTS_LOGS := $(FASTS_BUILD)/logs
FASTS_REPORTS := $(FASTS_BUILD)/reports
FASTS_CONFIG := signoff/$(FASTS_NAME).toml
# the grade's patches on release 1.6's copy, applied in this order
FASTS_PATCHES := $(FASTS_DIR)/bench.patch $(FASTS_STAGES)/model.patch $(FASTS_STAGES)/cases.patch
FASTS_RTL_FILES = $(patsubst rtl/%,$(FASTS_SOURCE)/rtl/%,$(RTL_FILES))
FASTS_SDC_FUNC := $(FASTS_STAGES)/ilama_evb_fast_func.sdc
FASTS_SDC_SHIFT := eco/repair/ilama_evb_shift.sdc
FASTS_CHAINS := $(FASTS_REPORTS)/scan_chains.txt

# The outline is release 1.0's: its floorplan is sized from the cell area of the 1.0 freeze
# netlist, which the 1.0 floorplan stores in the database as netlist_cell_area_um2.
FASTS_CELL_AREA := 1000077.3216

FASTS_ENV = BUILD_DIR=$(FASTS_BUILD) LOG_DIR=$(FASTS_LOGS) REPORT_DIR=$(FASTS_REPORTS) \
  SYNTH_NETLIST=$(FASTS_BUILD)/synth.v SDC_FUNC=$(FASTS_SDC_FUNC) SDC_SHIFT=$(FASTS_SDC_SHIFT) \
  SCAN_CHAIN_FILE=$(FASTS_CHAINS) CELL_AREA_UM2=$(FASTS_CELL_AREA)

.PHONY: fast-step-source fast-step-synth fast-step-floorplan fast-step-pdn fast-step-place fast-step-place-repair fast-step-check-floorplan fast-step-early

define fasts_stamp
	@mkdir -p $(FASTS_STAMPS)
	@{ sha256sum $(1); $(if $(2),echo "$(2)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define fasts_timed
	@mkdir -p $(FASTS_LOGS) $(FASTS_REPORTS)
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(FASTS_LOGS)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FASTS_LOGS)/times.txt
endef

# release 1.6's patched copy, with the grade's own patches on top; its paths are named here
# because mk/step_back.mk is read after this file
FASTS_BASE := build/ilama_evb_step_back/src
FASTS_BASE_STAMP := build/ilama_evb_step_back/stamps/source.sha256

fast-step-source: $(FASTS_STAMPS)/source.sha256

$(FASTS_STAMPS)/source.sha256: step-source force
	@mkdir -p $(FASTS_STAMPS)
	@flock $(SOURCE_LOCK) sh -c '\
	  sha256sum $(FASTS_BASE_STAMP) $(FASTS_PATCHES) > $@.new && \
	  if cmp -s $@.new $@ && [ -d $(FASTS_SOURCE) ]; then rm $@.new; else \
	  rm -rf $(FASTS_SOURCE) && mkdir -p $(FASTS_SOURCE) && \
	  cp -r $(FASTS_BASE)/. $(FASTS_SOURCE)/ && \
	  for patch in $(FASTS_PATCHES); do patch -s -p1 -d $(FASTS_SOURCE) < $$patch || exit 1; done && \
	  mv $@.new $@ && echo "fast step back: $(FASTS_SOURCE) patched with $(notdir $(FASTS_PATCHES))"; fi'

# synthesis at the grade's period
fast-step-synth: $(FASTS_BUILD)/synth.v

# The netlist follows the content of the RTL alone, so that a change to the bench, the model or
# the cases leaves the layout as it is.
$(FASTS_STAMPS)/synth.sha256: $(FASTS_STAMPS)/source.sha256 force
	$(call fasts_stamp,$(FASTS_RTL_FILES) $(FASTS_SCRIPTS)/synth.tcl flow/synth.tcl flow/register_names.py)

$(FASTS_BUILD)/synth.v: $(FASTS_STAMPS)/synth.sha256
	@mkdir -p $(FASTS_LOGS)
	$(FASTS_ENV) RTL_FILES="$(FASTS_RTL_FILES)" yosys -c $(FASTS_SCRIPTS)/synth.tcl > $(FASTS_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 30 $(FASTS_LOGS)/1_synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(FASTS_BUILD)/synth_stat.txt | tail -n 2

# floorplan, power grid and placement: release 1.0's scripts with the grade's constraints
FASTS_SETUP_INPUTS := flow/setup.tcl $(FASTS_SDC_FUNC) $(FASTS_SDC_SHIFT)

fast-step-floorplan: $(FASTS_BUILD)/2_floorplan.odb

$(FASTS_STAMPS)/floorplan.sha256: $(FASTS_BUILD)/synth.v force
	$(call fasts_stamp,$(FASTS_BUILD)/synth.v $(FASTS_SETUP_INPUTS) flow/floorplan.tcl flow/scan_replace.tcl,$(FASTS_CELL_AREA))

$(FASTS_BUILD)/2_floorplan.odb: $(FASTS_STAMPS)/floorplan.sha256
	$(call fasts_timed,2_floorplan,$(FASTS_ENV) OUT_DB=$@ $(OPENROAD) flow/floorplan.tcl)

fast-step-pdn: $(FASTS_BUILD)/3_pdn.odb

$(FASTS_STAMPS)/pdn.sha256: $(FASTS_BUILD)/2_floorplan.odb force
	$(call fasts_stamp,$(FASTS_BUILD)/2_floorplan.odb $(FASTS_SETUP_INPUTS) flow/pdn.tcl)

$(FASTS_BUILD)/3_pdn.odb: $(FASTS_STAMPS)/pdn.sha256
	$(call fasts_timed,3_pdn,$(FASTS_ENV) IN_DB=$(FASTS_BUILD)/2_floorplan.odb OUT_DB=$@ $(OPENROAD) flow/pdn.tcl)

fast-step-place: $(FASTS_BUILD)/4_place.odb

$(FASTS_STAMPS)/place.sha256: $(FASTS_BUILD)/3_pdn.odb force
	$(call fasts_stamp,$(FASTS_BUILD)/3_pdn.odb $(FASTS_SETUP_INPUTS) flow/place.tcl flow/scan_stitch.tcl flow/lane_groups.tcl)

$(FASTS_BUILD)/4_place.odb: $(FASTS_STAMPS)/place.sha256
	$(call fasts_timed,4_place,$(FASTS_ENV) IN_DB=$(FASTS_BUILD)/3_pdn.odb OUT_DB=$@ $(OPENROAD) flow/place.tcl)

fast-step-check-floorplan: $(FASTS_BUILD)/4_place_repair.odb
	$(call fasts_timed,check_floorplan,$(FASTS_ENV) IN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl)

fast-step-early: $(FASTS_BUILD)/4_place.odb
	signoff run $(FASTS_CONFIG) --early $< --out build/signoff_fast_step_back_early

# setup repair on the placed design, before the clock trees
fast-step-place-repair: $(FASTS_BUILD)/4_place_repair.odb

$(FASTS_STAMPS)/place_repair.sha256: $(FASTS_BUILD)/4_place.odb force
	$(call fasts_stamp,$(FASTS_BUILD)/4_place.odb $(FASTS_SETUP_INPUTS) $(FASTS_STAGES)/place_repair.tcl flow/lane_groups.tcl)

$(FASTS_BUILD)/4_place_repair.odb: $(FASTS_STAMPS)/place_repair.sha256
	$(call fasts_timed,4_place_repair,$(FASTS_ENV) IN_DB=$(FASTS_BUILD)/4_place.odb OUT_DB=$@ $(OPENROAD) $(FASTS_STAGES)/place_repair.tcl)

# clock trees, routing, repair rounds and fill: release 1.0's scripts with the grade's constraints
.PHONY: fast-step-cts fast-step-skew fast-step-grt fast-step-balance fast-step-route fast-step-eco fast-step-eco-fix fast-step-finish

fast-step-cts: $(FASTS_BUILD)/5_cts.odb

$(FASTS_STAMPS)/cts.sha256: $(FASTS_BUILD)/4_place_repair.odb force
	$(call fasts_stamp,$(FASTS_BUILD)/4_place_repair.odb $(FASTS_SETUP_INPUTS) flow/cts.tcl flow/lane_groups.tcl)

$(FASTS_BUILD)/5_cts.odb: $(FASTS_STAMPS)/cts.sha256
	$(call fasts_timed,5_cts,$(FASTS_ENV) IN_DB=$(FASTS_BUILD)/4_place_repair.odb OUT_DB=$@ $(OPENROAD) flow/cts.tcl)

# the core tree's early branches delayed toward its latest sinks
fast-step-skew: $(FASTS_BUILD)/5_1_skew.odb

$(FASTS_STAMPS)/skew.sha256: $(FASTS_BUILD)/5_cts.odb force
	$(call fasts_stamp,$(FASTS_BUILD)/5_cts.odb $(FASTS_SETUP_INPUTS) $(FASTS_SCRIPTS)/clock_skew.tcl $(FASTS_SCRIPTS)/clock_tree.tcl \
	  flow/lane_groups.tcl)

$(FASTS_BUILD)/5_1_skew.odb: $(FASTS_STAMPS)/skew.sha256
	$(call fasts_timed,5_1_skew,$(FASTS_ENV) IN_DB=$(FASTS_BUILD)/5_cts.odb OUT_DB=$@ $(OPENROAD) $(FASTS_SCRIPTS)/clock_skew.tcl)

fast-step-grt: $(FASTS_BUILD)/6_grt.odb

$(FASTS_STAMPS)/grt.sha256: $(FASTS_BUILD)/5_1_skew.odb force
	$(call fasts_stamp,$(FASTS_BUILD)/5_1_skew.odb $(FASTS_SETUP_INPUTS) flow/global_route.tcl flow/lane_groups.tcl)

$(FASTS_BUILD)/6_grt.odb: $(FASTS_STAMPS)/grt.sha256
	$(call fasts_timed,6_grt,$(FASTS_ENV) IN_DB=$(FASTS_BUILD)/5_1_skew.odb OUT_DB=$@ $(OPENROAD) flow/global_route.tcl)

# the core tree balanced again on its global routes
fast-step-balance: $(FASTS_BUILD)/6_1_balance.odb

$(FASTS_STAMPS)/balance.sha256: $(FASTS_BUILD)/6_grt.odb force
	$(call fasts_stamp,$(FASTS_BUILD)/6_grt.odb $(FASTS_SETUP_INPUTS) $(FASTS_SCRIPTS)/clock_balance.tcl $(FASTS_SCRIPTS)/clock_tree.tcl \
	  flow/lane_groups.tcl)

$(FASTS_BUILD)/6_1_balance.odb: $(FASTS_STAMPS)/balance.sha256
	$(call fasts_timed,6_1_balance,$(FASTS_ENV) IN_DB=$(FASTS_BUILD)/6_grt.odb OUT_DB=$@ $(OPENROAD) $(FASTS_SCRIPTS)/clock_balance.tcl)

fast-step-route: $(FASTS_BUILD)/6_route.odb

$(FASTS_STAMPS)/route.sha256: $(FASTS_BUILD)/6_1_balance.odb force
	$(call fasts_stamp,$(FASTS_BUILD)/6_1_balance.odb $(FASTS_SETUP_INPUTS) $(FASTS_STAGES)/route.tcl \
	  $(FASTS_STAGES)/antenna_diodes.tcl flow/lane_groups.tcl)

# release 1.0's routing stage with diodes of its own beside gates that still break the antenna rule
$(FASTS_BUILD)/6_route.odb: $(FASTS_STAMPS)/route.sha256
	$(call fasts_timed,6_route,$(FASTS_ENV) IN_DB=$(FASTS_BUILD)/6_1_balance.odb OUT_DB=$@ $(OPENROAD) $(FASTS_STAGES)/route.tcl)

fast-step-eco: $(FASTS_BUILD)/7_eco.odb

$(FASTS_STAMPS)/eco.sha256: $(FASTS_BUILD)/6_route.odb force
	$(call fasts_stamp,$(FASTS_BUILD)/6_route.odb $(FASTS_REPORTS)/6_route_drc.rpt $(FASTS_SETUP_INPUTS) flow/eco.tcl \
	  flow/lane_groups.tcl flow/extract.tcl flow/spef_opens.py flow/shift_removal.tcl)

$(FASTS_BUILD)/7_eco.odb: $(FASTS_STAMPS)/eco.sha256
	$(call fasts_timed,7_eco,$(FASTS_ENV) IN_DB=$(FASTS_BUILD)/6_route.odb OUT_DB=$@ $(OPENROAD) flow/eco.tcl)

# release 1.4's last stage, with the shift-hold ports measured in the stage
fast-step-eco-fix: $(FASTS_BUILD)/7_eco_fix.odb

$(FASTS_STAMPS)/eco_fix.sha256: $(FASTS_BUILD)/7_eco.odb force
	$(call fasts_stamp,$(FASTS_BUILD)/7_eco.odb $(FASTS_BUILD)/7_eco_slow.spef $(FASTS_BUILD)/7_eco_fast.spef \
	  $(FASTS_SETUP_INPUTS) $(FASTS_STAGES)/eco_fix.tcl $(FASTS_STAGES)/shift_hold_ports.tcl flow/lane_groups.tcl flow/extract.tcl \
	  flow/spef_opens.py)

$(FASTS_BUILD)/7_eco_fix.odb: $(FASTS_STAMPS)/eco_fix.sha256
	$(call fasts_timed,7_eco_fix,$(FASTS_ENV) IN_DB=$(FASTS_BUILD)/7_eco.odb OUT_DB=$@ $(OPENROAD) $(FASTS_STAGES)/eco_fix.tcl)

fast-step-finish: $(FASTS_BUILD)/final.odb

$(FASTS_STAMPS)/finish.sha256: $(FASTS_BUILD)/7_eco_fix.odb force
	$(call fasts_stamp,$(FASTS_BUILD)/7_eco_fix.odb $(FASTS_SETUP_INPUTS) flow/finish.tcl)

$(FASTS_BUILD)/final.odb: $(FASTS_STAMPS)/finish.sha256
	$(call fasts_timed,8_finish,$(FASTS_ENV) IN_DB=$(FASTS_BUILD)/7_eco_fix.odb OUT_DB=$@ $(OPENROAD) flow/finish.tcl)

# the project's own checks on the grade's database
.PHONY: fast-step-check-clocks fast-step-check-gray fast-step-check-reset fast-step-check-shift fast-step-picture fast-step-picture-placed

fast-step-check-clocks: $(FASTS_BUILD)/final.odb
	$(call fasts_timed,check_clocks,$(FASTS_ENV) IN_DB=$< $(OPENROAD) scripts/check_clocks.tcl)

fast-step-check-gray: $(FASTS_BUILD)/final.odb
	$(call fasts_timed,check_gray,$(FASTS_ENV) IN_DB=$< $(OPENROAD) scripts/check_gray.tcl)

fast-step-check-reset: $(FASTS_BUILD)/synth.v scripts/reset_sim/run.py scripts/reset_sim/reset_tb.sv
	$(call fasts_timed,check_reset,python3 scripts/reset_sim/run.py $< --work $(FASTS_BUILD)/reset_sim)

fast-step-check-shift: $(FASTS_BUILD)/final.odb scripts/shift_sim/run.py scripts/shift_sim/shift_tb.sv
	$(call fasts_timed,check_shift,$(FASTS_ENV) python3 scripts/shift_sim/run.py $< --chains $(FASTS_CHAINS) \
	  --work $(FASTS_BUILD)/shift_sim)

fast-step-picture-placed: $(FASTS_BUILD)/4_place_repair.odb
	IN_DB=$< PICTURE=$(FASTS_REPORTS)/layout.png openroad -python -exit scripts/layout_picture.py

fast-step-picture: $(FASTS_BUILD)/final.odb
	$${PYTHON_EXE:-python3} scripts/routed_picture.py $(FASTS_BUILD)/final.gds $(FASTS_REPORTS)/routed.png

# hand-off views of release 1.7, apart from those of the other releases
FASTS_HANDOFF = $(MAKE) --no-print-directory -f mk/handoff.mk BUILD_DIR=$(FASTS_BUILD) SDC_FUNC=$(FASTS_SDC_FUNC) \
  SDC_SHIFT=$(FASTS_SDC_SHIFT) HANDOFF_SIGNOFF=build/signoff/$(FASTS_NAME) HANDOFF_COMMITTED=$(FASTS_DIR)/views

.PHONY: fast-step-handoff fast-step-handoff-build fast-step-handoff-views signoff-fast-step-back fast-step-signoff-run

fast-step-handoff-build: fast-step-finish
	$(FASTS_HANDOFF) handoff-build

fast-step-handoff: fast-step-finish
	$(FASTS_HANDOFF) handoff

fast-step-handoff-views: fast-step-finish
	$(FASTS_HANDOFF) handoff-views

handoff: fast-step-handoff


# Sign-off of the grade: its database, its views, the own checks and the command. The frozen
# check reads release 1.0's final database, which make signoff builds beside the grade.
FASTS_OWN_CHECKS := fast-step-check-floorplan fast-step-check-clocks fast-step-check-gray fast-step-check-reset fast-step-check-shift

signoff-fast-step-back: fast-step-finish fast-step-source
	$(MAKE) --no-print-directory fast-step-handoff-build
	$(MAKE) --no-print-directory -k -j 6 $(FASTS_OWN_CHECKS) fast-step-signoff-run

fast-step-signoff-run: $(FASTS_BUILD)/final.odb
	signoff run $(FASTS_CONFIG) -j 8 $(SIGNOFF_FLAGS)

# The timed skew run on the grade's final netlist with its sign-off extraction (hours, outside
# CI), at the grade's period
.PHONY: fast-step-check-skew-sdf

FASTS_SKEW_CROSSINGS ?= 2100
FASTS_SKEW_DIR ?= $(FASTS_BUILD)/skew_sdf

fast-step-check-skew-sdf: $(FASTS_BUILD)/final.odb
	python3 $(FASTS_SCRIPTS)/skew_sdf.py --odb $< --spef-dir build/signoff/$(FASTS_NAME)/parasitics \
	  --out $(FASTS_SKEW_DIR) --corners $(SKEW_CORNERS) --seeds $(SKEW_SEEDS) \
	  --crossings $(FASTS_SKEW_CROSSINGS) --jobs 6 --timeout $(SKEW_TIMEOUT)
