source $::env(CHIP_FLOW)/load.tcl
read_db $::env(CHIP_RESULTS)/6_repair.odb
read_sdc $::env(CHIP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set reports $::env(CHIP_RESULTS)/reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports/7_placed_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/7_placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_placed_electrical.txt
source $::env(CHIP_FLOW)/placement_report.tcl

write_db $::env(CHIP_RESULTS)/7_placed.odb
write_def $::env(CHIP_RESULTS)/7_placed.def
write_verilog $::env(CHIP_RESULTS)/7_placed.v

# CONGESTION
# A trial global route of the placed cells shows where the spine and the
# channels run short of tracks. It is not saved: routing starts afresh after
# the clock tree.
set_routing_layers -signal $::env(CHIP_ROUTING_LAYERS)
global_route -allow_congestion -congestion_report_file $reports/7_placed_congestion.rpt
