source flow/demod/libraries.tcl

read_verilog $::env(DEMOD_NETLIST)
link_design brx_demod
read_sdc $::env(DEMOD_SDC)
if {[info exists ::env(FLOW_HOOK_CONSTRAINTS)]} {
    source $::env(FLOW_HOOK_CONSTRAINTS)
}

# OUTLINE
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set south_margin [expr {[info exists ::env(CORE_MARGIN_SOUTH)] ? $::env(CORE_MARGIN_SOUTH) : $::env(CORE_MARGIN_Y)}]
set core_area [list [expr {$die_x0 + $::env(CORE_MARGIN_X)}] [expr {$die_y0 + $south_margin}] \
    [expr {$die_x1 - $::env(CORE_MARGIN_X)}] [expr {$die_y1 - $::env(CORE_MARGIN_Y)}]]
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $core_area -site CoreSite

# TRACKS
# The cells sit on a 0.48 um grid across and 0.42 um along the rows, so all routing layers follow it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/demod/macros.tcl
source flow/demod/pins.tcl
source flow/demod/pdn.tcl

# RESULTS
report_design_area
write_db $::env(DEMOD_BUILD)/2_floorplan.odb
write_def $::env(DEMOD_BUILD)/2_floorplan.def
