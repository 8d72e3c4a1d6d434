# Fast orbit feedback engine, metal revision 1 of the 125 MHz grade, DRC with
# the kit's extra rules
# Run once on the final GDS with --only drc. The main configuration leaves the
# extra rules out, as a release of a block over 10,000 cells does.

include = "signoff/fofb_engine_125.limits.toml"
design = "design_125_m1.json"

# The extra rules run on one core for over an hour on a 3 mm2 die: give each
# tool four times its usual time-out, so that the run ends with a result
patience = 4

[vars]
m1_dir = "build/m1"

[files]
synth = "$m1_dir/synth/fofb_engine.v"
def = "$m1_dir/final.def"
gds = "$m1_dir/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[decks]
extra_rules = true
