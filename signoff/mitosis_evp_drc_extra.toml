# The release layout's DRC with the kit's extra rules, which the sign-off configuration leaves out
# at this size: signoff run signoff/mitosis_evp_drc_extra.toml --only drc
include = "signoff/mitosis_evp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mitosis_evp/synth.v"
odb = "build/mitosis_evp/final.odb"
gds = "build/mitosis_evp/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[decks]
extra_rules = true
