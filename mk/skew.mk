# timed gate-level skew run on the final netlist, outside CI

DESIGN_NAME ?= ilama_evb
BUILD_DIR ?= build/$(DESIGN_NAME)

SKEW_ODB ?= $(BUILD_DIR)/final.odb
SKEW_SPEF_DIR ?= build/signoff/$(DESIGN_NAME)/parasitics
SKEW_DIR ?= $(BUILD_DIR)/skew_sdf
SKEW_CORNERS ?= slow fast
SKEW_SEEDS ?= 1 2 3
SKEW_JOBS ?= 4

# 2100 crossings give each lane about 41,700 words, so a lane at 100 ppm slips by 4 words.
# A run then takes about 4.2 hours, and twice that is allowed.
SKEW_CROSSINGS ?= 2100
SKEW_TIMEOUT ?= 34000

# bad inputs, to see the check fail: an expected event word with one bit flipped, or lane
# 0's overflow flag forced at the given time
SKEW_CORRUPT ?=
SKEW_FORCE_OVERFLOW_NS ?=

.PHONY: check-skew-sdf

check-skew-sdf:
	python3 scripts/skew_sdf/run.py --odb $(SKEW_ODB) --spef-dir $(SKEW_SPEF_DIR) --out $(SKEW_DIR) \
	  --corners $(SKEW_CORNERS) --seeds $(SKEW_SEEDS) --crossings $(SKEW_CROSSINGS) \
	  --jobs $(SKEW_JOBS) --timeout $(SKEW_TIMEOUT) \
	  $(if $(SKEW_CORRUPT),--corrupt $(SKEW_CORRUPT)) \
	  $(if $(SKEW_FORCE_OVERFLOW_NS),--force-overflow-ns $(SKEW_FORCE_OVERFLOW_NS))
