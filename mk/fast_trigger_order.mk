# release 1.11: the 125 MHz speed grade of release 1.10, with release 1.5's patches and synthesis
# at the grade's period; its function checks and synthesized netlist only, it is not laid out

FASTT_NAME := ilama_evb_fast_trigger_order
FASTT_DIR := grade/fast/trigger_order
FASTT_STAGES := grade/fast/repair
FASTT_SCRIPTS := grade/fast
FASTT_BUILD := build/$(FASTT_NAME)
FASTT_SOURCE := $(FASTT_BUILD)/src
FASTT_STAMPS := $(FASTT_BUILD)/stamps
FASTT_LOGS := $(FASTT_BUILD)/logs
FASTT_CONFIG := signoff/$(FASTT_NAME).toml
# the grade's patches on release 1.10's copy, applied in this order
FASTT_PATCHES := $(FASTT_DIR)/bench.patch $(FASTT_STAGES)/model.patch $(FASTT_STAGES)/cases.patch
FASTT_RTL_FILES = $(patsubst rtl/%,$(FASTT_SOURCE)/rtl/%,$(RTL_FILES))
FASTT_SDC_FUNC := $(FASTT_STAGES)/ilama_evb_fast_func.sdc
FASTT_SDC_SHIFT := eco/repair/ilama_evb_shift.sdc

FASTT_ENV = BUILD_DIR=$(FASTT_BUILD) LOG_DIR=$(FASTT_LOGS) REPORT_DIR=$(FASTT_BUILD)/reports \
  SYNTH_NETLIST=$(FASTT_BUILD)/synth.v SDC_FUNC=$(FASTT_SDC_FUNC) SDC_SHIFT=$(FASTT_SDC_SHIFT)

.PHONY: fast-trigger-source fast-trigger-synth fast-trigger-function

define fastt_stamp
	@mkdir -p $(FASTT_STAMPS)
	@{ sha256sum $(1); $(if $(2),echo "$(2)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FASTT_BASE := build/ilama_evb_trigger_order/src
FASTT_BASE_STAMP := build/ilama_evb_trigger_order/stamps/source.sha256

fast-trigger-source: $(FASTT_STAMPS)/source.sha256

$(FASTT_STAMPS)/source.sha256: trigger-source force
	@mkdir -p $(FASTT_STAMPS)
	@flock $(SOURCE_LOCK) sh -c '\
	  sha256sum $(FASTT_BASE_STAMP) $(FASTT_PATCHES) > $@.new && \
	  if cmp -s $@.new $@ && [ -d $(FASTT_SOURCE) ]; then rm $@.new; else \
	  rm -rf $(FASTT_SOURCE) && mkdir -p $(FASTT_SOURCE) && \
	  cp -r $(FASTT_BASE)/. $(FASTT_SOURCE)/ && \
	  for patch in $(FASTT_PATCHES); do patch -s -p1 -d $(FASTT_SOURCE) < $$patch || exit 1; done && \
	  mv $@.new $@ && echo "fast trigger order: $(FASTT_SOURCE) patched with $(notdir $(FASTT_PATCHES))"; fi'

# synthesis at the grade's period
fast-trigger-synth: $(FASTT_BUILD)/synth.v

$(FASTT_STAMPS)/synth.sha256: $(FASTT_STAMPS)/source.sha256 force
	$(call fastt_stamp,$(FASTT_RTL_FILES) $(FASTT_SCRIPTS)/synth.tcl flow/synth.tcl flow/register_names.py)

$(FASTT_BUILD)/synth.v: $(FASTT_STAMPS)/synth.sha256
	@mkdir -p $(FASTT_LOGS)
	$(FASTT_ENV) RTL_FILES="$(FASTT_RTL_FILES)" yosys -c $(FASTT_SCRIPTS)/synth.tcl > $(FASTT_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 30 $(FASTT_LOGS)/1_synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(FASTT_BUILD)/synth_stat.txt | tail -n 2

# function checks and the constraints on the synthesized netlist
fast-trigger-function: fast-trigger-source fast-trigger-synth
	signoff run $(FASTT_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_fast_trigger_order_function
	signoff run $(FASTT_CONFIG) --early $(FASTT_BUILD)/synth.v --out build/signoff_fast_trigger_order_early
