BUILD ?= ../build/murphi
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc

MODELS = event_messages slot_pipeline
RUMURFLAGS = --quiet --threads $(THREADS) --deadlock-detection stuck

# a model passes only when the verifier exits cleanly and reports no error
define check
	command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found" >&2; exit 1; }
	mkdir -p $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $(BUILD)/$(1).c $(2)
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	$(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	grep -A2 "^State Space Explored" $(BUILD)/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
	  grep -A2 "error trace for the error" $(BUILD)/$(1).log; \
	  echo "$(1): failed, see $(BUILD)/$(1).log" >&2; exit 1; \
	fi
endef

.PHONY: all planted $(MODELS)

all: $(MODELS)

$(MODELS):
	$(call check,$@,$@.m)

# model.variant pairs, each must report an error
PLANTED = event_messages.1 event_messages.2 event_messages.3 event_messages.4 event_messages.5 event_messages.6 \
  event_messages.7 event_messages.8 event_messages.9 slot_pipeline.1

planted:
	mkdir -p $(BUILD)
	for item in $(PLANTED); do \
	  model=$${item%.*}; variant=$${item##*.}; \
	  sed "s/^  VARIANT: 0;/  VARIANT: $$variant;/" $$model.m > $(BUILD)/$${model}_planted$$variant.m; \
	  grep -q "^  VARIANT: $$variant;" $(BUILD)/$${model}_planted$$variant.m || exit 1; \
	  if $(MAKE) --no-print-directory $${model}_planted$$variant BUILD=$(BUILD); then \
	    echo "$$model: planted bug $$variant not found" >&2; exit 1; \
	  fi; \
	done
	@echo "planted bugs found in every model"

%_planted1:
	$(call check,$@,$(BUILD)/$@.m)

%_planted2:
	$(call check,$@,$(BUILD)/$@.m)

%_planted3:
	$(call check,$@,$(BUILD)/$@.m)

%_planted4:
	$(call check,$@,$(BUILD)/$@.m)

%_planted5:
	$(call check,$@,$(BUILD)/$@.m)

%_planted6:
	$(call check,$@,$(BUILD)/$@.m)

%_planted7:
	$(call check,$@,$(BUILD)/$@.m)

%_planted8:
	$(call check,$@,$(BUILD)/$@.m)

%_planted9:
	$(call check,$@,$(BUILD)/$@.m)
