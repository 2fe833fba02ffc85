include = "signoff/mitosis_evp.limits.toml"
design = "design.json"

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

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=peak_workload"
