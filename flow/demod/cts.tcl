source flow/demod/libraries.tcl
read_db $::env(DEMOD_BUILD)/7_placed.odb
read_sdc $::env(DEMOD_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# SRAM CLOCKS
source flow/memory_clocks.tcl
set memory_clocks [detach_memory_clocks]

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so the leaf clusters take at most 8 sinks. The skew bound
# keeps the port registers near the mean arrival that the port budgets count from.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]

attach_memory_clocks $memory_clocks $::env(SRAM_CLOCK_ADVANCE)

# The port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(DEMOD_SDC)

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# RESULTS
set reports $::env(DEMOD_BUILD)/reports
estimate_parasitics -placement
report_clock_skew
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports/8_cts_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/8_cts_hold_endpoints.txt
write_db $::env(DEMOD_BUILD)/8_cts.odb
write_def $::env(DEMOD_BUILD)/8_cts.def
