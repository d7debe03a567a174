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

# SIZING ALONG THE WORST PATH
# Where the repair leaves a path short, each cell along it, the clock buffers of its launch included, is tried
# at every drive strength of its function, and the one that gains most setup slack stays, if the worst hold
# slack keeps at least what it had, up to the margin. At release 1.6 the repair left one product of the
# derotator 0.05 ns short, as its launch clock came 0.23 ns after its capture clock, and only the clock
# buffers' sizes moved it (partition release 1.6 record).
proc worst_setup {} { expr {1e9 * [sta::worst_slack_cmd max]} }
proc worst_hold {} { expr {1e9 * [sta::worst_slack_cmd min]} }
proc size_along_worst_path {hold_floor} {
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set insts {}
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        set cell [$inst liberty_cell]
        if {$cell ne "NULL" && $cell ne "" && [lsearch $insts $inst] < 0} {
            lappend insts $inst
        }
    }
    set gained 0
    foreach inst $insts {
        set cell [$inst liberty_cell]
        set best [get_name $cell]
        set best_slack [worst_setup]
        regsub {_[0-9]+$} $best {} function
        foreach candidate [get_lib_cells */${function}_*] {
            set name [get_name $candidate]
            if {$name eq [get_name $cell] || ![sta::equiv_cells $candidate $cell]} {
                continue
            }
            set excluded 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $name]} {
                    set excluded 1
                }
            }
            if {$excluded} {
                continue
            }
            replace_cell $inst $candidate
            if {[worst_setup] > $best_slack + 0.001 && [worst_hold] >= $hold_floor} {
                set best $name
                set best_slack [worst_setup]
            }
        }
        replace_cell $inst [get_lib_cell $best]
        if {$best ne [get_name $cell]} {
            puts "eco: [get_full_name $inst] [get_name $cell] to $best, setup [format %.3f [worst_setup]] ns"
            set gained 1
        }
    }
    return $gained
}
set hold_floor [expr {min([worst_hold], 0.1)}]
for {set round 0} {$round < 8 && [worst_setup] < $::env(ECO_SETUP_MARGIN)} {incr round} {
    if {![size_along_worst_path $hold_floor]} {
        break
    }
}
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
