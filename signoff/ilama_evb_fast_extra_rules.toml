# The kit's extra DRC rules on the speed grade's GDS, which its sign-off configuration leaves out
# at this size: signoff run signoff/ilama_evb_fast_extra_rules.toml --only drc
include = ["signoff/ilama_evb_fast.limits.toml", "signoff/power_sources.toml"]
design = "grade/fast/design.json"
patience = 3

[vars]
build = "build/ilama_evb_fast"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
extra_rules = true
