include = "signoff/brx_chip.limits.toml"
design = "designs/brx_chip.json"

[files]
synth = "build/chip/synth/brx_chip.v"
def = "build/chip/final/brx_chip.def"
gds = "build/chip/final/brx_chip.gds"

# The pad ring's I/O cells and bond pads come with the flow's views of the kit, beside the cells.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "brx_demod"
lef = "build/demod/views/brx_demod.lef"
gds = "build/demod/final/brx_demod.gds"
lib = { slow = "build/demod/views/brx_demod_slow.lib", typical = "build/demod/views/brx_demod_typ.lib", fast = "build/demod/views/brx_demod_fast.lib" }
report = "build/signoff/brx_demod/report.json"
model = ["rtl/common/brx_mbist.sv", "rtl/demod/brx_acq.sv", "rtl/demod/brx_corr.sv", "rtl/demod/brx_ctl.sv", "rtl/demod/brx_demod.sv", "rtl/demod/brx_demod_bist.sv", "rtl/demod/brx_derot.sv", "rtl/demod/brx_descr.sv", "rtl/demod/brx_eq.sv", "rtl/demod/brx_eq_lane.sv", "rtl/demod/brx_est.sv", "rtl/demod/brx_interp.sv", "rtl/demod/brx_pack.sv", "rtl/demod/brx_ring.sv", "rtl/demod/brx_sincos.sv", "rtl/demod/brx_slicer.sv"]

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
ports = ["scan_out*", "u_demod*/scan_in*"]
stage = "layout"
reason = "the top's flops join the scan chains after the first global placement"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "bist_done"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "bist_fail"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [4, 60]
output_pct = [0, 60]

# The board's 10 pF load on every output lies above the output pads' Liberty limits of slew and capacitance,
# though within the range of their delay tables, so those pins are held to the constraints' own limits.
[[timing.macro_pin]]
name = ["u_pads.u_pad_*/pad"]
reason = "the board load of the specification exceeds the pad cells' own limits, inside their characterized tables"
