include = "signoff/brx_chip.limits.toml"
design = "designs/brx_chip.json"

[files]
synth = "build/chip/synth/brx_chip.v"
def = "build/chip/final/brx_chip.def"
gds = "build/chip/final/brx_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "brx_demod"
lef = "build/demod/views/brx_demod.lef"
gds = "build/demod/final/brx_demod.gds"
lib = { slow = "build/demod/views/brx_demod_slow.lib", typical = "build/demod/views/brx_demod_typ.lib", fast = "build/demod/views/brx_demod_fast.lib" }
report = "build/signoff/brx_demod/report.json"

[[mode]]
name = "func"
sdc = ["constraints/brx_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_chip_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/brx_chip_bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's flops join the scan chains after the first global placement"
