source $::env(GATE_LOADER)
read_db $::env(GATE_DB)

# The database is routed, so the clocks are timed through the built tree.
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(FLOW_HOOK_TIMING)]} {
    source $::env(FLOW_HOOK_TIMING)
}

# CONSTRAINTS
# Unconstrained endpoints and clocking faults are listed one per line, between two marks that the gate script
# looks for, so that a check that did not run is not read as a clean one.
puts "CONSTRAINTS CHECK $::env(GATE_MODE)"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
puts "END OF CONSTRAINTS CHECK"

# PAD NETS
# A pad net joins a port to its pad and bond pad by abutment and has no wire. Extraction would count the bond
# pad's pin shapes on every metal as 1.5 pF to ground, and sign-off leaves these nets to their pin loads, so
# their SPEF entries keep the connections alone.
set pad_nets [dict create]
foreach net [[ord::get_db_block] getNets] {
    foreach term [$net getITerms] {
        if {[string match $::env(GATE_BOND_CELLS) [[[$term getInst] getMaster] getName]]} {
            dict set pad_nets [$net getName] 1
        }
    }
}

# PARASITICS
# The routed wires are extracted once with the kit's nominal rules. Each corner reads a copy whose capacitance
# unit is scaled to that corner's RC, as sign-off reads it.
file mkdir $::env(GATE_SPEF_DIR)
set nominal $::env(GATE_SPEF_DIR)/nominal.spef
extract_parasitics -ext_model_file $::env(GATE_RCX_RULES)
write_spef $nominal

source flow/corner_spef.tcl

set scales $::env(GATE_RC_SCALES)
dict for {corner scale} $scales {
    set spef $::env(GATE_SPEF_DIR)/$corner.spef
    corner_spef $nominal $spef $scale $pad_nets
    read_spef {*}[expr {[dict size $scales] > 1 ? [list -corner $corner] : {}}] $spef
}

# SLACK
# Setup and hold are each the worst over both corners. Internal times are in seconds.
set report [open $::env(GATE_REPORT) w]
puts $report "mode $::env(GATE_MODE)"
foreach {side path} {setup max hold min} {
    puts $report "${side}_slack_ns [format %.3f [expr {1e9 * [sta::worst_slack_cmd $path]}]]"
    puts $report "${side}_tns_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_cmd $path]}]]"
}
puts $report "pad_nets [dict size $pad_nets]"
close $report
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
report_checks -path_delay max
report_checks -path_delay min
report_parasitic_annotation
