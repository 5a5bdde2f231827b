# release 1.2: the 125 MHz speed grade of release 1.1, a full implementation in its own build folder

FAST_NAME := ilama_evb_fast
FAST_DIR := grade/fast
FAST_BUILD := build/$(FAST_NAME)
FAST_SOURCE := $(FAST_BUILD)/src
FAST_STAMPS := $(FAST_BUILD)/stamps
FAST_LOGS := $(FAST_BUILD)/logs
FAST_REPORTS := $(FAST_BUILD)/reports
FAST_CONFIG := signoff/$(FAST_NAME).toml
# the grade's patches, applied in this order
FAST_PATCHES := $(addprefix $(FAST_DIR)/,bench.patch cases.patch model.patch)
FAST_RTL_FILES = $(patsubst rtl/%,$(FAST_SOURCE)/rtl/%,$(RTL_FILES))
FAST_SDC_FUNC := $(FAST_DIR)/ilama_evb_fast_func.sdc
FAST_SDC_SHIFT := $(SDC_SHIFT)
FAST_CHAINS := $(FAST_REPORTS)/scan_chains.txt

# The outline is release 1.0's: its floorplan is sized from the cell area of the 1.0 freeze
# netlist, which the 1.0 floorplan stores in the database as netlist_cell_area_um2.
FAST_CELL_AREA := 1000077.3216

FAST_ENV = BUILD_DIR=$(FAST_BUILD) LOG_DIR=$(FAST_LOGS) REPORT_DIR=$(FAST_REPORTS) \
  SYNTH_NETLIST=$(FAST_BUILD)/synth.v SDC_FUNC=$(FAST_SDC_FUNC) SDC_SHIFT=$(FAST_SDC_SHIFT) \
  SCAN_CHAIN_FILE=$(FAST_CHAINS) CELL_AREA_UM2=$(FAST_CELL_AREA)

.PHONY: fast-source fast-synth fast-floorplan fast-pdn fast-place fast-place-repair fast-check-floorplan fast-early

define fast_stamp
	@mkdir -p $(FAST_STAMPS)
	@{ sha256sum $(1); $(if $(2),echo "$(2)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define fast_timed
	@mkdir -p $(FAST_LOGS) $(FAST_REPORTS)
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(FAST_LOGS)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FAST_LOGS)/times.txt
endef

# release 1.1's patched copy, with the grade's own patches on top
fast-source: $(FAST_STAMPS)/source.sha256

$(FAST_STAMPS)/source.sha256: eco-source force
	@mkdir -p $(FAST_STAMPS)
	@flock $(SOURCE_LOCK) sh -c '\
	  sha256sum $(ECO_STAMPS)/source.sha256 $(ECO_REFERENCE) $(FAST_PATCHES) > $@.new && \
	  if cmp -s $@.new $@ && [ -d $(FAST_SOURCE) ]; then rm $@.new; else \
	  rm -rf $(FAST_SOURCE) && mkdir -p $(FAST_SOURCE) && \
	  cp -r $(ECO_SOURCE)/. $(FAST_SOURCE)/ && \
	  for patch in $(FAST_PATCHES); do patch -s -p1 -d $(FAST_SOURCE) < $$patch || exit 1; done && \
	  mv $@.new $@ && echo "fast: $(FAST_SOURCE) patched with $(notdir $(FAST_PATCHES))"; fi'

# synthesis at the grade's period
fast-synth: $(FAST_BUILD)/synth.v

$(FAST_STAMPS)/synth.sha256: $(FAST_STAMPS)/source.sha256 force
	$(call fast_stamp,$(FAST_STAMPS)/source.sha256 $(FAST_DIR)/synth.tcl flow/synth.tcl flow/register_names.py)

$(FAST_BUILD)/synth.v: $(FAST_STAMPS)/synth.sha256
	@mkdir -p $(FAST_LOGS)
	$(FAST_ENV) RTL_FILES="$(FAST_RTL_FILES)" yosys -c $(FAST_DIR)/synth.tcl > $(FAST_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 30 $(FAST_LOGS)/1_synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(FAST_BUILD)/synth_stat.txt | tail -n 2

# floorplan, power grid and placement: release 1.0's scripts with the grade's constraints
FAST_SETUP_INPUTS := flow/setup.tcl $(FAST_SDC_FUNC) $(FAST_SDC_SHIFT)

fast-floorplan: $(FAST_BUILD)/2_floorplan.odb

$(FAST_STAMPS)/floorplan.sha256: $(FAST_BUILD)/synth.v force
	$(call fast_stamp,$(FAST_BUILD)/synth.v $(FAST_SETUP_INPUTS) flow/floorplan.tcl flow/scan_replace.tcl,$(FAST_CELL_AREA))

$(FAST_BUILD)/2_floorplan.odb: $(FAST_STAMPS)/floorplan.sha256
	$(call fast_timed,2_floorplan,$(FAST_ENV) OUT_DB=$@ $(OPENROAD) flow/floorplan.tcl)

fast-pdn: $(FAST_BUILD)/3_pdn.odb

$(FAST_STAMPS)/pdn.sha256: $(FAST_BUILD)/2_floorplan.odb force
	$(call fast_stamp,$(FAST_BUILD)/2_floorplan.odb $(FAST_SETUP_INPUTS) flow/pdn.tcl)

$(FAST_BUILD)/3_pdn.odb: $(FAST_STAMPS)/pdn.sha256
	$(call fast_timed,3_pdn,$(FAST_ENV) IN_DB=$(FAST_BUILD)/2_floorplan.odb OUT_DB=$@ $(OPENROAD) flow/pdn.tcl)

fast-place: $(FAST_BUILD)/4_place.odb

$(FAST_STAMPS)/place.sha256: $(FAST_BUILD)/3_pdn.odb force
	$(call fast_stamp,$(FAST_BUILD)/3_pdn.odb $(FAST_SETUP_INPUTS) flow/place.tcl flow/scan_stitch.tcl flow/lane_groups.tcl)

$(FAST_BUILD)/4_place.odb: $(FAST_STAMPS)/place.sha256
	$(call fast_timed,4_place,$(FAST_ENV) IN_DB=$(FAST_BUILD)/3_pdn.odb OUT_DB=$@ $(OPENROAD) flow/place.tcl)

fast-check-floorplan: $(FAST_BUILD)/4_place_repair.odb
	$(call fast_timed,check_floorplan,$(FAST_ENV) IN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl)

fast-early: $(FAST_BUILD)/4_place.odb
	signoff run $(FAST_CONFIG) --early $< --out build/signoff_fast_early

# setup repair on the placed design, before the clock trees
fast-place-repair: $(FAST_BUILD)/4_place_repair.odb

$(FAST_STAMPS)/place_repair.sha256: $(FAST_BUILD)/4_place.odb force
	$(call fast_stamp,$(FAST_BUILD)/4_place.odb $(FAST_SETUP_INPUTS) $(FAST_DIR)/place_repair.tcl flow/lane_groups.tcl)

$(FAST_BUILD)/4_place_repair.odb: $(FAST_STAMPS)/place_repair.sha256
	$(call fast_timed,4_place_repair,$(FAST_ENV) IN_DB=$(FAST_BUILD)/4_place.odb OUT_DB=$@ $(OPENROAD) $(FAST_DIR)/place_repair.tcl)

# clock trees, routing, repair rounds and fill: release 1.0's scripts with the grade's constraints
.PHONY: fast-cts fast-skew fast-grt fast-balance fast-route fast-eco fast-eco-fix fast-finish

fast-cts: $(FAST_BUILD)/5_cts.odb

$(FAST_STAMPS)/cts.sha256: $(FAST_BUILD)/4_place_repair.odb force
	$(call fast_stamp,$(FAST_BUILD)/4_place_repair.odb $(FAST_SETUP_INPUTS) flow/cts.tcl flow/lane_groups.tcl)

$(FAST_BUILD)/5_cts.odb: $(FAST_STAMPS)/cts.sha256
	$(call fast_timed,5_cts,$(FAST_ENV) IN_DB=$(FAST_BUILD)/4_place_repair.odb OUT_DB=$@ $(OPENROAD) flow/cts.tcl)

# the core tree's early branches delayed toward its latest sinks
fast-skew: $(FAST_BUILD)/5_1_skew.odb

$(FAST_STAMPS)/skew.sha256: $(FAST_BUILD)/5_cts.odb force
	$(call fast_stamp,$(FAST_BUILD)/5_cts.odb $(FAST_SETUP_INPUTS) $(FAST_DIR)/clock_skew.tcl $(FAST_DIR)/clock_tree.tcl \
	  flow/lane_groups.tcl)

$(FAST_BUILD)/5_1_skew.odb: $(FAST_STAMPS)/skew.sha256
	$(call fast_timed,5_1_skew,$(FAST_ENV) IN_DB=$(FAST_BUILD)/5_cts.odb OUT_DB=$@ $(OPENROAD) $(FAST_DIR)/clock_skew.tcl)

fast-grt: $(FAST_BUILD)/6_grt.odb

$(FAST_STAMPS)/grt.sha256: $(FAST_BUILD)/5_1_skew.odb force
	$(call fast_stamp,$(FAST_BUILD)/5_1_skew.odb $(FAST_SETUP_INPUTS) flow/global_route.tcl flow/lane_groups.tcl)

$(FAST_BUILD)/6_grt.odb: $(FAST_STAMPS)/grt.sha256
	$(call fast_timed,6_grt,$(FAST_ENV) IN_DB=$(FAST_BUILD)/5_1_skew.odb OUT_DB=$@ $(OPENROAD) flow/global_route.tcl)

# the core tree balanced again on its global routes
fast-balance: $(FAST_BUILD)/6_1_balance.odb

$(FAST_STAMPS)/balance.sha256: $(FAST_BUILD)/6_grt.odb force
	$(call fast_stamp,$(FAST_BUILD)/6_grt.odb $(FAST_SETUP_INPUTS) $(FAST_DIR)/clock_balance.tcl $(FAST_DIR)/clock_tree.tcl \
	  flow/lane_groups.tcl)

$(FAST_BUILD)/6_1_balance.odb: $(FAST_STAMPS)/balance.sha256
	$(call fast_timed,6_1_balance,$(FAST_ENV) IN_DB=$(FAST_BUILD)/6_grt.odb OUT_DB=$@ $(OPENROAD) $(FAST_DIR)/clock_balance.tcl)

fast-route: $(FAST_BUILD)/6_route.odb

$(FAST_STAMPS)/route.sha256: $(FAST_BUILD)/6_1_balance.odb force
	$(call fast_stamp,$(FAST_BUILD)/6_1_balance.odb $(FAST_SETUP_INPUTS) flow/route.tcl flow/lane_groups.tcl)

$(FAST_BUILD)/6_route.odb: $(FAST_STAMPS)/route.sha256
	$(call fast_timed,6_route,$(FAST_ENV) IN_DB=$(FAST_BUILD)/6_1_balance.odb OUT_DB=$@ $(OPENROAD) flow/route.tcl)

fast-eco: $(FAST_BUILD)/7_eco.odb

$(FAST_STAMPS)/eco.sha256: $(FAST_BUILD)/6_route.odb force
	$(call fast_stamp,$(FAST_BUILD)/6_route.odb $(FAST_REPORTS)/6_route_drc.rpt $(FAST_SETUP_INPUTS) flow/eco.tcl \
	  flow/lane_groups.tcl flow/extract.tcl flow/spef_opens.py flow/shift_removal.tcl)

$(FAST_BUILD)/7_eco.odb: $(FAST_STAMPS)/eco.sha256
	$(call fast_timed,7_eco,$(FAST_ENV) IN_DB=$(FAST_BUILD)/6_route.odb OUT_DB=$@ $(OPENROAD) flow/eco.tcl)

# buffers after the slow drives of the last failing paths, routed in place
fast-eco-fix: $(FAST_BUILD)/7_eco_fix.odb

$(FAST_STAMPS)/eco_fix.sha256: $(FAST_BUILD)/7_eco.odb force
	$(call fast_stamp,$(FAST_BUILD)/7_eco.odb $(FAST_BUILD)/7_eco_slow.spef $(FAST_BUILD)/7_eco_fast.spef \
	  $(FAST_SETUP_INPUTS) $(FAST_DIR)/eco_fix.tcl flow/lane_groups.tcl flow/extract.tcl)

$(FAST_BUILD)/7_eco_fix.odb: $(FAST_STAMPS)/eco_fix.sha256
	$(call fast_timed,7_eco_fix,$(FAST_ENV) IN_DB=$(FAST_BUILD)/7_eco.odb OUT_DB=$@ $(OPENROAD) $(FAST_DIR)/eco_fix.tcl)

fast-finish: $(FAST_BUILD)/final.odb

$(FAST_STAMPS)/finish.sha256: $(FAST_BUILD)/7_eco_fix.odb force
	$(call fast_stamp,$(FAST_BUILD)/7_eco_fix.odb $(FAST_SETUP_INPUTS) flow/finish.tcl)

$(FAST_BUILD)/final.odb: $(FAST_STAMPS)/finish.sha256
	$(call fast_timed,8_finish,$(FAST_ENV) IN_DB=$(FAST_BUILD)/7_eco_fix.odb OUT_DB=$@ $(OPENROAD) flow/finish.tcl)

# the project's own checks on the grade's database
.PHONY: fast-check-clocks fast-check-gray fast-check-reset fast-check-shift fast-picture fast-picture-placed

fast-check-clocks: $(FAST_BUILD)/final.odb
	$(call fast_timed,check_clocks,$(FAST_ENV) IN_DB=$< $(OPENROAD) scripts/check_clocks.tcl)

fast-check-gray: $(FAST_BUILD)/final.odb
	$(call fast_timed,check_gray,$(FAST_ENV) IN_DB=$< $(OPENROAD) scripts/check_gray.tcl)

fast-check-reset: $(FAST_BUILD)/synth.v scripts/reset_sim/run.py scripts/reset_sim/reset_tb.sv
	$(call fast_timed,check_reset,python3 scripts/reset_sim/run.py $< --work $(FAST_BUILD)/reset_sim)

fast-check-shift: $(FAST_BUILD)/final.odb scripts/shift_sim/run.py scripts/shift_sim/shift_tb.sv
	$(call fast_timed,check_shift,$(FAST_ENV) python3 scripts/shift_sim/run.py $< --chains $(FAST_CHAINS) \
	  --work $(FAST_BUILD)/shift_sim)

fast-picture-placed: $(FAST_BUILD)/4_place_repair.odb
	IN_DB=$< PICTURE=$(FAST_REPORTS)/layout.png openroad -python -exit scripts/layout_picture.py

fast-picture: $(FAST_BUILD)/final.odb
	$${PYTHON_EXE:-python3} scripts/routed_picture.py $(FAST_BUILD)/final.gds $(FAST_REPORTS)/routed.png

# hand-off views of the grade, apart from those of releases 1.0 and 1.1
FAST_HANDOFF = $(MAKE) --no-print-directory -f mk/handoff.mk BUILD_DIR=$(FAST_BUILD) SDC_FUNC=$(FAST_SDC_FUNC) \
  SDC_SHIFT=$(FAST_SDC_SHIFT) HANDOFF_SIGNOFF=build/signoff/$(FAST_NAME) HANDOFF_COMMITTED=$(FAST_DIR)/views

.PHONY: fast-handoff fast-handoff-build fast-handoff-views signoff-fast fast-signoff-run

fast-handoff-build: fast-finish
	$(FAST_HANDOFF) handoff-build

fast-handoff: fast-finish
	$(FAST_HANDOFF) handoff

fast-handoff-views: fast-finish
	$(FAST_HANDOFF) handoff-views

handoff: fast-handoff

# Sign-off of the grade: its database, its views, the own checks and the command. The frozen
# check reads release 1.0's final database, which make signoff builds beside the grade.
FAST_OWN_CHECKS := fast-check-floorplan fast-check-clocks fast-check-gray fast-check-reset fast-check-shift

signoff-fast: fast-finish fast-source
	$(MAKE) --no-print-directory fast-handoff-build
	$(MAKE) --no-print-directory -k -j 6 $(FAST_OWN_CHECKS) fast-signoff-run

fast-signoff-run: $(FAST_BUILD)/final.odb
	signoff run $(FAST_CONFIG) -j 8 $(SIGNOFF_FLAGS)

# The timed skew run on the grade's final netlist with its sign-off extraction (hours, outside
# CI), at the grade's period
.PHONY: fast-check-skew-sdf

FAST_SKEW_CROSSINGS ?= 2100
FAST_SKEW_DIR ?= $(FAST_BUILD)/skew_sdf

fast-check-skew-sdf: $(FAST_BUILD)/final.odb
	python3 $(FAST_DIR)/skew_sdf.py --odb $< --spef-dir build/signoff/$(FAST_NAME)/parasitics \
	  --out $(FAST_SKEW_DIR) --corners $(SKEW_CORNERS) --seeds $(SKEW_SEEDS) \
	  --crossings $(FAST_SKEW_CROSSINGS) --jobs 6 --timeout $(SKEW_TIMEOUT)
