# Fast orbit feedback engine, revision A, DRC with the kit's extra rules
# Run once on the final GDS with --only drc. The main configuration leaves the
# extra rules out, as a release of a block over 10,000 cells does.

include = "signoff/fofb_engine.limits.toml"
design = "design.json"

# The extra rules run on one core for over an hour on a 3 mm2 die: give each
# tool four times its usual time-out, so that the run ends with a result
patience = 4

[vars]
synth_dir = "build/synth"
layout_dir = "build/pnr"

[files]
synth = "$synth_dir/fofb_engine.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[decks]
extra_rules = true
