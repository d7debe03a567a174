source flow/demod/libraries.tcl
read_db $::env(DEMOD_BUILD)/7_placed.odb
read_sdc $::env(DEMOD_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# MEMORY CLOCK PINS
# The SRAMs hold their inputs for up to 0.9 ns after the clock at the slow corner, which took about a thousand
# hold buffers in front of their pins. Their clock pins leave the tree while it is built and join an earlier
# branch afterwards, so that the SRAMs are clocked ahead of the registers around them.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm A_CLK]
    lappend memory_clocks $iterm
    $iterm disconnect
}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so the leaf clusters take at most 8 sinks. The skew bound
# keeps the port registers near the mean arrival that the port budgets count from.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]

# Each SRAM takes the branch of the tree nearest its clock pin among those that arrive at least
# SRAM_CLOCK_ADVANCE before the median leaf of the slow corner.
estimate_parasitics -placement
set leaf_arrivals [lsort -real [lmap pin [get_pins -of_objects [get_cells clkbuf_leaf_*] -filter "direction==output"] {
    get_property $pin arrival_max_rise
}]]
set median_leaf [lindex $leaf_arrivals [expr {[llength $leaf_arrivals] / 2}]]
set latest [expr {$median_leaf - $::env(SRAM_CLOCK_ADVANCE)}]
set branches {}
foreach pin [get_pins -of_objects [get_cells clkbuf_*] -filter "direction==output"] {
    if {[string match clkbuf_leaf_* [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} continue
    set driver [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lappend branches [list $driver [[$driver findITerm X] getNet] $arrival]
}
if {![llength $branches]} {
    error "no branch of the clock tree arrives by $latest ns"
}
foreach iterm $memory_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    foreach branch $branches {
        lassign [[lindex $branch 0] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance {*}$branch]
        }
    }
    lassign $best distance driver net arrival
    $iterm connect $net
    puts [format "memory clock %s on %s, %.3f ns against a median leaf of %.3f ns, %.0f um away" \
        [[$iterm getInst] getName] [$net getName] $arrival $median_leaf [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
estimate_parasitics -placement
foreach iterm $memory_clocks {
    puts [format "memory clock %s arrives at %.3f ns" [[$iterm getInst] getName] \
        [get_property [get_pins [[$iterm getInst] getName]/A_CLK] arrival_max_rise]]
}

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
