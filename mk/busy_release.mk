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

$(ECO_STAMPS)/source.sha256: force
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(ECO_ORIGINALS) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@ && [ -d $(ECO_SOURCE) ]; then rm $@.new; else \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && \
	  cp -r --parents $(ECO_ORIGINALS) $(ECO_SOURCE)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch; done && \
	  mv $@.new $@ && echo "eco: $(ECO_SOURCE) patched with $(notdir $(ECO_PATCHES))"; fi

# synthesis of the patched rtl
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(ECO_STAMPS)/source.sha256 flow/synth.tcl flow/register_names.py
	@mkdir -p $(ECO_BUILD)/logs
	BUILD_DIR=$(ECO_BUILD) SYNTH_NETLIST=$@ RTL_FILES="$(ECO_RTL_FILES)" \
	  yosys -c flow/synth.tcl > $(ECO_BUILD)/logs/1_synth.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/1_synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(ECO_BUILD)/synth_stat.txt | tail -n 2
