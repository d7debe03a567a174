source $::env(CHIP_FLOW)/load.tcl
read_db $::env(CHIP_RESULTS)/10_eco.odb

# DECAP BY WINDOW
# The routed top's fill cells give way first. Decap cells share the fill's
# spacer class, so they are told apart by name and stay.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
source flow/decap_windows.tcl
decap_windows $::env(CHIP_DECAP_WINDOW) $::env(CHIP_DECAP_WINDOW_STEP) $::env(CHIP_DECAP_WINDOW_SHARE) \
    $::env(CHIP_DECAP_CLEARANCE) decap_window

# FILL
filler_placement $::env(CHIP_FILL_CELLS)
global_connect
check_placement

# RESULTS
report_design_area
write_db $::env(CHIP_RESULTS)/11_final.odb
write_def $::env(CHIP_RESULTS)/11_final.def
write_verilog $::env(CHIP_RESULTS)/11_final.v
