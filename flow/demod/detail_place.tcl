source flow/demod/libraries.tcl
read_db $::env(DEMOD_BUILD)/6_repair.odb
read_sdc $::env(DEMOD_SDC)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# RESULTS
set reports $::env(DEMOD_BUILD)/reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports/7_placed_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/7_placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_placed_electrical.txt
write_db $::env(DEMOD_BUILD)/7_placed.odb
write_def $::env(DEMOD_BUILD)/7_placed.def
write_verilog $::env(DEMOD_BUILD)/7_placed.v
