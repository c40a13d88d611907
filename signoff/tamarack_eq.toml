include = "signoff/tamarack_eq.limits.toml"
design = "design.json"

[files]
synth = "build/tamarack_eq/synth.v"
odb = "build/tamarack_eq/final.odb"
gds = "build/tamarack_eq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
