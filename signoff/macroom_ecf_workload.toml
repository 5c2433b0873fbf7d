# Power over the whole workload, beside the sign-off figure on its windows
include = ["signoff/macroom_ecf.limits.toml"]
design = "design.json"

[vars]
layout = "build/flow"

[files]
synth = "build/synth/macroom_ecf.v"
def = "$layout/11_final.def"
gds = "$layout/macroom_ecf.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = "tb/sram_models.sv"

[power]
mode = "func"
