# hand-off views for the chip team, from the signed-off routed database

HANDOFF_MAKEFILE := $(firstword $(MAKEFILE_LIST))

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

DESIGN_NAME ?= ilama_evb
BUILD_DIR ?= build/$(DESIGN_NAME)
SDC_FUNC ?= sdc/$(DESIGN_NAME)_func.sdc
SDC_SHIFT ?= sdc/$(DESIGN_NAME)_shift.sdc

HANDOFF_DB ?= $(BUILD_DIR)/final.odb
HANDOFF_GDS ?= $(basename $(HANDOFF_DB)).gds
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_SIGNOFF ?= build/signoff/$(DESIGN_NAME)
HANDOFF_COMMITTED ?= views
HANDOFF_JOBS ?= 3

# The database and GDS are named by their absolute paths as prerequisites, so that a hand-off
# never starts the flow's own rules for them. It is made from what sign-off judged, or fails.
HANDOFF_SOURCE_DB = $(abspath $(HANDOFF_DB))
HANDOFF_SOURCE_GDS = $(abspath $(HANDOFF_GDS))

HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SDC_func = $(SDC_FUNC)
HANDOFF_SDC_shift = $(SDC_SHIFT)

# layers that the abstract covers, and the one left to the chip
HANDOFF_COVERED := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
HANDOFF_FREE := TopMetal2

# file names
HANDOFF_TOP = $(HANDOFF_DIR)/$(DESIGN_NAME)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_STAMPS = $(HANDOFF_DIR)/checks
HANDOFF_PAIRS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_$(corner).spef)
HANDOFF_SDC = $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_TOP)_$(pair).sdc)
HANDOFF_LIB = $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_TOP)_$(pair).lib)
HANDOFF_TEXT = $(HANDOFF_TOP).lef $(HANDOFF_TOP)_pins.rst $(HANDOFF_SDC) $(HANDOFF_LIB)
HANDOFF_VIEWS = $(HANDOFF_TOP).gds $(HANDOFF_TOP).v $(HANDOFF_TOP).pg.v $(HANDOFF_SPEF) $(HANDOFF_TEXT)
HANDOFF_CHECKS = $(addprefix $(HANDOFF_STAMPS)/,gds.ok netlist.ok spef.ok abstract.ok pins.ok \
  $(foreach pair,$(HANDOFF_PAIRS),sdc_$(pair).ok liberty_$(pair).ok))

# tools, one thread each
HANDOFF_ENV = DESIGN_NAME=$(DESIGN_NAME) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_OPENROAD = $(HANDOFF_ENV) openroad -exit -no_init -no_splash -threads 1
HANDOFF_STA = $(HANDOFF_ENV) sta -exit -no_init -no_splash
HANDOFF_KLAYOUT_PYTHON = $${PYTHON_EXE:-python3}
HANDOFF_SETUP := flow/handoff/setup.tcl

.PHONY: handoff handoff-all handoff-build handoff-views handoff-clean

# A step's output goes to its log, and its last lines are shown when it fails. A check's
# result lines are kept as its stamp.
define handoff_step
	@mkdir -p $(HANDOFF_DIR)/logs
	@start=$$(date +%s); \
	if ! $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1; then tail -n 30 $(HANDOFF_DIR)/logs/$(1).log; exit 1; fi; \
	echo "handoff: $(1) $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_DIR)/logs/times.txt
endef

define handoff_check
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_STAMPS)
	@start=$$(date +%s); log=$(HANDOFF_DIR)/logs/check_$(1).log; \
	if ! { $(2); } > $$log 2>&1; then tail -n 30 $$log; exit 1; fi; \
	grep -E '^(FAIL: |[a-z][A-Za-z0-9_. -]*: )' $$log > $@.new; \
	mv $@.new $@; cat $@; \
	echo "handoff: check $(1) $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_DIR)/logs/times.txt
endef

handoff:
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) -j $(HANDOFF_JOBS) handoff-all

handoff-all: $(HANDOFF_DIR)/MANIFEST

# the views alone, which sign-off compares with the committed ones
handoff-build:
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) -j $(HANDOFF_JOBS) $(HANDOFF_VIEWS)

# views
$(HANDOFF_TOP).gds: $(HANDOFF_SOURCE_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_TOP).v $(HANDOFF_TOP).pg.v &: $(HANDOFF_SOURCE_DB) flow/handoff/netlist.tcl $(HANDOFF_SETUP)
	$(call handoff_step,netlist,$(HANDOFF_OPENROAD) flow/handoff/netlist.tcl)

$(HANDOFF_SPEF) &: $(HANDOFF_SOURCE_DB) flow/handoff/extract.tcl $(HANDOFF_SETUP)
	$(call handoff_step,extract,$(HANDOFF_OPENROAD) flow/handoff/extract.tcl)

$(HANDOFF_TOP).lef: $(HANDOFF_SOURCE_DB) flow/handoff/abstract.tcl $(HANDOFF_SETUP)
	$(call handoff_step,abstract,$(HANDOFF_OPENROAD) flow/handoff/abstract.tcl)

$(HANDOFF_TOP)_pins.rst: $(HANDOFF_SOURCE_DB) flow/handoff/pins.tcl $(HANDOFF_SETUP)
	$(call handoff_step,pins,$(HANDOFF_OPENROAD) flow/handoff/pins.tcl)

# constraints and timing models, one session for each mode and corner
define handoff_timing
$(HANDOFF_TOP)_$(1)_$(2).sdc $(HANDOFF_WORK)/$(1)_$(2).model.sdc $(HANDOFF_WORK)/$(1)_$(2).ports.sdc &: \
    $(HANDOFF_SOURCE_DB) $(HANDOFF_TOP)_$(2).spef $(HANDOFF_SDC_$(1)) flow/handoff/sdc.tcl $(HANDOFF_SETUP)
	$$(call handoff_step,sdc_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF_SDC_$(1)) \
	  $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl)

$(HANDOFF_TOP)_$(1)_$(2).lib: $(HANDOFF_TOP).v $(HANDOFF_TOP)_$(2).spef $(HANDOFF_WORK)/$(1)_$(2).model.sdc \
    flow/handoff/liberty.tcl flow/handoff/liberty_order.py $(HANDOFF_SETUP)
	$$(call handoff_step,liberty_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl)

$(HANDOFF_STAMPS)/sdc_$(1)_$(2).ok: $(HANDOFF_TOP)_$(1)_$(2).sdc $(HANDOFF_TOP).v $(HANDOFF_TOP)_$(2).spef \
    scripts/check_handoff/sdc_timing.tcl scripts/check_handoff/sdc_timing.py
	$$(call handoff_check,sdc_$(1)_$(2),\
	  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $(HANDOFF_STA) scripts/check_handoff/sdc_timing.tcl && \
	  python3 scripts/check_handoff/sdc_timing.py --mode $(1) --corner $(2) --sdc $(HANDOFF_TOP)_$(1)_$(2).sdc \
	    --handoff $(HANDOFF_WORK)/sdc_$(1)_$(2).tsv --signoff $(HANDOFF_SIGNOFF))

$(HANDOFF_STAMPS)/liberty_$(1)_$(2).ok: $(HANDOFF_TOP)_$(1)_$(2).lib $(HANDOFF_TOP).v $(HANDOFF_TOP)_$(2).spef \
    $(HANDOFF_WORK)/$(1)_$(2).model.sdc $(HANDOFF_WORK)/$(1)_$(2).ports.sdc \
    scripts/check_handoff/liberty_timing.tcl scripts/check_handoff/liberty_timing.py
	$$(call handoff_check,liberty_$(1)_$(2),\
	  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_VIEW=flat $(HANDOFF_STA) scripts/check_handoff/liberty_timing.tcl && \
	  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_VIEW=model $(HANDOFF_STA) scripts/check_handoff/liberty_timing.tcl && \
	  python3 scripts/check_handoff/liberty_timing.py --label "$(1) $(2)" --sdc $(HANDOFF_WORK)/$(1)_$(2).model.sdc \
	    --flat $(HANDOFF_WORK)/liberty_$(1)_$(2)_flat.tsv --model $(HANDOFF_WORK)/liberty_$(1)_$(2)_model.tsv)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing,$(mode),$(corner)))))

# checks
$(HANDOFF_STAMPS)/netlist.ok: $(HANDOFF_TOP).v $(HANDOFF_TOP).pg.v $(HANDOFF_SOURCE_DB) \
    scripts/check_handoff/netlist.tcl scripts/check_handoff/netlists.py
	$(call handoff_check,netlist,$(HANDOFF_OPENROAD) scripts/check_handoff/netlist.tcl && \
	  python3 scripts/check_handoff/netlists.py --top $(DESIGN_NAME) --netlist $(HANDOFF_TOP).v \
	    --pg-netlist $(HANDOFF_TOP).pg.v --database $(HANDOFF_WORK)/database.tsv)

$(HANDOFF_STAMPS)/gds.ok: $(HANDOFF_TOP).gds $(HANDOFF_STAMPS)/netlist.ok scripts/check_handoff/gds.py
	$(call handoff_check,gds,$(HANDOFF_KLAYOUT_PYTHON) scripts/check_handoff/gds.py --top $(DESIGN_NAME) --gds $< \
	  --database $(HANDOFF_WORK)/database.tsv --odb $(HANDOFF_DB) --signoff $(HANDOFF_SIGNOFF))

$(HANDOFF_STAMPS)/spef.ok: $(HANDOFF_SPEF) scripts/check_handoff/spef.py
	$(call handoff_check,spef,python3 scripts/check_handoff/spef.py --top $(DESIGN_NAME) --signoff $(HANDOFF_SIGNOFF) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_TOP)_$(corner).spef))

$(HANDOFF_STAMPS)/abstract.ok: $(HANDOFF_TOP).lef $(HANDOFF_TOP).gds $(HANDOFF_SOURCE_DB) \
    scripts/check_handoff/abstract.tcl scripts/check_handoff/abstract_gds.py scripts/check_handoff/lef.py
	$(call handoff_check,abstract,HANDOFF_LEF=$(HANDOFF_TOP).lef $(HANDOFF_OPENROAD) scripts/check_handoff/abstract.tcl && \
	  $(HANDOFF_KLAYOUT_PYTHON) scripts/check_handoff/abstract_gds.py --top $(DESIGN_NAME) --lef $(HANDOFF_TOP).lef \
	    --gds $(HANDOFF_TOP).gds --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    --covered $(HANDOFF_COVERED) --free $(HANDOFF_FREE))

$(HANDOFF_STAMPS)/pins.ok: $(HANDOFF_TOP)_pins.rst $(HANDOFF_TOP).lef scripts/check_handoff/pins.py scripts/check_handoff/lef.py
	$(call handoff_check,pins,python3 scripts/check_handoff/pins.py --table $< --lef $(HANDOFF_TOP).lef)

# The manifest is written only once every check has passed.
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) flow/handoff/manifest.py scripts/check_handoff/manifest.py
	@python3 flow/handoff/manifest.py --out $@.new --odb $(HANDOFF_DB) --signoff $(HANDOFF_SIGNOFF) $(HANDOFF_VIEWS)
	@python3 scripts/check_handoff/manifest.py --manifest $@.new $(HANDOFF_VIEWS)
	@mv $@.new $@

# small text views for the repository, from a hand-off whose checks passed
handoff-views: handoff
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_TEXT) $(HANDOFF_COMMITTED)/

handoff-clean:
	rm -rf $(HANDOFF_DIR)
