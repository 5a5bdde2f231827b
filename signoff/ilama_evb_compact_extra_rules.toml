# The kit's extra DRC rules on the derivative's GDS, which its sign-off configuration leaves out
# at this size: signoff run signoff/ilama_evb_compact_extra_rules.toml --only drc
include = ["signoff/ilama_evb_compact.limits.toml", "derivative/compact/power_sources.toml"]
design = "eco/busy_release/design.json"
patience = 3

[vars]
build = "build/ilama_evb_compact"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
extra_rules = true
