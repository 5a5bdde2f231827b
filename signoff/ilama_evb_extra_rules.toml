include = ["signoff/ilama_evb.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

# The kit's extra DRC rules on a release GDS, a run of over an hour that the main
# configurations leave out: signoff run signoff/ilama_evb_extra_rules.toml --only drc -D build=FOLDER
[vars]
build = "build/ilama_evb_busy_release"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
extra_rules = true
