# release 1.0 beside the patched design in the release 1.1 bench: the checkout's rtl with every
# module and the package renamed, written into the build copy whenever make eco-source remakes it

ECO_REFERENCE := build/ilama_evb_busy_release/src/tb/release10_ilama_evb.sv
ECO_REFERENCE_NAMES = $(shell sed -nE 's/^(module|package) +([a-z0-9_]+).*/\2/p' $(RTL_FILES) | paste -sd'|')

eco-source: $(ECO_REFERENCE)

$(ECO_REFERENCE): build/ilama_evb_busy_release/stamps/source.sha256 $(RTL_FILES) mk/busy_release_reference.mk
	@{ echo "// release 1.0 rtl, every module renamed release10_*, written by make eco-source"; \
	  sed -E 's/\b($(ECO_REFERENCE_NAMES))\b/release10_\1/g' $(RTL_FILES); } > $@
	@echo "eco: $@ from $(words $(RTL_FILES)) release 1.0 files"
