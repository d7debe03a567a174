source $::env(GATE_LOADER)
read_db $::env(GATE_DB)
read_sdc $::env(GATE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# CONSTRAINTS
# Unconstrained endpoints and clocking faults are listed one per line for the gate script.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks

# SLACK
estimate_parasitics -placement
set report [open $::env(GATE_REPORT) w]
# Internal times are in seconds.
puts $report "setup_slack_ns [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]]"
puts $report "setup_tns_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_cmd max]}]]"
close $report
report_checks -path_delay max -format end -group_path_count 10
