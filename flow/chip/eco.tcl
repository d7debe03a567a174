source $::env(CHIP_FLOW)/load.tcl
read_db $::env(CHIP_RESULTS)/10_route.odb
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(FLOW_HOOK_TIMING)]} {
    source $::env(FLOW_HOOK_TIMING)
}
set_dont_use $::env(CHIP_DONT_USE)
set_routing_layers -signal $::env(CHIP_ROUTING_LAYERS) -clock $::env(CHIP_ROUTING_LAYERS)
set block [ord::get_db_block]
set reports $::env(CHIP_RESULTS)/reports

# ROUTED PARASITICS
# The repairs before routing work on estimated wires. On the top's long spine
# nets the routed wires read far slower: at release 1.7 a register file path
# with about 2 mm of wire met by 1.24 ns on the global routes and missed by
# 0.003 ns once extracted. The routed wires are therefore extracted, and each
# corner reads them at sign-off's RC. Pad nets keep their connections alone,
# as sign-off leaves them to their pin loads.
source flow/corner_spef.tcl
set pad_nets [dict create]
foreach net [$block getNets] {
    foreach term [$net getITerms] {
        if {[string match bondpad_* [[[$term getInst] getMaster] getName]]} {
            dict set pad_nets [$net getName] 1
        }
    }
}
proc read_routed_wires {folder pad_nets} {
    file mkdir $folder
    set nominal $folder/nominal.spef
    extract_parasitics -ext_model_file $::env(CHIP_RCX_RULES)
    write_spef $nominal
    foreach {corner scale} $::env(CHIP_ECO_RC_SCALES) {
        corner_spef $nominal $folder/$corner.spef $scale $pad_nets
        read_spef -corner $corner $folder/$corner.spef
    }
}
read_routed_wires $::env(CHIP_RESULTS)/eco $pad_nets
# Internal times are in seconds.
proc slacks {} {
    format "setup %.3f ns, hold %.3f ns" [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]
}
puts "eco: before the repair [slacks]"

# TERMINALS BEFORE
# A net whose cells change, move or go keeps no wire of its own, so the router
# draws it anew.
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
# The fill cells give way while the repair places its cells. Decap cells share
# the fill's spacer class, so they are told apart by name and stay.
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
repair_timing -setup -setup_margin $::env(CHIP_ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CHIP_ECO_HOLD_MARGIN)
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
    -top_routing_layer [lindex [split $::env(CHIP_ROUTING_LAYERS) -] end] -verbose 1
if {[check_antennas] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin $::env(CHIP_ANTENNA_MARGIN)
    detailed_route -output_drc $reports/10_eco_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer [lindex [split $::env(CHIP_ROUTING_LAYERS) -] end] -verbose 1
}

# FILL
filler_placement $::env(CHIP_FILL_CELLS)
global_connect
check_placement

# RESULTS
check_antennas -report_file $reports/10_eco_antennas.rpt
report_design_area
read_routed_wires $::env(CHIP_RESULTS)/eco $pad_nets
puts "eco: after the repair [slacks]"
report_checks -path_delay max -group_path_count 20 -format end > $reports/10_eco_endpoints.txt
write_db $::env(CHIP_RESULTS)/10_eco.odb
write_def $::env(CHIP_RESULTS)/10_eco.def
write_verilog $::env(CHIP_RESULTS)/10_eco.v
