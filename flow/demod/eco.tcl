source flow/demod/libraries.tcl
read_db $::env(DEMOD_BUILD)/10_route.odb
set ::clock_tree_built 1
read_sdc $::env(DEMOD_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(FLOW_HOOK_TIMING)]} {
    source $::env(FLOW_HOOK_TIMING)
}
set block [ord::get_db_block]
set reports $::env(DEMOD_BUILD)/reports

# ROUTED PARASITICS
# The repairs before routing work on estimated wires, whose slack moved by up to 0.4 ns either way against the
# routed layout's, so the routed wires are extracted and each corner reads them at its own RC.
source flow/corner_spef.tcl
file mkdir $::env(DEMOD_BUILD)/eco
set nominal $::env(DEMOD_BUILD)/eco/nominal.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $nominal
foreach {corner scale} $::env(ECO_RC_SCALES) {
    corner_spef $nominal $::env(DEMOD_BUILD)/eco/$corner.spef $scale [dict create]
    read_spef -corner $corner $::env(DEMOD_BUILD)/eco/$corner.spef
}
# Internal times are in seconds.
proc slacks {} {
    format "setup %.3f ns, hold %.3f ns" [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]
}
puts "eco: before the repair [slacks]"

# TERMINALS BEFORE
# A net whose cells change, move or go keeps no wire of its own, so the router draws it anew.
proc net_terminals {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]
    }]
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set before [$net getName] [net_terminals $net]
    }
}

# REPAIR
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_design -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement

# REROUTE
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL" || ([dict exists $before $name] && [dict get $before $name] eq [net_terminals $net])} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr changed
}
puts "eco: $changed nets to route again"
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $reports/10_eco_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $reports/10_eco_antennas.rpt

# RESULTS
check_placement
report_design_area
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $nominal
foreach {corner scale} $::env(ECO_RC_SCALES) {
    corner_spef $nominal $::env(DEMOD_BUILD)/eco/$corner.spef $scale [dict create]
    read_spef -corner $corner $::env(DEMOD_BUILD)/eco/$corner.spef
}
puts "eco: after the repair [slacks]"
report_checks -path_delay max -group_path_count 20 -format end > $reports/10_eco_endpoints.txt
write_db $::env(DEMOD_BUILD)/10_eco.odb
write_def $::env(DEMOD_BUILD)/10_eco.def
