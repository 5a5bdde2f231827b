# release 1.1: the busy release threshold, as an ECO on the release 1.0 database

ECO_NAME := ilama_evb_busy_release
ECO_DIR := eco/busy_release
ECO_BUILD := build/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_CONFIG := signoff/$(ECO_NAME).toml

# the released sources that the patches start from, and the patches in the order applied
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv tb/*.sv tests/cases/*.hex model/*.py))
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))

.PHONY: eco-source eco-synth

# patched copy of the released sources
eco-source: $(ECO_STAMPS)/source.sha256

# make signoff runs two makes side by side that both come here (release 1.1 and the grade), so
# the check and the copy run under one lock, which the grade's copy below takes too.
SOURCE_LOCK := build/source.lock

$(ECO_STAMPS)/source.sha256: force
	@mkdir -p $(ECO_STAMPS)
	@flock $(SOURCE_LOCK) sh -c '\
	  sha256sum $(ECO_ORIGINALS) $(ECO_PATCHES) > $@.new && \
	  if cmp -s $@.new $@ && [ -d $(ECO_SOURCE) ]; then rm $@.new; else \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && \
	  cp -r --parents $(ECO_ORIGINALS) $(ECO_SOURCE)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done && \
	  mv $@.new $@ && echo "eco: $(ECO_SOURCE) patched with $(notdir $(ECO_PATCHES))"; fi'

# synthesis of the patched rtl
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(ECO_STAMPS)/source.sha256 flow/synth.tcl flow/register_names.py
	@mkdir -p $(ECO_BUILD)/logs
	BUILD_DIR=$(ECO_BUILD) SYNTH_NETLIST=$@ RTL_FILES="$(ECO_RTL_FILES)" \
	  yosys -c flow/synth.tcl > $(ECO_BUILD)/logs/1_synth.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/1_synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(ECO_BUILD)/synth_stat.txt | tail -n 2

# The ECO on release 1.0's signed-off database. The start is named by its absolute path, so
# that these rules never start the 1.0 flow's own rules for it.
ECO_START := $(abspath $(BUILD_DIR)/final.odb)
ECO_START_SPEF := $(BUILD_DIR)/7_eco
ECO_START_CHAINS := $(abspath $(REPORT_DIR)/scan_chains.txt)
ECO_PATCH := $(ECO_BUILD)/patch
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_CHAINS := $(ECO_REPORTS)/scan_chains.txt
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_ENV = BUILD_DIR=$(ECO_BUILD) LOG_DIR=$(ECO_LOGS) REPORT_DIR=$(ECO_REPORTS) \
  SYNTH_NETLIST=$(ECO_BUILD)/synth.v SCAN_CHAIN_FILE=$(ECO_CHAINS)

ECO_STAGE_INPUTS := $(ECO_PATCH)/patch_cells.tcl $(ECO_PATCH)/cut.txt $(ECO_DIR)/eco.tcl $(ECO_DIR)/shift_hold.tcl \
  $(ECO_DIR)/fold_check.py $(ECO_DIR)/find_cut.py \
  $(SETUP_INPUTS) flow/lane_groups.tcl flow/extract.tcl flow/spef_opens.py flow/shift_removal.tcl \
  scripts/check_clocks.tcl
ECO_FIX_INPUTS := $(ECO_BUILD)/7_eco.odb $(ECO_BUILD)/7_eco_slow.spef $(ECO_DIR)/eco_fix.tcl $(ECO_DIR)/spef_pins.py \
  $(SETUP_INPUTS) flow/lane_groups.tcl flow/extract.tcl flow/spef_opens.py scripts/check_clocks.tcl
ECO_FINISH_INPUTS := $(ECO_BUILD)/7_eco_fix.odb $(SETUP_INPUTS) flow/finish.tcl

.PHONY: eco-cut eco-patch eco-route eco-fix eco-finish eco-check-floorplan eco-check-shift eco-check-clocks eco-signoff-trial

define eco_stamp
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define eco_timed
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(ECO_LOGS)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt
endef

# the nets of the start that the patch reads
eco-cut: $(ECO_PATCH)/cut.txt

$(ECO_PATCH)/cut.txt: $(ECO_START) $(ECO_DIR)/find_cut.py
	$(call eco_timed,eco_cut,python3 $(ECO_DIR)/find_cut.py $(ECO_START) --liberty $(ECO_LIBERTY) --out $@)

# the patch, mapped as synthesis maps the design, and its cells as Tcl for the ECO stage
eco-patch: $(ECO_PATCH)/patch_cells.tcl

# the latest arrival of each net of the cut in release 1.0's timing, for the patch's mapping
$(ECO_PATCH)/arrivals.txt: $(ECO_PATCH)/cut.txt $(ECO_DIR)/cut_arrivals.tcl $(ECO_START) $(SETUP_INPUTS)
	$(call eco_timed,eco_arrivals,IN_DB=$(ECO_START) START_SPEF=$(ECO_START_SPEF) CUT_FILE=$< \
	  ARRIVALS_OUT=$@ $(OPENROAD) $(ECO_DIR)/cut_arrivals.tcl)

$(ECO_PATCH)/patch_cells.tcl: $(ECO_PATCH)/cut.txt $(ECO_PATCH)/arrivals.txt $(ECO_DIR)/patch.sv $(ECO_DIR)/patch.py \
    $(ECO_DIR)/patch_synth.tcl
	@mkdir -p $(ECO_LOGS)
	python3 $(ECO_DIR)/patch.py wrapper $< --out $(ECO_PATCH)/cut.sv
	PATCH_WRAPPER=$(ECO_PATCH)/cut.sv PATCH_ARRIVALS=$(ECO_PATCH)/arrivals.txt PATCH_PREFIX=$(ECO_PATCH)/patch \
	  yosys -c $(ECO_DIR)/patch_synth.tcl > $(ECO_LOGS)/eco_patch_synth.log 2>&1 || { tail -n 30 $(ECO_LOGS)/eco_patch_synth.log; exit 1; }
	python3 $(ECO_DIR)/patch.py tcl $(ECO_PATCH)/patch.json --out $@

# patch, placement and routing in rounds on the start database
eco-route: $(ECO_BUILD)/7_eco.odb

$(ECO_STAMPS)/eco.sha256: $(ECO_PATCH)/patch_cells.tcl force
	$(call eco_stamp,$(ECO_STAGE_INPUTS))

$(ECO_BUILD)/7_eco.odb: $(ECO_STAMPS)/eco.sha256 $(ECO_START)
	$(call eco_timed,7_eco,$(ECO_ENV) IN_DB=$(ECO_START) OUT_DB=$@ START_SPEF=$(ECO_START_SPEF) \
	  START_CHAINS=$(ECO_START_CHAINS) PATCH_DIR=$(ECO_PATCH) $(OPENROAD) $(ECO_DIR)/eco.tcl)

# last fixes on the routed database: slew buffers, and the patch's nets beside the latest
# clock nets routed again at a wider spacing
eco-fix: $(ECO_BUILD)/7_eco_fix.odb

$(ECO_STAMPS)/eco_fix.sha256: $(ECO_BUILD)/7_eco.odb force
	$(call eco_stamp,$(ECO_FIX_INPUTS))

$(ECO_BUILD)/7_eco_fix.odb: $(ECO_STAMPS)/eco_fix.sha256
	$(call eco_timed,7_eco_fix,$(ECO_ENV) IN_DB=$(ECO_BUILD)/7_eco.odb OUT_DB=$@ $(OPENROAD) $(ECO_DIR)/eco_fix.tcl)

# fill, final database and GDS, with release 1.0's finish stage
eco-finish: $(ECO_BUILD)/final.odb $(ECO_BUILD)/synth.v

$(ECO_STAMPS)/finish.sha256: $(ECO_BUILD)/7_eco_fix.odb force
	$(call eco_stamp,$(ECO_FINISH_INPUTS))

$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/finish.sha256
	$(call eco_timed,8_finish,$(ECO_ENV) IN_DB=$(ECO_BUILD)/7_eco_fix.odb OUT_DB=$@ $(OPENROAD) flow/finish.tcl)

# the project's own checks on the ECO database, with its chain table
eco-check-floorplan: $(ECO_BUILD)/final.odb
	$(call eco_timed,check_floorplan,$(ECO_ENV) IN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl)

eco-check-shift: $(ECO_BUILD)/final.odb scripts/shift_sim/run.py scripts/shift_sim/shift_tb.sv
	$(call eco_timed,check_shift,$(ECO_ENV) python3 scripts/shift_sim/run.py $< --chains $(ECO_CHAINS) \
	  --work $(ECO_BUILD)/shift_sim)

eco-check-clocks: $(ECO_BUILD)/final.odb
	$(call eco_timed,check_clocks,$(ECO_ENV) IN_DB=$< $(OPENROAD) scripts/check_clocks.tcl)

# sign-off of the trial, without the groups that need the full bench
eco-signoff-trial: $(ECO_BUILD)/final.odb $(ECO_BUILD)/synth.v
	signoff run $(ECO_CONFIG) --only frozen,equiv,routing,slack,clocks --out build/signoff_eco_trial -j 8

eco-check-gray: $(ECO_BUILD)/final.odb
	$(call eco_timed,check_gray,$(ECO_ENV) IN_DB=$< $(OPENROAD) scripts/check_gray.tcl)

eco-check-reset: $(ECO_BUILD)/synth.v scripts/reset_sim/run.py scripts/reset_sim/reset_tb.sv
	$(call eco_timed,check_reset,python3 scripts/reset_sim/run.py $< --work $(ECO_BUILD)/reset_sim)

# hand-off views of release 1.1, from the ECO database, beside release 1.0's
ECO_HANDOFF = $(MAKE) --no-print-directory -f mk/handoff.mk BUILD_DIR=$(ECO_BUILD) \
  HANDOFF_SIGNOFF=build/signoff/$(ECO_NAME) HANDOFF_COMMITTED=$(ECO_DIR)/views

.PHONY: eco-check-gray eco-check-reset eco-handoff eco-handoff-build eco-handoff-views signoff-busy-release \
  eco-signoff-run

eco-handoff-build: eco-finish
	$(ECO_HANDOFF) handoff-build

eco-handoff: eco-finish
	$(ECO_HANDOFF) handoff

eco-handoff-views: eco-finish
	$(ECO_HANDOFF) handoff-views

handoff: eco-handoff

# sign-off of release 1.1: the ECO database, its views, the own checks and the command
ECO_OWN_CHECKS := eco-check-floorplan eco-check-clocks eco-check-gray eco-check-reset eco-check-shift

signoff-busy-release: eco-finish eco-source
	$(MAKE) --no-print-directory eco-handoff-build
	$(MAKE) --no-print-directory -k -j 6 $(ECO_OWN_CHECKS) eco-signoff-run

eco-signoff-run: $(ECO_BUILD)/final.odb
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_FLAGS)

# The timed skew run on release 1.1's final netlist with its sign-off extraction (hours, outside
# CI; make signoff writes the extraction). Six runs side by side: three seeds at each corner.
.PHONY: eco-check-skew-sdf

eco-check-skew-sdf: $(ECO_BUILD)/final.odb
	$(MAKE) --no-print-directory -f mk/skew.mk check-skew-sdf SKEW_ODB=$(ECO_BUILD)/final.odb \
	  SKEW_SPEF_DIR=build/signoff/$(ECO_NAME)/parasitics SKEW_DIR=$(ECO_BUILD)/skew_sdf SKEW_JOBS=6

# a picture of the ECO database, with the cells that the ECO added in red
.PHONY: eco-picture

eco-picture: $(ECO_BUILD)/final.odb
	IN_DB=$< PICTURE=$(ECO_REPORTS)/eco_layout.png \
	  PICTURE_HIGHLIGHT=busy_release_,u_busy_monitor.over,u_config_regs.busy_release \
	  openroad -python -exit scripts/layout_picture.py
