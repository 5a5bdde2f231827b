SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := ci-flow
.DELETE_ON_ERROR:

export DESIGN_NAME := ilama_evb
export BUILD_DIR := build/$(DESIGN_NAME)
export LOG_DIR := $(BUILD_DIR)/logs
export REPORT_DIR := $(BUILD_DIR)/reports
export SYNTH_NETLIST := $(BUILD_DIR)/synth.v
export SDC_FUNC := sdc/$(DESIGN_NAME)_func.sdc
export SDC_SHIFT := sdc/$(DESIGN_NAME)_shift.sdc
export SCAN_CHAIN_FILE := $(REPORT_DIR)/scan_chains.txt
export TMPDIR := /tmp

STAMP_DIR := $(BUILD_DIR)/stamps
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
OPENROAD := openroad -exit -no_init
TIMES := $(LOG_DIR)/times.txt

# rtl in the order that design.json gives, else the package first
RTL_FILES := $(shell python3 flow/design_files.py)
export RTL_FILES

SYNTH_INPUTS := $(RTL_FILES) $(wildcard design.json) flow/design_files.py flow/synth.tcl flow/register_names.py
SETUP_INPUTS := flow/setup.tcl $(SDC_FUNC) $(SDC_SHIFT)
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(SETUP_INPUTS) flow/floorplan.tcl flow/scan_replace.tcl
PDN_INPUTS := $(BUILD_DIR)/2_floorplan.odb $(SETUP_INPUTS) flow/pdn.tcl
PLACE_INPUTS := $(BUILD_DIR)/3_pdn.odb $(SETUP_INPUTS) flow/place.tcl flow/scan_stitch.tcl flow/lane_groups.tcl

.PHONY: synth floorplan pdn place check-floorplan check-reset check-shift picture picture-routed early model ci-flow \
        ci ci-function ci-function-eco ci-function-fast ci-layout ci-function-repair ci-function-step-back ci-layout-base \
        ci-function-lane-order signoff-order-finish signoff-fast-order-finish signoff-ordered signoff-graded-order \
        ci-function-trigger-order signoff-trigger-finish signoff-triggered signoff-base-floorplan \
        ci-function-compact cts grt route eco finish power-sources check-clocks check-gray check-shift-final \
        signoff signoff-releases signoff-source signoff-finish signoff-repair-finish signoff-compact-finish signoff-eco \
        signoff-base signoff-grade signoff-derivative signoff-repaired signoff-fast-repair-finish signoff-graded \
        signoff-graded-repair signoff-step-finish signoff-fast-step-finish signoff-stepped \
        signoff-run clean force

# A stage's stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage is redone on new content and never on a new file date.
define stamp
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(1); $(if $(2),echo "$(2)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define timed
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(LOG_DIR)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(TIMES)
endef

# synthesis
synth: $(SYNTH_NETLIST)

$(STAMP_DIR)/synth.sha256: force
	$(call stamp,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha256
	$(call timed,1_synth,yosys -c flow/synth.tcl)

# floorplan, with scan flops swapped in
floorplan: $(BUILD_DIR)/2_floorplan.odb

$(STAMP_DIR)/floorplan.sha256: $(SYNTH_NETLIST) force
	$(call stamp,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha256
	$(call timed,2_floorplan,OUT_DB=$@ $(OPENROAD) flow/floorplan.tcl)

# power grid
pdn: $(BUILD_DIR)/3_pdn.odb

$(STAMP_DIR)/pdn.sha256: $(BUILD_DIR)/2_floorplan.odb force
	$(call stamp,$(PDN_INPUTS))

$(BUILD_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.sha256
	$(call timed,3_pdn,IN_DB=$(BUILD_DIR)/2_floorplan.odb OUT_DB=$@ $(OPENROAD) flow/pdn.tcl)

# global placement, with scan chains stitched by location
place: $(BUILD_DIR)/4_place.odb

$(STAMP_DIR)/place.sha256: $(BUILD_DIR)/3_pdn.odb force
	$(call stamp,$(PLACE_INPUTS))

$(BUILD_DIR)/4_place.odb: $(STAMP_DIR)/place.sha256
	$(call timed,4_place,IN_DB=$(BUILD_DIR)/3_pdn.odb OUT_DB=$@ $(OPENROAD) flow/place.tcl)

# checks
check-floorplan: $(BUILD_DIR)/4_place.odb
	$(call timed,check_floorplan,IN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl)

early: $(BUILD_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff_early

picture: $(BUILD_DIR)/4_place.odb
	IN_DB=$< openroad -python -exit scripts/layout_picture.py

# final.odb stands for the GDS that the finish stage writes beside it
picture-routed: $(BUILD_DIR)/final.odb
	$${PYTHON_EXE:-python3} scripts/routed_picture.py $(BUILD_DIR)/final.gds $(REPORT_DIR)/routed.png

check-reset: $(SYNTH_NETLIST) scripts/reset_sim/run.py scripts/reset_sim/reset_tb.sv
	$(call timed,check_reset,python3 scripts/reset_sim/run.py $<)

check-shift: $(BUILD_DIR)/4_place.odb scripts/shift_sim/run.py scripts/shift_sim/shift_tb.sv
	$(call timed,check_shift,python3 scripts/shift_sim/run.py $< --chains $(SCAN_CHAIN_FILE))

model:
	$(MAKE) -C murphi

ci-flow: synth floorplan pdn place check-floorplan

# continuous integration: the function checks of release 1.10 and of the derivative and the
# protocol models beside the flow of release 1.10 through placement. The targets of the other
# releases below are kept outside CI.
ci:
	$(MAKE) -j 4 ci-function-trigger-order ci-function-compact ci-layout ci-model

ci-model:
	$(MAKE) -C murphi all planted BUILD=$(CURDIR)/build/murphi THREADS=2

ci-function-repair: repair-source repair-synth
	signoff run $(REPAIR_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_ci_repair
	signoff run $(REPAIR_CONFIG) --early $(REPAIR_BUILD)/synth.v --out build/signoff_ci_repair_early

ci-function-step-back: step-source step-synth
	signoff run $(STEP_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_ci_step_back
	signoff run $(STEP_CONFIG) --early $(STEP_BUILD)/synth.v --out build/signoff_ci_step_back_early

ci-function-lane-order: order-source order-synth
	signoff run $(ORD_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_ci_lane_order
	signoff run $(ORD_CONFIG) --early $(ORD_BUILD)/synth.v --out build/signoff_ci_lane_order_early

ci-function-trigger-order: trigger-source trigger-synth
	signoff run $(TRO_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_ci_trigger_order
	signoff run $(TRO_CONFIG) --early $(TRO_BUILD)/synth.v --out build/signoff_ci_trigger_order_early

ci-layout: trigger-place trigger-check-floorplan
	signoff run $(TRO_CONFIG) --early $(TRO_BUILD)/4_place.odb --out build/signoff_ci_early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_ci_function

# release 1.1 from its patched copy, and its constraints on its synthesized netlist
ci-function-eco: eco-source eco-synth
	signoff run signoff/ilama_evb_busy_release.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out build/signoff_ci_eco
	signoff run signoff/ilama_evb_busy_release.toml --early build/ilama_evb_busy_release/synth.v \
	  --out build/signoff_ci_eco_early

# release 1.2 from its patched copy, and its constraints on its synthesized netlist
ci-function-fast: fast-source fast-synth
	signoff run signoff/ilama_evb_fast.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out build/signoff_ci_fast
	signoff run signoff/ilama_evb_fast.toml --early build/ilama_evb_fast/synth.v \
	  --out build/signoff_ci_fast_early

# release 1.3, which takes release 1.4's netlist
ci-function-compact: repair-source compact-synth
	signoff run signoff/ilama_evb_compact.toml --only lock,design -j 2 --out build/signoff_ci_compact
	signoff run signoff/ilama_evb_compact.toml --early $(COMPACT_BUILD)/synth.v --out build/signoff_ci_compact_early

ci-layout-base: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_place.odb --out build/signoff_ci_base_early

# clock trees, with the constraints read again and timing repaired
CTS_INPUTS := $(BUILD_DIR)/4_place.odb $(SETUP_INPUTS) flow/cts.tcl flow/lane_groups.tcl
GRT_INPUTS := $(BUILD_DIR)/5_cts.odb $(SETUP_INPUTS) flow/global_route.tcl flow/lane_groups.tcl
ROUTE_INPUTS := $(BUILD_DIR)/6_grt.odb $(SETUP_INPUTS) flow/route.tcl flow/lane_groups.tcl
ECO_INPUTS := $(BUILD_DIR)/6_route.odb $(REPORT_DIR)/6_route_drc.rpt $(SETUP_INPUTS) flow/eco.tcl flow/lane_groups.tcl \
  flow/extract.tcl flow/spef_opens.py flow/shift_removal.tcl
FINISH_INPUTS := $(BUILD_DIR)/7_eco.odb $(SETUP_INPUTS) flow/finish.tcl

cts: $(BUILD_DIR)/5_cts.odb

$(STAMP_DIR)/cts.sha256: $(BUILD_DIR)/4_place.odb force
	$(call stamp,$(CTS_INPUTS))

$(BUILD_DIR)/5_cts.odb: $(STAMP_DIR)/cts.sha256
	$(call timed,5_cts,IN_DB=$(BUILD_DIR)/4_place.odb OUT_DB=$@ $(OPENROAD) flow/cts.tcl)

# global routing with timing and antenna repair
grt: $(BUILD_DIR)/6_grt.odb

$(STAMP_DIR)/grt.sha256: $(BUILD_DIR)/5_cts.odb force
	$(call stamp,$(GRT_INPUTS))

$(BUILD_DIR)/6_grt.odb: $(STAMP_DIR)/grt.sha256
	$(call timed,6_grt,IN_DB=$(BUILD_DIR)/5_cts.odb OUT_DB=$@ $(OPENROAD) flow/global_route.tcl)

# detailed routing
route: $(BUILD_DIR)/6_route.odb

$(STAMP_DIR)/route.sha256: $(BUILD_DIR)/6_grt.odb force
	$(call stamp,$(ROUTE_INPUTS))

$(BUILD_DIR)/6_route.odb: $(STAMP_DIR)/route.sha256
	$(call timed,6_route,IN_DB=$(BUILD_DIR)/6_grt.odb OUT_DB=$@ $(OPENROAD) flow/route.tcl)

# scripted repair of the last violations on the routed database; ECO_REPAIR=0 passes it on
export ECO_REPAIR ?= 1
eco: $(BUILD_DIR)/7_eco.odb

$(STAMP_DIR)/eco.sha256: $(BUILD_DIR)/6_route.odb force
	$(call stamp,$(ECO_INPUTS),ECO_REPAIR=$(ECO_REPAIR))

$(BUILD_DIR)/7_eco.odb: $(STAMP_DIR)/eco.sha256
	$(call timed,7_eco,IN_DB=$(BUILD_DIR)/6_route.odb OUT_DB=$@ $(OPENROAD) flow/eco.tcl)

# fill, final database and GDS
finish: $(BUILD_DIR)/final.odb

$(STAMP_DIR)/finish.sha256: $(BUILD_DIR)/7_eco.odb force
	$(call stamp,$(FINISH_INPUTS))

$(BUILD_DIR)/final.odb: $(STAMP_DIR)/finish.sha256
	$(call timed,8_finish,IN_DB=$(BUILD_DIR)/7_eco.odb OUT_DB=$@ $(OPENROAD) flow/finish.tcl)

# feed points of the IR-drop check, written once the outline is fixed
power-sources: $(BUILD_DIR)/final.odb
	IN_DB=$< openroad -python -exit scripts/power_sources.py

check-clocks: $(BUILD_DIR)/final.odb
	$(call timed,check_clocks,IN_DB=$< $(OPENROAD) scripts/check_clocks.tcl)

check-gray: $(BUILD_DIR)/final.odb
	$(call timed,check_gray,IN_DB=$< $(OPENROAD) scripts/check_gray.tcl)

# Sign-off: every result from the flow, the command's full run, and the project's own checks.
# Each own check runs even when another fails, and the target fails if any of them did.
OWN_CHECKS := check-floorplan check-clocks check-gray check-reset check-shift-final

check-shift-final: $(BUILD_DIR)/final.odb scripts/shift_sim/run.py scripts/shift_sim/shift_tb.sv
	$(call timed,check_shift_final,python3 scripts/shift_sim/run.py $< --chains $(SCAN_CHAIN_FILE))

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
# The hand-off views are built first, so that sign-off compares them with the committed ones.
#
# Global and detailed routing, the ECO stages and the sign-off command take eight threads, so
# make -j 2 runs two of the jobs below at a time on the 15 cores, each job one make. Release
# Release 1.0's floorplan gives the ports, pins and outline that the frozen check of release 1.10
# compares with; release 1.0 itself is withdrawn and not signed off here. Releases 1.3, 1.8 and
# 1.9 keep their own targets below, outside make signoff.
signoff:
	$(MAKE) --no-print-directory -k -j 2 signoff-releases

signoff-releases: signoff-source signoff-base-floorplan signoff-trigger-finish signoff-triggered

# The patched copies are made once, before the releases that read them, so that no two makes run
# one synthesis at the same time.
signoff-source:
	$(MAKE) --no-print-directory repair-source repair-synth step-source order-source fast-order-source \
	  trigger-source fast-trigger-source

signoff-trigger-finish: signoff-source
	$(MAKE) --no-print-directory trigger-finish

signoff-base-floorplan:
	$(MAKE) --no-print-directory floorplan

signoff-triggered: signoff-base-floorplan signoff-trigger-finish
	$(MAKE) --no-print-directory signoff-trigger-order

signoff-order-finish: signoff-source
	$(MAKE) --no-print-directory order-finish

signoff-fast-order-finish: signoff-source
	$(MAKE) --no-print-directory fast-order-finish

signoff-ordered: signoff-finish signoff-order-finish
	$(MAKE) --no-print-directory signoff-lane-order

signoff-graded-order: signoff-finish signoff-fast-order-finish
	$(MAKE) --no-print-directory signoff-fast-lane-order

signoff-step-finish: signoff-source
	$(MAKE) --no-print-directory step-finish

signoff-fast-step-finish: signoff-source
	$(MAKE) --no-print-directory fast-step-finish

signoff-stepped: signoff-finish signoff-step-finish
	$(MAKE) --no-print-directory signoff-step-back

signoff-graded: signoff-finish signoff-fast-step-finish
	$(MAKE) --no-print-directory signoff-fast-step-back

signoff-finish:
	$(MAKE) --no-print-directory finish

signoff-repair-finish: signoff-source
	$(MAKE) --no-print-directory repair-finish

signoff-compact-finish: signoff-source
	$(MAKE) --no-print-directory compact-finish

signoff-repaired: signoff-finish signoff-repair-finish
	$(MAKE) --no-print-directory signoff-repair

signoff-derivative: signoff-finish signoff-compact-finish
	$(MAKE) --no-print-directory signoff-compact

signoff-fast-repair-finish: signoff-source
	$(MAKE) --no-print-directory fast-repair-finish

# the withdrawn releases 1.4 and 1.5, outside make signoff
signoff-graded-repair: signoff-finish signoff-fast-repair-finish
	$(MAKE) --no-print-directory signoff-fast-repair

# the withdrawn releases 1.0 to 1.2, outside make signoff
signoff-eco: signoff-finish
	$(MAKE) --no-print-directory eco-source eco-synth
	$(MAKE) --no-print-directory signoff-busy-release

signoff-base: signoff-finish
	$(MAKE) --no-print-directory handoff-build
	$(MAKE) --no-print-directory -k -j 6 $(OWN_CHECKS) signoff-run

signoff-grade:
	$(MAKE) --no-print-directory eco-source fast-finish
	$(MAKE) --no-print-directory signoff-fast

# the sign-off command itself, with the own checks beside it
signoff-run: $(BUILD_DIR)/final.odb
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD_DIR)

# hand-off views and the timed skew run, built from the final database
include $(wildcard mk/*.mk)

force:
