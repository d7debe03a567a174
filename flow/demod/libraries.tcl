# LEF
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach macro $::env(DEMOD_MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}

# LIBERTY
# The kit's SRAM views are characterized at -55 C for the fast corner, beside the cells' -40 C.
set cell_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
set corners [expr {[info exists ::env(DEMOD_CORNERS)] ? $::env(DEMOD_CORNERS) : "slow"}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scene $::env(STD_LIB_DIR)/sg13g2_stdcell_[dict get $cell_corner $corner].lib
    foreach macro $::env(DEMOD_MACROS) {
        read_liberty {*}$scene $::env(SRAM_DIR)/lib/${macro}_[dict get $sram_corner $corner].lib
    }
}

# WIRES
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(FLOW_HOOK_WIRES)]} {
    source $::env(FLOW_HOOK_WIRES)
}
