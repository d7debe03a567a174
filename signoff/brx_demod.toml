include = "signoff/brx_demod.limits.toml"
design = "designs/brx_demod.json"

[files]
synth = "build/demod/synth/brx_demod.v"
def = "build/demod/final/brx_demod.def"
gds = "build/demod/final/brx_demod.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/brx_demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_demod_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/brx_demod_bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
