source flow/demod/libraries.tcl
read_db $::env(DEMOD_BUILD)/9_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(DEMOD_SDC)
set_propagated_clock [all_clocks]

# DETAILED ROUTING
set reports $::env(DEMOD_BUILD)/reports
detailed_route -output_drc $reports/10_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# RESULTS
check_placement
report_design_area
check_antennas -report_file $reports/10_route_antennas.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(DEMOD_BUILD)/10_route.odb
write_def $::env(DEMOD_BUILD)/10_route.def
