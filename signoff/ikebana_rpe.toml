include = "signoff/ikebana_rpe.limits.toml"
design = "designs/ikebana_rpe.json"
patience = 3

[files]
synth = "build/flow/synth/ikebana_rpe.v"
def = "build/flow/final/ikebana_rpe.def"
gds = "build/flow/final/ikebana_rpe.gds"

[[mode]]
name = "func"
sdc = ["constraints/ikebana_rpe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ikebana_rpe.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"
