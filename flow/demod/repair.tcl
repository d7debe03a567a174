source flow/demod/libraries.tcl
read_db $::env(DEMOD_BUILD)/5_scan_stitch.odb
read_sdc $::env(DEMOD_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

source flow/demod/reset_tree.tcl
reset_tree u_rst_mux.u_cell

# ELECTRICAL REPAIR
# The fanout limit also gives scan_en and the synchronized reset their buffer trees.
estimate_parasitics -placement
repair_design -max_utilization $::env(MAX_UTILIZATION)

# SETUP REPAIR
# Hold waits for the clock tree, since the clocks are still ideal here.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
# Cells on paths with slack to spare are made smaller, which gives rows back for the clock tree and the repairs
# to come.
estimate_parasitics -placement
repair_timing -recover_power $::env(RECOVER_AREA)

# RESULTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $::env(DEMOD_BUILD)/6_repair.odb
