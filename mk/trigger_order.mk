# release 1.10: release 1.8's function with stepped heads judged alike across lanes and rule 4
# ordered by event numbers where the next slots do not show the order, a full implementation at
# 117.5 MHz in its own build folder with release 1.8's constraints, stages and outline

TRO_NAME := ilama_evb_trigger_order
TRO_DIR := eco/trigger_order
TRO_BUILD := build/$(TRO_NAME)
TRO_SOURCE := $(TRO_BUILD)/src
TRO_STAMPS := $(TRO_BUILD)/stamps
TRO_LOGS := $(TRO_BUILD)/logs
TRO_REPORTS := $(TRO_BUILD)/reports
TRO_CONFIG := signoff/$(TRO_NAME).toml
# the repair, applied in this order on release 1.8's patched copy
TRO_PATCHES := $(addprefix $(TRO_DIR)/,rtl.patch bench.patch model.patch cases.patch)
TRO_RTL_FILES = $(patsubst rtl/%,$(TRO_SOURCE)/rtl/%,$(RTL_FILES))
# release 1.4's constraints and release 1.8's last two stages, read as they are
TRO_SDC_FUNC := eco/repair/ilama_evb_func.sdc
TRO_SDC_SHIFT := eco/repair/ilama_evb_shift.sdc
TRO_ECO_FIX := eco/lane_order/eco_fix.tcl
TRO_ECO_CLOSE := eco/lane_order/eco_close.tcl
# release 1.6's diode rounds after the routing stage, read as they are
TRO_DIODES := eco/step_back/route_diodes.tcl
TRO_CHAINS := $(TRO_REPORTS)/scan_chains.txt

# The outline is release 1.0's, sized from the cell area of its freeze netlist.
TRO_CELL_AREA := 1000077.3216

TRO_ENV = BUILD_DIR=$(TRO_BUILD) LOG_DIR=$(TRO_LOGS) REPORT_DIR=$(TRO_REPORTS) \
  SYNTH_NETLIST=$(TRO_BUILD)/synth.v SDC_FUNC=$(TRO_SDC_FUNC) SDC_SHIFT=$(TRO_SDC_SHIFT) \
  SCAN_CHAIN_FILE=$(TRO_CHAINS) CELL_AREA_UM2=$(TRO_CELL_AREA)
TRO_SETUP_INPUTS := flow/setup.tcl $(TRO_SDC_FUNC) $(TRO_SDC_SHIFT)

.PHONY: trigger-source trigger-synth trigger-floorplan trigger-pdn trigger-place trigger-check-floorplan trigger-early \
  trigger-cts trigger-grt trigger-route trigger-eco trigger-eco-fix trigger-eco-close trigger-finish

define tro_stamp
	@mkdir -p $(TRO_STAMPS)
	@{ sha256sum $(1); $(if $(2),echo "$(2)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define tro_timed
	@mkdir -p $(TRO_LOGS) $(TRO_REPORTS)
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(TRO_LOGS)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(TRO_LOGS)/times.txt
endef

# release 1.8's patched copy with the repair on top
TRO_BASE := build/ilama_evb_lane_order/src
TRO_BASE_STAMP := build/ilama_evb_lane_order/stamps/source.sha256

trigger-source: $(TRO_STAMPS)/source.sha256

$(TRO_STAMPS)/source.sha256: order-source force
	@mkdir -p $(TRO_STAMPS)
	@flock $(SOURCE_LOCK) sh -c '\
	  sha256sum $(TRO_BASE_STAMP) $(TRO_PATCHES) > $@.new && \
	  if cmp -s $@.new $@ && [ -d $(TRO_SOURCE) ]; then rm $@.new; else \
	  rm -rf $(TRO_SOURCE) && mkdir -p $(TRO_SOURCE) && \
	  cp -r $(TRO_BASE)/. $(TRO_SOURCE)/ && \
	  for patch in $(TRO_PATCHES); do patch -s -p1 -d $(TRO_SOURCE) < $$patch || exit 1; done && \
	  mv $@.new $@ && echo "trigger order: $(TRO_SOURCE) patched with $(notdir $(TRO_PATCHES))"; fi'

trigger-synth: $(TRO_BUILD)/synth.v

# The netlist follows the content of the RTL alone, so that a change to the bench, the model or
# the cases leaves the layout as it is.
$(TRO_STAMPS)/synth.sha256: $(TRO_STAMPS)/source.sha256 force
	$(call tro_stamp,$(TRO_RTL_FILES) flow/synth.tcl flow/register_names.py)

$(TRO_BUILD)/synth.v: $(TRO_STAMPS)/synth.sha256
	@mkdir -p $(TRO_LOGS)
	$(TRO_ENV) RTL_FILES="$(TRO_RTL_FILES)" yosys -c flow/synth.tcl > $(TRO_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 30 $(TRO_LOGS)/1_synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(TRO_BUILD)/synth_stat.txt | tail -n 2

# floorplan to placement: release 1.0's scripts with the release's constraints
trigger-floorplan: $(TRO_BUILD)/2_floorplan.odb

$(TRO_STAMPS)/floorplan.sha256: $(TRO_BUILD)/synth.v force
	$(call tro_stamp,$(TRO_BUILD)/synth.v $(TRO_SETUP_INPUTS) flow/floorplan.tcl flow/scan_replace.tcl,$(TRO_CELL_AREA))

$(TRO_BUILD)/2_floorplan.odb: $(TRO_STAMPS)/floorplan.sha256
	$(call tro_timed,2_floorplan,$(TRO_ENV) OUT_DB=$@ $(OPENROAD) flow/floorplan.tcl)

trigger-pdn: $(TRO_BUILD)/3_pdn.odb

$(TRO_STAMPS)/pdn.sha256: $(TRO_BUILD)/2_floorplan.odb force
	$(call tro_stamp,$(TRO_BUILD)/2_floorplan.odb $(TRO_SETUP_INPUTS) flow/pdn.tcl)

$(TRO_BUILD)/3_pdn.odb: $(TRO_STAMPS)/pdn.sha256
	$(call tro_timed,3_pdn,$(TRO_ENV) IN_DB=$(TRO_BUILD)/2_floorplan.odb OUT_DB=$@ $(OPENROAD) flow/pdn.tcl)

trigger-place: $(TRO_BUILD)/4_place.odb

$(TRO_STAMPS)/place.sha256: $(TRO_BUILD)/3_pdn.odb force
	$(call tro_stamp,$(TRO_BUILD)/3_pdn.odb $(TRO_SETUP_INPUTS) flow/place.tcl flow/scan_stitch.tcl flow/lane_groups.tcl)

$(TRO_BUILD)/4_place.odb: $(TRO_STAMPS)/place.sha256
	$(call tro_timed,4_place,$(TRO_ENV) IN_DB=$(TRO_BUILD)/3_pdn.odb OUT_DB=$@ $(OPENROAD) flow/place.tcl)

trigger-check-floorplan: $(TRO_BUILD)/4_place.odb
	$(call tro_timed,check_floorplan,$(TRO_ENV) IN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl)

trigger-early: $(TRO_BUILD)/4_place.odb
	signoff run $(TRO_CONFIG) --early $< --out build/signoff_trigger_order_early

# clock trees, routing, repair rounds and fill
trigger-cts: $(TRO_BUILD)/5_cts.odb

$(TRO_STAMPS)/cts.sha256: $(TRO_BUILD)/4_place.odb force
	$(call tro_stamp,$(TRO_BUILD)/4_place.odb $(TRO_SETUP_INPUTS) flow/cts.tcl flow/lane_groups.tcl)

$(TRO_BUILD)/5_cts.odb: $(TRO_STAMPS)/cts.sha256
	$(call tro_timed,5_cts,$(TRO_ENV) IN_DB=$(TRO_BUILD)/4_place.odb OUT_DB=$@ $(OPENROAD) flow/cts.tcl)

trigger-grt: $(TRO_BUILD)/6_grt.odb

$(TRO_STAMPS)/grt.sha256: $(TRO_BUILD)/5_cts.odb force
	$(call tro_stamp,$(TRO_BUILD)/5_cts.odb $(TRO_SETUP_INPUTS) flow/global_route.tcl flow/lane_groups.tcl)

$(TRO_BUILD)/6_grt.odb: $(TRO_STAMPS)/grt.sha256
	$(call tro_timed,6_grt,$(TRO_ENV) IN_DB=$(TRO_BUILD)/5_cts.odb OUT_DB=$@ $(OPENROAD) flow/global_route.tcl)

trigger-route: $(TRO_BUILD)/6_route.odb

$(TRO_STAMPS)/route.sha256: $(TRO_BUILD)/6_grt.odb force
	$(call tro_stamp,$(TRO_BUILD)/6_grt.odb $(TRO_SETUP_INPUTS) flow/route.tcl flow/lane_groups.tcl \
	  $(TRO_DIODES) grade/fast/repair/antenna_diodes.tcl)

# Release 1.0's routing stage. When antenna violations remain after its repair rounds, it writes
# its failed database, and release 1.5's diode rounds finish the stage on that database.
$(TRO_BUILD)/6_route.odb: $(TRO_STAMPS)/route.sha256
	@mkdir -p $(TRO_LOGS) $(TRO_REPORTS)
	@rm -f $(TRO_BUILD)/6_route_failed.odb
	@start=$$(date +%s); \
	$(TRO_ENV) IN_DB=$(TRO_BUILD)/6_grt.odb OUT_DB=$@ $(OPENROAD) flow/route.tcl 2>&1 | tee $(TRO_LOGS)/6_route.log \
	  || test -f $(TRO_BUILD)/6_route_failed.odb; \
	echo "6_route $$(( $$(date +%s) - start )) s" | tee -a $(TRO_LOGS)/times.txt
	@if [ -f $(TRO_BUILD)/6_route_failed.odb ]; then \
	  start=$$(date +%s); \
	  $(TRO_ENV) IN_DB=$(TRO_BUILD)/6_route_failed.odb OUT_DB=$@ $(OPENROAD) $(TRO_DIODES) 2>&1 \
	    | tee $(TRO_LOGS)/6_route_diodes.log; \
	  echo "6_route_diodes $$(( $$(date +%s) - start )) s" | tee -a $(TRO_LOGS)/times.txt; \
	fi
	@test -f $@

trigger-eco: $(TRO_BUILD)/7_eco.odb

$(TRO_STAMPS)/eco.sha256: $(TRO_BUILD)/6_route.odb force
	$(call tro_stamp,$(TRO_BUILD)/6_route.odb $(TRO_REPORTS)/6_route_drc.rpt $(TRO_SETUP_INPUTS) flow/eco.tcl \
	  flow/lane_groups.tcl flow/extract.tcl flow/spef_opens.py flow/shift_removal.tcl,ECO_REPAIR=$(ECO_REPAIR))

$(TRO_BUILD)/7_eco.odb: $(TRO_STAMPS)/eco.sha256
	$(call tro_timed,7_eco,$(TRO_ENV) IN_DB=$(TRO_BUILD)/6_route.odb OUT_DB=$@ $(OPENROAD) flow/eco.tcl)

# the last fixes on the routed database: a delay cell ahead of ring_out, buffers for clock pins
# far from their branch buffer and for long drives on the last failing paths, routed in place
trigger-eco-fix: $(TRO_BUILD)/7_eco_fix.odb

$(TRO_STAMPS)/eco_fix.sha256: $(TRO_BUILD)/7_eco.odb force
	$(call tro_stamp,$(TRO_BUILD)/7_eco.odb $(TRO_BUILD)/7_eco_slow.spef $(TRO_BUILD)/7_eco_fast.spef \
	  $(TRO_SETUP_INPUTS) $(TRO_ECO_FIX) flow/lane_groups.tcl flow/extract.tcl flow/spef_opens.py)

$(TRO_BUILD)/7_eco_fix.odb: $(TRO_STAMPS)/eco_fix.sha256
	$(call tro_timed,7_eco_fix,$(TRO_ENV) IN_DB=$(TRO_BUILD)/7_eco.odb OUT_DB=$@ $(OPENROAD) $(TRO_ECO_FIX))

# Closing rounds on the last stage's extraction: setup, func hold and the shift hold of scan data
# pins fed from the scan inputs, which the ECO rounds do not time (run T1's two misses)
trigger-eco-close: $(TRO_BUILD)/7_eco_close.odb

$(TRO_STAMPS)/eco_close.sha256: $(TRO_BUILD)/7_eco_fix.odb force
	$(call tro_stamp,$(TRO_BUILD)/7_eco_fix.odb $(TRO_BUILD)/7_eco_fix_slow.spef $(TRO_BUILD)/7_eco_fix_fast.spef \
	  $(TRO_SETUP_INPUTS) $(TRO_ECO_CLOSE) eco/lane_order/shift_hold.tcl flow/lane_groups.tcl flow/extract.tcl flow/spef_opens.py)

$(TRO_BUILD)/7_eco_close.odb: $(TRO_STAMPS)/eco_close.sha256
	$(call tro_timed,7_eco_close,$(TRO_ENV) IN_DB=$(TRO_BUILD)/7_eco_fix.odb OUT_DB=$@ $(OPENROAD) $(TRO_ECO_CLOSE))

trigger-finish: $(TRO_BUILD)/final.odb

$(TRO_STAMPS)/finish.sha256: $(TRO_BUILD)/7_eco_close.odb force
	$(call tro_stamp,$(TRO_BUILD)/7_eco_close.odb $(TRO_SETUP_INPUTS) flow/finish.tcl)

$(TRO_BUILD)/final.odb: $(TRO_STAMPS)/finish.sha256
	$(call tro_timed,8_finish,$(TRO_ENV) IN_DB=$(TRO_BUILD)/7_eco_close.odb OUT_DB=$@ $(OPENROAD) flow/finish.tcl)

# the project's own checks on the release's database
.PHONY: trigger-check-clocks trigger-check-gray trigger-check-reset trigger-check-shift trigger-picture trigger-picture-placed

trigger-check-clocks: $(TRO_BUILD)/final.odb
	$(call tro_timed,check_clocks,$(TRO_ENV) IN_DB=$< $(OPENROAD) scripts/check_clocks.tcl)

trigger-check-gray: $(TRO_BUILD)/final.odb
	$(call tro_timed,check_gray,$(TRO_ENV) IN_DB=$< $(OPENROAD) scripts/check_gray.tcl)

trigger-check-reset: $(TRO_BUILD)/synth.v scripts/reset_sim/run.py scripts/reset_sim/reset_tb.sv
	$(call tro_timed,check_reset,python3 scripts/reset_sim/run.py $< --work $(TRO_BUILD)/reset_sim)

trigger-check-shift: $(TRO_BUILD)/final.odb scripts/shift_sim/run.py scripts/shift_sim/shift_tb.sv
	$(call tro_timed,check_shift,$(TRO_ENV) python3 scripts/shift_sim/run.py $< --chains $(TRO_CHAINS) \
	  --work $(TRO_BUILD)/shift_sim)

trigger-picture-placed: $(TRO_BUILD)/4_place.odb
	IN_DB=$< PICTURE=$(TRO_REPORTS)/layout.png openroad -python -exit scripts/layout_picture.py

trigger-picture: $(TRO_BUILD)/final.odb
	$${PYTHON_EXE:-python3} scripts/routed_picture.py $(TRO_BUILD)/final.gds $(TRO_REPORTS)/routed.png

# hand-off views of the release
TRO_HANDOFF = $(MAKE) --no-print-directory -f mk/handoff.mk BUILD_DIR=$(TRO_BUILD) SDC_FUNC=$(TRO_SDC_FUNC) \
  SDC_SHIFT=$(TRO_SDC_SHIFT) HANDOFF_SIGNOFF=build/signoff/$(TRO_NAME) HANDOFF_COMMITTED=$(TRO_DIR)/views

.PHONY: trigger-handoff trigger-handoff-build trigger-handoff-views signoff-trigger-order trigger-signoff-run

trigger-handoff-build: trigger-finish
	$(TRO_HANDOFF) handoff-build

trigger-handoff: trigger-finish
	$(TRO_HANDOFF) handoff

trigger-handoff-views: trigger-finish
	$(TRO_HANDOFF) handoff-views



# Sign-off of the release: its database, its views, the own checks and the command. The frozen
# check reads release 1.0's final database.
TRO_OWN_CHECKS := trigger-check-floorplan trigger-check-clocks trigger-check-gray trigger-check-reset trigger-check-shift

signoff-trigger-order: trigger-finish trigger-source
	$(MAKE) --no-print-directory trigger-handoff-build
	$(MAKE) --no-print-directory -k -j 6 $(TRO_OWN_CHECKS) trigger-signoff-run

trigger-signoff-run: $(TRO_BUILD)/final.odb
	signoff run $(TRO_CONFIG) -j 8 $(SIGNOFF_FLAGS)

# the timed skew run on the release's final netlist with its sign-off extraction (hours, outside CI)
.PHONY: trigger-check-skew-sdf

trigger-check-skew-sdf: $(TRO_BUILD)/final.odb
	$(MAKE) --no-print-directory -f mk/skew.mk check-skew-sdf SKEW_ODB=$(TRO_BUILD)/final.odb \
	  SKEW_SPEF_DIR=build/signoff/$(TRO_NAME)/parasitics SKEW_DIR=$(TRO_BUILD)/skew_sdf SKEW_JOBS=6
