# Release 1.2's layout with the kit's extra DRC rules, which its sign-off configuration leaves out
# at this size: signoff run signoff/mitosis_evp_gap_drc_extra.toml --only drc
include = "signoff/mitosis_evp.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/mitosis_evp_gap/synth.v"
odb = "build/mitosis_evp_gap/final.odb"
gds = "build/mitosis_evp_gap/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[decks]
extra_rules = true
