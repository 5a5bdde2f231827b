# release 1.5: the 125 MHz speed grade of release 1.4, a full implementation in its own build folder,
# with release 1.2's scripts

FASTR_NAME := ilama_evb_fast_repair
FASTR_DIR := grade/fast/repair
FASTR_SCRIPTS := grade/fast
FASTR_BUILD := build/$(FASTR_NAME)
FASTR_SOURCE := $(FASTR_BUILD)/src
FASTR_STAMPS := $(FASTR_BUILD)/stamps
FASTR_LOGS := $(FASTR_BUILD)/logs
FASTR_REPORTS := $(FASTR_BUILD)/reports
FASTR_CONFIG := signoff/$(FASTR_NAME).toml
# the grade's patches on release 1.4's copy, applied in this order
FASTR_PATCHES := $(addprefix $(FASTR_DIR)/,bench.patch model.patch cases.patch)
FASTR_RTL_FILES = $(patsubst rtl/%,$(FASTR_SOURCE)/rtl/%,$(RTL_FILES))
FASTR_SDC_FUNC := $(FASTR_DIR)/ilama_evb_fast_func.sdc
FASTR_SDC_SHIFT := eco/repair/ilama_evb_shift.sdc
FASTR_CHAINS := $(FASTR_REPORTS)/scan_chains.txt

# The outline is release 1.0's: its floorplan is sized from the cell area of the 1.0 freeze
# netlist, which the 1.0 floorplan stores in the database as netlist_cell_area_um2.
FASTR_CELL_AREA := 1000077.3216

FASTR_ENV = BUILD_DIR=$(FASTR_BUILD) LOG_DIR=$(FASTR_LOGS) REPORT_DIR=$(FASTR_REPORTS) \
  SYNTH_NETLIST=$(FASTR_BUILD)/synth.v SDC_FUNC=$(FASTR_SDC_FUNC) SDC_SHIFT=$(FASTR_SDC_SHIFT) \
  SCAN_CHAIN_FILE=$(FASTR_CHAINS) CELL_AREA_UM2=$(FASTR_CELL_AREA)

.PHONY: fast-repair-source fast-repair-synth fast-repair-floorplan fast-repair-pdn fast-repair-place fast-repair-place-repair fast-repair-check-floorplan fast-repair-early

define fastr_stamp
	@mkdir -p $(FASTR_STAMPS)
	@{ sha256sum $(1); $(if $(2),echo "$(2)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define fastr_timed
	@mkdir -p $(FASTR_LOGS) $(FASTR_REPORTS)
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(FASTR_LOGS)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FASTR_LOGS)/times.txt
endef

# release 1.4's patched copy, with the grade's own patches on top; its paths are named here
# because mk/repair.mk is read after this file
FASTR_BASE := build/ilama_evb_repair/src
FASTR_BASE_STAMP := build/ilama_evb_repair/stamps/source.sha256

fast-repair-source: $(FASTR_STAMPS)/source.sha256

$(FASTR_STAMPS)/source.sha256: repair-source force
	@mkdir -p $(FASTR_STAMPS)
	@flock $(SOURCE_LOCK) sh -c '\
	  sha256sum $(FASTR_BASE_STAMP) $(FASTR_PATCHES) > $@.new && \
	  if cmp -s $@.new $@ && [ -d $(FASTR_SOURCE) ]; then rm $@.new; else \
	  rm -rf $(FASTR_SOURCE) && mkdir -p $(FASTR_SOURCE) && \
	  cp -r $(FASTR_BASE)/. $(FASTR_SOURCE)/ && \
	  for patch in $(FASTR_PATCHES); do patch -s -p1 -d $(FASTR_SOURCE) < $$patch || exit 1; done && \
	  mv $@.new $@ && echo "fast repair: $(FASTR_SOURCE) patched with $(notdir $(FASTR_PATCHES))"; fi'

# synthesis at the grade's period
fast-repair-synth: $(FASTR_BUILD)/synth.v

$(FASTR_STAMPS)/synth.sha256: $(FASTR_STAMPS)/source.sha256 force
	$(call fastr_stamp,$(FASTR_STAMPS)/source.sha256 $(FASTR_SCRIPTS)/synth.tcl flow/synth.tcl flow/register_names.py)

$(FASTR_BUILD)/synth.v: $(FASTR_STAMPS)/synth.sha256
	@mkdir -p $(FASTR_LOGS)
	$(FASTR_ENV) RTL_FILES="$(FASTR_RTL_FILES)" yosys -c $(FASTR_SCRIPTS)/synth.tcl > $(FASTR_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 30 $(FASTR_LOGS)/1_synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(FASTR_BUILD)/synth_stat.txt | tail -n 2

# floorplan, power grid and placement: release 1.0's scripts with the grade's constraints
FASTR_SETUP_INPUTS := flow/setup.tcl $(FASTR_SDC_FUNC) $(FASTR_SDC_SHIFT)

fast-repair-floorplan: $(FASTR_BUILD)/2_floorplan.odb

$(FASTR_STAMPS)/floorplan.sha256: $(FASTR_BUILD)/synth.v force
	$(call fastr_stamp,$(FASTR_BUILD)/synth.v $(FASTR_SETUP_INPUTS) flow/floorplan.tcl flow/scan_replace.tcl,$(FASTR_CELL_AREA))

$(FASTR_BUILD)/2_floorplan.odb: $(FASTR_STAMPS)/floorplan.sha256
	$(call fastr_timed,2_floorplan,$(FASTR_ENV) OUT_DB=$@ $(OPENROAD) flow/floorplan.tcl)

fast-repair-pdn: $(FASTR_BUILD)/3_pdn.odb

$(FASTR_STAMPS)/pdn.sha256: $(FASTR_BUILD)/2_floorplan.odb force
	$(call fastr_stamp,$(FASTR_BUILD)/2_floorplan.odb $(FASTR_SETUP_INPUTS) flow/pdn.tcl)

$(FASTR_BUILD)/3_pdn.odb: $(FASTR_STAMPS)/pdn.sha256
	$(call fastr_timed,3_pdn,$(FASTR_ENV) IN_DB=$(FASTR_BUILD)/2_floorplan.odb OUT_DB=$@ $(OPENROAD) flow/pdn.tcl)

fast-repair-place: $(FASTR_BUILD)/4_place.odb

$(FASTR_STAMPS)/place.sha256: $(FASTR_BUILD)/3_pdn.odb force
	$(call fastr_stamp,$(FASTR_BUILD)/3_pdn.odb $(FASTR_SETUP_INPUTS) flow/place.tcl flow/scan_stitch.tcl flow/lane_groups.tcl)

$(FASTR_BUILD)/4_place.odb: $(FASTR_STAMPS)/place.sha256
	$(call fastr_timed,4_place,$(FASTR_ENV) IN_DB=$(FASTR_BUILD)/3_pdn.odb OUT_DB=$@ $(OPENROAD) flow/place.tcl)

fast-repair-check-floorplan: $(FASTR_BUILD)/4_place_repair.odb
	$(call fastr_timed,check_floorplan,$(FASTR_ENV) IN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl)

fast-repair-early: $(FASTR_BUILD)/4_place.odb
	signoff run $(FASTR_CONFIG) --early $< --out build/signoff_fast_early

# setup repair on the placed design, before the clock trees
fast-repair-place-repair: $(FASTR_BUILD)/4_place_repair.odb

$(FASTR_STAMPS)/place_repair.sha256: $(FASTR_BUILD)/4_place.odb force
	$(call fastr_stamp,$(FASTR_BUILD)/4_place.odb $(FASTR_SETUP_INPUTS) $(FASTR_DIR)/place_repair.tcl flow/lane_groups.tcl)

$(FASTR_BUILD)/4_place_repair.odb: $(FASTR_STAMPS)/place_repair.sha256
	$(call fastr_timed,4_place_repair,$(FASTR_ENV) IN_DB=$(FASTR_BUILD)/4_place.odb OUT_DB=$@ $(OPENROAD) $(FASTR_DIR)/place_repair.tcl)

# clock trees, routing, repair rounds and fill: release 1.0's scripts with the grade's constraints
.PHONY: fast-repair-cts fast-repair-skew fast-repair-grt fast-repair-balance fast-repair-route fast-repair-eco fast-repair-eco-fix fast-repair-finish

fast-repair-cts: $(FASTR_BUILD)/5_cts.odb

$(FASTR_STAMPS)/cts.sha256: $(FASTR_BUILD)/4_place_repair.odb force
	$(call fastr_stamp,$(FASTR_BUILD)/4_place_repair.odb $(FASTR_SETUP_INPUTS) flow/cts.tcl flow/lane_groups.tcl)

$(FASTR_BUILD)/5_cts.odb: $(FASTR_STAMPS)/cts.sha256
	$(call fastr_timed,5_cts,$(FASTR_ENV) IN_DB=$(FASTR_BUILD)/4_place_repair.odb OUT_DB=$@ $(OPENROAD) flow/cts.tcl)

# the core tree's early branches delayed toward its latest sinks
fast-repair-skew: $(FASTR_BUILD)/5_1_skew.odb

$(FASTR_STAMPS)/skew.sha256: $(FASTR_BUILD)/5_cts.odb force
	$(call fastr_stamp,$(FASTR_BUILD)/5_cts.odb $(FASTR_SETUP_INPUTS) $(FASTR_SCRIPTS)/clock_skew.tcl $(FASTR_SCRIPTS)/clock_tree.tcl \
	  flow/lane_groups.tcl)

$(FASTR_BUILD)/5_1_skew.odb: $(FASTR_STAMPS)/skew.sha256
	$(call fastr_timed,5_1_skew,$(FASTR_ENV) IN_DB=$(FASTR_BUILD)/5_cts.odb OUT_DB=$@ $(OPENROAD) $(FASTR_SCRIPTS)/clock_skew.tcl)

fast-repair-grt: $(FASTR_BUILD)/6_grt.odb

$(FASTR_STAMPS)/grt.sha256: $(FASTR_BUILD)/5_1_skew.odb force
	$(call fastr_stamp,$(FASTR_BUILD)/5_1_skew.odb $(FASTR_SETUP_INPUTS) flow/global_route.tcl flow/lane_groups.tcl)

$(FASTR_BUILD)/6_grt.odb: $(FASTR_STAMPS)/grt.sha256
	$(call fastr_timed,6_grt,$(FASTR_ENV) IN_DB=$(FASTR_BUILD)/5_1_skew.odb OUT_DB=$@ $(OPENROAD) flow/global_route.tcl)

# the core tree balanced again on its global routes
fast-repair-balance: $(FASTR_BUILD)/6_1_balance.odb

$(FASTR_STAMPS)/balance.sha256: $(FASTR_BUILD)/6_grt.odb force
	$(call fastr_stamp,$(FASTR_BUILD)/6_grt.odb $(FASTR_SETUP_INPUTS) $(FASTR_SCRIPTS)/clock_balance.tcl $(FASTR_SCRIPTS)/clock_tree.tcl \
	  flow/lane_groups.tcl)

$(FASTR_BUILD)/6_1_balance.odb: $(FASTR_STAMPS)/balance.sha256
	$(call fastr_timed,6_1_balance,$(FASTR_ENV) IN_DB=$(FASTR_BUILD)/6_grt.odb OUT_DB=$@ $(OPENROAD) $(FASTR_SCRIPTS)/clock_balance.tcl)

fast-repair-route: $(FASTR_BUILD)/6_route.odb

$(FASTR_STAMPS)/route.sha256: $(FASTR_BUILD)/6_1_balance.odb force
	$(call fastr_stamp,$(FASTR_BUILD)/6_1_balance.odb $(FASTR_SETUP_INPUTS) $(FASTR_DIR)/route.tcl \
	  $(FASTR_DIR)/antenna_diodes.tcl flow/lane_groups.tcl)

# release 1.0's routing stage with diodes of its own beside gates that still break the antenna rule
$(FASTR_BUILD)/6_route.odb: $(FASTR_STAMPS)/route.sha256
	$(call fastr_timed,6_route,$(FASTR_ENV) IN_DB=$(FASTR_BUILD)/6_1_balance.odb OUT_DB=$@ $(OPENROAD) $(FASTR_DIR)/route.tcl)

fast-repair-eco: $(FASTR_BUILD)/7_eco.odb

$(FASTR_STAMPS)/eco.sha256: $(FASTR_BUILD)/6_route.odb force
	$(call fastr_stamp,$(FASTR_BUILD)/6_route.odb $(FASTR_REPORTS)/6_route_drc.rpt $(FASTR_SETUP_INPUTS) flow/eco.tcl \
	  flow/lane_groups.tcl flow/extract.tcl flow/spef_opens.py flow/shift_removal.tcl)

$(FASTR_BUILD)/7_eco.odb: $(FASTR_STAMPS)/eco.sha256
	$(call fastr_timed,7_eco,$(FASTR_ENV) IN_DB=$(FASTR_BUILD)/6_route.odb OUT_DB=$@ $(OPENROAD) flow/eco.tcl)

# release 1.4's last stage, with the shift-hold ports measured in the stage
fast-repair-eco-fix: $(FASTR_BUILD)/7_eco_fix.odb

$(FASTR_STAMPS)/eco_fix.sha256: $(FASTR_BUILD)/7_eco.odb force
	$(call fastr_stamp,$(FASTR_BUILD)/7_eco.odb $(FASTR_BUILD)/7_eco_slow.spef $(FASTR_BUILD)/7_eco_fast.spef \
	  $(FASTR_SETUP_INPUTS) $(FASTR_DIR)/eco_fix.tcl $(FASTR_DIR)/shift_hold_ports.tcl flow/lane_groups.tcl flow/extract.tcl \
	  flow/spef_opens.py)

$(FASTR_BUILD)/7_eco_fix.odb: $(FASTR_STAMPS)/eco_fix.sha256
	$(call fastr_timed,7_eco_fix,$(FASTR_ENV) IN_DB=$(FASTR_BUILD)/7_eco.odb OUT_DB=$@ $(OPENROAD) $(FASTR_DIR)/eco_fix.tcl)

fast-repair-finish: $(FASTR_BUILD)/final.odb

$(FASTR_STAMPS)/finish.sha256: $(FASTR_BUILD)/7_eco_fix.odb force
	$(call fastr_stamp,$(FASTR_BUILD)/7_eco_fix.odb $(FASTR_SETUP_INPUTS) flow/finish.tcl)

$(FASTR_BUILD)/final.odb: $(FASTR_STAMPS)/finish.sha256
	$(call fastr_timed,8_finish,$(FASTR_ENV) IN_DB=$(FASTR_BUILD)/7_eco_fix.odb OUT_DB=$@ $(OPENROAD) flow/finish.tcl)

# the project's own checks on the grade's database
.PHONY: fast-repair-check-clocks fast-repair-check-gray fast-repair-check-reset fast-repair-check-shift fast-repair-picture fast-repair-picture-placed

fast-repair-check-clocks: $(FASTR_BUILD)/final.odb
	$(call fastr_timed,check_clocks,$(FASTR_ENV) IN_DB=$< $(OPENROAD) scripts/check_clocks.tcl)

fast-repair-check-gray: $(FASTR_BUILD)/final.odb
	$(call fastr_timed,check_gray,$(FASTR_ENV) IN_DB=$< $(OPENROAD) scripts/check_gray.tcl)

fast-repair-check-reset: $(FASTR_BUILD)/synth.v scripts/reset_sim/run.py scripts/reset_sim/reset_tb.sv
	$(call fastr_timed,check_reset,python3 scripts/reset_sim/run.py $< --work $(FASTR_BUILD)/reset_sim)

fast-repair-check-shift: $(FASTR_BUILD)/final.odb scripts/shift_sim/run.py scripts/shift_sim/shift_tb.sv
	$(call fastr_timed,check_shift,$(FASTR_ENV) python3 scripts/shift_sim/run.py $< --chains $(FASTR_CHAINS) \
	  --work $(FASTR_BUILD)/shift_sim)

fast-repair-picture-placed: $(FASTR_BUILD)/4_place_repair.odb
	IN_DB=$< PICTURE=$(FASTR_REPORTS)/layout.png openroad -python -exit scripts/layout_picture.py

fast-repair-picture: $(FASTR_BUILD)/final.odb
	$${PYTHON_EXE:-python3} scripts/routed_picture.py $(FASTR_BUILD)/final.gds $(FASTR_REPORTS)/routed.png

# hand-off views of release 1.5, apart from those of the other releases
FASTR_HANDOFF = $(MAKE) --no-print-directory -f mk/handoff.mk BUILD_DIR=$(FASTR_BUILD) SDC_FUNC=$(FASTR_SDC_FUNC) \
  SDC_SHIFT=$(FASTR_SDC_SHIFT) HANDOFF_SIGNOFF=build/signoff/$(FASTR_NAME) HANDOFF_COMMITTED=$(FASTR_DIR)/views

.PHONY: fast-repair-handoff fast-repair-handoff-build fast-repair-handoff-views signoff-fast-repair fast-repair-signoff-run

fast-repair-handoff-build: fast-repair-finish
	$(FASTR_HANDOFF) handoff-build

fast-repair-handoff: fast-repair-finish
	$(FASTR_HANDOFF) handoff

fast-repair-handoff-views: fast-repair-finish
	$(FASTR_HANDOFF) handoff-views

handoff: fast-repair-handoff

# Sign-off of the grade: its database, its views, the own checks and the command. The frozen
# check reads release 1.0's final database, which make signoff builds beside the grade.
FASTR_OWN_CHECKS := fast-repair-check-floorplan fast-repair-check-clocks fast-repair-check-gray fast-repair-check-reset fast-repair-check-shift

signoff-fast-repair: fast-repair-finish fast-repair-source
	$(MAKE) --no-print-directory fast-repair-handoff-build
	$(MAKE) --no-print-directory -k -j 6 $(FASTR_OWN_CHECKS) fast-repair-signoff-run

fast-repair-signoff-run: $(FASTR_BUILD)/final.odb
	signoff run $(FASTR_CONFIG) -j 8 $(SIGNOFF_FLAGS)

# The timed skew run on the grade's final netlist with its sign-off extraction (hours, outside
# CI), at the grade's period
.PHONY: fast-repair-check-skew-sdf

FASTR_SKEW_CROSSINGS ?= 2100
FASTR_SKEW_DIR ?= $(FASTR_BUILD)/skew_sdf

fast-repair-check-skew-sdf: $(FASTR_BUILD)/final.odb
	python3 $(FASTR_SCRIPTS)/skew_sdf.py --odb $< --spef-dir build/signoff/$(FASTR_NAME)/parasitics \
	  --out $(FASTR_SKEW_DIR) --corners $(SKEW_CORNERS) --seeds $(SKEW_SEEDS) \
	  --crossings $(FASTR_SKEW_CROSSINGS) --jobs 6 --timeout $(SKEW_TIMEOUT)
