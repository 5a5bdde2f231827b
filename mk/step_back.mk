# release 1.6: release 1.4's function with the event builder's repair after a step back of the
# crossing numbers, a full implementation at 117.5 MHz in its own build folder, with release
# 1.4's constraints and stages and release 1.0's outline and pins

STEP_NAME := ilama_evb_step_back
STEP_DIR := eco/step_back
STEP_BUILD := build/$(STEP_NAME)
STEP_SOURCE := $(STEP_BUILD)/src
STEP_STAMPS := $(STEP_BUILD)/stamps
STEP_LOGS := $(STEP_BUILD)/logs
STEP_REPORTS := $(STEP_BUILD)/reports
STEP_CONFIG := signoff/$(STEP_NAME).toml
# the repair, applied in this order on release 1.4's patched copy
STEP_PATCHES := $(addprefix $(STEP_DIR)/,rtl.patch bench.patch model.patch cases.patch)
STEP_RTL_FILES = $(patsubst rtl/%,$(STEP_SOURCE)/rtl/%,$(RTL_FILES))
# release 1.4's constraints, read as they are, and its last stage with a slew fix of its own
STEP_SDC_FUNC := eco/repair/ilama_evb_func.sdc
STEP_SDC_SHIFT := eco/repair/ilama_evb_shift.sdc
STEP_ECO_FIX := $(STEP_DIR)/eco_fix.tcl
STEP_CHAINS := $(STEP_REPORTS)/scan_chains.txt

# The outline is release 1.0's, sized from the cell area of its freeze netlist.
STEP_CELL_AREA := 1000077.3216

STEP_ENV = BUILD_DIR=$(STEP_BUILD) LOG_DIR=$(STEP_LOGS) REPORT_DIR=$(STEP_REPORTS) \
  SYNTH_NETLIST=$(STEP_BUILD)/synth.v SDC_FUNC=$(STEP_SDC_FUNC) SDC_SHIFT=$(STEP_SDC_SHIFT) \
  SCAN_CHAIN_FILE=$(STEP_CHAINS) CELL_AREA_UM2=$(STEP_CELL_AREA)
STEP_SETUP_INPUTS := flow/setup.tcl $(STEP_SDC_FUNC) $(STEP_SDC_SHIFT)

.PHONY: step-source step-synth step-floorplan step-pdn step-place step-check-floorplan step-early \
  step-cts step-grt step-route step-eco step-eco-fix step-finish

define step_stamp
	@mkdir -p $(STEP_STAMPS)
	@{ sha256sum $(1); $(if $(2),echo "$(2)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define step_timed
	@mkdir -p $(STEP_LOGS) $(STEP_REPORTS)
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(STEP_LOGS)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(STEP_LOGS)/times.txt
endef

# release 1.4's patched copy with the repair on top
step-source: $(STEP_STAMPS)/source.sha256

$(STEP_STAMPS)/source.sha256: repair-source force
	@mkdir -p $(STEP_STAMPS)
	@flock $(SOURCE_LOCK) sh -c '\
	  sha256sum $(REPAIR_STAMPS)/source.sha256 $(STEP_PATCHES) > $@.new && \
	  if cmp -s $@.new $@ && [ -d $(STEP_SOURCE) ]; then rm $@.new; else \
	  rm -rf $(STEP_SOURCE) && mkdir -p $(STEP_SOURCE) && \
	  cp -r $(REPAIR_SOURCE)/. $(STEP_SOURCE)/ && \
	  for patch in $(STEP_PATCHES); do patch -s -p1 -d $(STEP_SOURCE) < $$patch || exit 1; done && \
	  mv $@.new $@ && echo "step back: $(STEP_SOURCE) patched with $(notdir $(STEP_PATCHES))"; fi'

step-synth: $(STEP_BUILD)/synth.v

# The netlist follows the content of the RTL alone, so that a change to the bench, the model or
# the cases leaves the layout as it is.
$(STEP_STAMPS)/synth.sha256: $(STEP_STAMPS)/source.sha256 force
	$(call step_stamp,$(STEP_RTL_FILES) flow/synth.tcl flow/register_names.py)

$(STEP_BUILD)/synth.v: $(STEP_STAMPS)/synth.sha256
	@mkdir -p $(STEP_LOGS)
	$(STEP_ENV) RTL_FILES="$(STEP_RTL_FILES)" yosys -c flow/synth.tcl > $(STEP_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 30 $(STEP_LOGS)/1_synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(STEP_BUILD)/synth_stat.txt | tail -n 2

# floorplan to placement: release 1.0's scripts with the release's constraints
step-floorplan: $(STEP_BUILD)/2_floorplan.odb

$(STEP_STAMPS)/floorplan.sha256: $(STEP_BUILD)/synth.v force
	$(call step_stamp,$(STEP_BUILD)/synth.v $(STEP_SETUP_INPUTS) flow/floorplan.tcl flow/scan_replace.tcl,$(STEP_CELL_AREA))

$(STEP_BUILD)/2_floorplan.odb: $(STEP_STAMPS)/floorplan.sha256
	$(call step_timed,2_floorplan,$(STEP_ENV) OUT_DB=$@ $(OPENROAD) flow/floorplan.tcl)

step-pdn: $(STEP_BUILD)/3_pdn.odb

$(STEP_STAMPS)/pdn.sha256: $(STEP_BUILD)/2_floorplan.odb force
	$(call step_stamp,$(STEP_BUILD)/2_floorplan.odb $(STEP_SETUP_INPUTS) flow/pdn.tcl)

$(STEP_BUILD)/3_pdn.odb: $(STEP_STAMPS)/pdn.sha256
	$(call step_timed,3_pdn,$(STEP_ENV) IN_DB=$(STEP_BUILD)/2_floorplan.odb OUT_DB=$@ $(OPENROAD) flow/pdn.tcl)

step-place: $(STEP_BUILD)/4_place.odb

$(STEP_STAMPS)/place.sha256: $(STEP_BUILD)/3_pdn.odb force
	$(call step_stamp,$(STEP_BUILD)/3_pdn.odb $(STEP_SETUP_INPUTS) flow/place.tcl flow/scan_stitch.tcl flow/lane_groups.tcl)

$(STEP_BUILD)/4_place.odb: $(STEP_STAMPS)/place.sha256
	$(call step_timed,4_place,$(STEP_ENV) IN_DB=$(STEP_BUILD)/3_pdn.odb OUT_DB=$@ $(OPENROAD) flow/place.tcl)

step-check-floorplan: $(STEP_BUILD)/4_place.odb
	$(call step_timed,check_floorplan,$(STEP_ENV) IN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl)

step-early: $(STEP_BUILD)/4_place.odb
	signoff run $(STEP_CONFIG) --early $< --out build/signoff_step_back_early

# clock trees, routing, repair rounds and fill
step-cts: $(STEP_BUILD)/5_cts.odb

$(STEP_STAMPS)/cts.sha256: $(STEP_BUILD)/4_place.odb force
	$(call step_stamp,$(STEP_BUILD)/4_place.odb $(STEP_SETUP_INPUTS) flow/cts.tcl flow/lane_groups.tcl)

$(STEP_BUILD)/5_cts.odb: $(STEP_STAMPS)/cts.sha256
	$(call step_timed,5_cts,$(STEP_ENV) IN_DB=$(STEP_BUILD)/4_place.odb OUT_DB=$@ $(OPENROAD) flow/cts.tcl)

step-grt: $(STEP_BUILD)/6_grt.odb

$(STEP_STAMPS)/grt.sha256: $(STEP_BUILD)/5_cts.odb force
	$(call step_stamp,$(STEP_BUILD)/5_cts.odb $(STEP_SETUP_INPUTS) flow/global_route.tcl flow/lane_groups.tcl)

$(STEP_BUILD)/6_grt.odb: $(STEP_STAMPS)/grt.sha256
	$(call step_timed,6_grt,$(STEP_ENV) IN_DB=$(STEP_BUILD)/5_cts.odb OUT_DB=$@ $(OPENROAD) flow/global_route.tcl)

step-route: $(STEP_BUILD)/6_route.odb

$(STEP_STAMPS)/route.sha256: $(STEP_BUILD)/6_grt.odb force
	$(call step_stamp,$(STEP_BUILD)/6_grt.odb $(STEP_SETUP_INPUTS) flow/route.tcl flow/lane_groups.tcl \
	  $(STEP_DIR)/route_diodes.tcl grade/fast/repair/antenna_diodes.tcl)

# Release 1.0's routing stage. When antenna violations remain after its repair rounds, it writes
# its failed database, and release 1.5's diode rounds finish the stage on that database.
$(STEP_BUILD)/6_route.odb: $(STEP_STAMPS)/route.sha256
	@mkdir -p $(STEP_LOGS) $(STEP_REPORTS)
	@rm -f $(STEP_BUILD)/6_route_failed.odb
	@start=$$(date +%s); \
	$(STEP_ENV) IN_DB=$(STEP_BUILD)/6_grt.odb OUT_DB=$@ $(OPENROAD) flow/route.tcl 2>&1 | tee $(STEP_LOGS)/6_route.log \
	  || test -f $(STEP_BUILD)/6_route_failed.odb; \
	echo "6_route $$(( $$(date +%s) - start )) s" | tee -a $(STEP_LOGS)/times.txt
	@if [ -f $(STEP_BUILD)/6_route_failed.odb ]; then \
	  start=$$(date +%s); \
	  $(STEP_ENV) IN_DB=$(STEP_BUILD)/6_route_failed.odb OUT_DB=$@ $(OPENROAD) $(STEP_DIR)/route_diodes.tcl 2>&1 \
	    | tee $(STEP_LOGS)/6_route_diodes.log; \
	  echo "6_route_diodes $$(( $$(date +%s) - start )) s" | tee -a $(STEP_LOGS)/times.txt; \
	fi
	@test -f $@

step-eco: $(STEP_BUILD)/7_eco.odb

$(STEP_STAMPS)/eco.sha256: $(STEP_BUILD)/6_route.odb force
	$(call step_stamp,$(STEP_BUILD)/6_route.odb $(STEP_REPORTS)/6_route_drc.rpt $(STEP_SETUP_INPUTS) flow/eco.tcl \
	  flow/lane_groups.tcl flow/extract.tcl flow/spef_opens.py flow/shift_removal.tcl,ECO_REPAIR=$(ECO_REPAIR))

$(STEP_BUILD)/7_eco.odb: $(STEP_STAMPS)/eco.sha256
	$(call step_timed,7_eco,$(STEP_ENV) IN_DB=$(STEP_BUILD)/6_route.odb OUT_DB=$@ $(OPENROAD) flow/eco.tcl)

# the last fixes on the routed database: a delay cell ahead of ring_out, buffers for clock pins
# far from their branch buffer and for long drives on the last failing paths, routed in place
step-eco-fix: $(STEP_BUILD)/7_eco_fix.odb

$(STEP_STAMPS)/eco_fix.sha256: $(STEP_BUILD)/7_eco.odb force
	$(call step_stamp,$(STEP_BUILD)/7_eco.odb $(STEP_BUILD)/7_eco_slow.spef $(STEP_BUILD)/7_eco_fast.spef \
	  $(STEP_SETUP_INPUTS) $(STEP_ECO_FIX) flow/lane_groups.tcl flow/extract.tcl flow/spef_opens.py)

$(STEP_BUILD)/7_eco_fix.odb: $(STEP_STAMPS)/eco_fix.sha256
	$(call step_timed,7_eco_fix,$(STEP_ENV) IN_DB=$(STEP_BUILD)/7_eco.odb OUT_DB=$@ $(OPENROAD) $(STEP_ECO_FIX))

step-finish: $(STEP_BUILD)/final.odb

$(STEP_STAMPS)/finish.sha256: $(STEP_BUILD)/7_eco_fix.odb force
	$(call step_stamp,$(STEP_BUILD)/7_eco_fix.odb $(STEP_SETUP_INPUTS) flow/finish.tcl)

$(STEP_BUILD)/final.odb: $(STEP_STAMPS)/finish.sha256
	$(call step_timed,8_finish,$(STEP_ENV) IN_DB=$(STEP_BUILD)/7_eco_fix.odb OUT_DB=$@ $(OPENROAD) flow/finish.tcl)

# the project's own checks on the release's database
.PHONY: step-check-clocks step-check-gray step-check-reset step-check-shift step-picture step-picture-placed

step-check-clocks: $(STEP_BUILD)/final.odb
	$(call step_timed,check_clocks,$(STEP_ENV) IN_DB=$< $(OPENROAD) scripts/check_clocks.tcl)

step-check-gray: $(STEP_BUILD)/final.odb
	$(call step_timed,check_gray,$(STEP_ENV) IN_DB=$< $(OPENROAD) scripts/check_gray.tcl)

step-check-reset: $(STEP_BUILD)/synth.v scripts/reset_sim/run.py scripts/reset_sim/reset_tb.sv
	$(call step_timed,check_reset,python3 scripts/reset_sim/run.py $< --work $(STEP_BUILD)/reset_sim)

step-check-shift: $(STEP_BUILD)/final.odb scripts/shift_sim/run.py scripts/shift_sim/shift_tb.sv
	$(call step_timed,check_shift,$(STEP_ENV) python3 scripts/shift_sim/run.py $< --chains $(STEP_CHAINS) \
	  --work $(STEP_BUILD)/shift_sim)

step-picture-placed: $(STEP_BUILD)/4_place.odb
	IN_DB=$< PICTURE=$(STEP_REPORTS)/layout.png openroad -python -exit scripts/layout_picture.py

step-picture: $(STEP_BUILD)/final.odb
	$${PYTHON_EXE:-python3} scripts/routed_picture.py $(STEP_BUILD)/final.gds $(STEP_REPORTS)/routed.png

# hand-off views of the release
STEP_HANDOFF = $(MAKE) --no-print-directory -f mk/handoff.mk BUILD_DIR=$(STEP_BUILD) SDC_FUNC=$(STEP_SDC_FUNC) \
  SDC_SHIFT=$(STEP_SDC_SHIFT) HANDOFF_SIGNOFF=build/signoff/$(STEP_NAME) HANDOFF_COMMITTED=$(STEP_DIR)/views

.PHONY: step-handoff step-handoff-build step-handoff-views signoff-step-back step-signoff-run

step-handoff-build: step-finish
	$(STEP_HANDOFF) handoff-build

step-handoff: step-finish
	$(STEP_HANDOFF) handoff

step-handoff-views: step-finish
	$(STEP_HANDOFF) handoff-views

handoff: step-handoff


# Sign-off of the release: its database, its views, the own checks and the command. The frozen
# check reads release 1.0's final database.
STEP_OWN_CHECKS := step-check-floorplan step-check-clocks step-check-gray step-check-reset step-check-shift

signoff-step-back: step-finish step-source
	$(MAKE) --no-print-directory step-handoff-build
	$(MAKE) --no-print-directory -k -j 6 $(STEP_OWN_CHECKS) step-signoff-run

step-signoff-run: $(STEP_BUILD)/final.odb
	signoff run $(STEP_CONFIG) -j 8 $(SIGNOFF_FLAGS)

# the timed skew run on the release's final netlist with its sign-off extraction (hours, outside CI)
.PHONY: step-check-skew-sdf

step-check-skew-sdf: $(STEP_BUILD)/final.odb
	$(MAKE) --no-print-directory -f mk/skew.mk check-skew-sdf SKEW_ODB=$(STEP_BUILD)/final.odb \
	  SKEW_SPEF_DIR=build/signoff/$(STEP_NAME)/parasitics SKEW_DIR=$(STEP_BUILD)/skew_sdf SKEW_JOBS=6
