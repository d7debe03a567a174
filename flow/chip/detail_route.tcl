source $::env(CHIP_FLOW)/load.tcl
read_db $::env(CHIP_RESULTS)/9_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(CHIP_RESULTS)/reports

# DETAILED ROUTING
# TopMetal2 carries only the top's grid.
detailed_route -output_drc $reports/10_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex [split $::env(CHIP_ROUTING_LAYERS) -] end] -verbose 1

# ANTENNAS
# The router cures what it can. Antennas left on the detailed routes get
# diodes and one more routing pass.
if {[check_antennas] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin $::env(CHIP_ANTENNA_MARGIN)
    detailed_route -output_drc $reports/10_route_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer [lindex [split $::env(CHIP_ROUTING_LAYERS) -] end] -verbose 1
}

# FILL
# Plain filler cells only, since decap cells as fill break rule M1.b.
filler_placement $::env(CHIP_FILL_CELLS)
global_connect
check_placement

# RESULTS
check_antennas -report_file $reports/10_route_antennas.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(CHIP_RESULTS)/10_route.odb
write_def $::env(CHIP_RESULTS)/10_route.def
write_verilog $::env(CHIP_RESULTS)/10_route.v

# MODES
source $::env(CHIP_FLOW)/modes.tcl
report_modes $reports/10_route_modes.txt -global_routing
