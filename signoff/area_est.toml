include = "signoff/area_est.limits.toml"
design = "designs/area_est.json"

[files]
synth = "build/area_est/synth/synth.v"
def = "build/area_est/final/area_est.def"
gds = "build/area_est/final/area_est.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/area_est.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/area_est_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by location after the first global placement"
