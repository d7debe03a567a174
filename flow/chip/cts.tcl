source $::env(CHIP_FLOW)/load.tcl
read_db $::env(CHIP_RESULTS)/7_placed.odb
read_sdc $::env(CHIP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(CHIP_DONT_USE)
set_routing_layers -signal $::env(CHIP_ROUTING_LAYERS) -clock $::env(CHIP_ROUTING_LAYERS)
estimate_parasitics -placement

# SRAM CLOCKS
source flow/memory_clocks.tcl
set memory_clocks [detach_memory_clocks]

# CLOCK TREES
# core_clk comes down the upper channel from its north pad and its trunk runs
# along the spine to the top's registers, the SRAMs and the four partition
# clock pins. The partitions' timing views carry their own insertion delay,
# which the tree balances against its branches to the top's registers. The
# kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at
# most 8 sinks.
clock_tree_synthesis -root_buf $::env(CHIP_CTS_ROOT_BUFFER) -buf_list $::env(CHIP_CTS_BUFFERS) \
    -sink_clustering_size $::env(CHIP_CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CHIP_CTS_CLUSTER_DIAMETER) -max_skew $::env(CHIP_CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
attach_memory_clocks $memory_clocks $::env(CHIP_SRAM_CLOCK_ADVANCE)

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)

# DIVIDER SCAN LOAD
# The tree clocks the output clock divider early, to make up for the divided
# clock's own tree, so the next flop of its scan chain misses hold. A buffer
# in front of that scan input gives hold repair a net of its own to pad, since
# padding the divider's output would delay the divided clock.
set divider_net [get_nets -of_objects [get_pins u_clkrst.u_div_buf/A]]
set scan_loads [get_pins -of_objects $divider_net -filter "direction == input && name == SCD"]
if {[llength $scan_loads]} {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $scan_loads -buffer_name divider_scan -net_name divider_scan
}

# CORRIDOR SPARES
# The side corridors lie far from the spine's spare clusters, and the output
# pads' hold buffers fill the east corridor's rows, so each corridor gets a
# cluster every 180 um or less of its length before hold repair takes its
# sites.
source $::env(CHIP_FLOW)/spares.tcl
set core [[ord::get_db_block] getCoreArea]
set partition_boxes [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq "brx_demod" ? [$inst getBBox] : [continue]}
}]
set west_edge [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box xMax}]]
set corridor_ends {}
foreach x [list [expr {([$core xMin] + $west_edge) / 2}] [expr {($east_edge + [$core xMax]) / 2}]] {
    set span [expr {[$core dy] - 40 * $dbu}]
    set count [expr {int(ceil($span / (180.0 * $dbu)))}]
    for {set step 0} {$step <= $count} {incr step} {
        lappend corridor_ends [list $x [expr {[$core yMin] + 20 * $dbu + round($step * $span / double($count))}]]
    }
}
# The decap array's cells at the corridor ends make way, since the corridors
# are too narrow to hold a cluster beside them; the final stage tops the
# windows' decap up again.
set cleared 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match decap_array* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    foreach end $corridor_ends {
        if {abs($x - [lindex $end 0]) + abs($y - [lindex $end 1]) <= 40 * $dbu} {
            odb::dbInst_destroy $inst
            incr cleared
            break
        }
    }
}
take_sites
puts "corridor spare cells: [add_spares $corridor_ends 1], in place of $cleared decap cells"
global_connect
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CHIP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CHIP_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# RESULTS
set reports $::env(CHIP_RESULTS)/reports
estimate_parasitics -placement
report_clock_skew
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports/8_cts_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/8_cts_hold_endpoints.txt
report_clock_latency -include_internal_latency > $reports/8_cts_latency.txt
write_db $::env(CHIP_RESULTS)/8_cts.odb
write_def $::env(CHIP_RESULTS)/8_cts.def

# MODES
source $::env(CHIP_FLOW)/modes.tcl
report_modes $reports/8_cts_modes.txt -placement
