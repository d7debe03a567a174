source flow/demod/libraries.tcl
read_db $::env(DEMOD_BUILD)/8_cts.odb
set ::clock_tree_built 1
read_sdc $::env(DEMOD_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTING
# Metal2 and Metal3 carry most of the cells' pin access, so they keep more tracks in reserve for the router.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set reports $::env(DEMOD_BUILD)/reports
global_route -congestion_report_file $reports/9_congestion.rpt -verbose

# TIMING REPAIR
# Hold into the SRAMs moves with the routes, and the typical corner binds there as well as the fast one, so hold
# is repaired again on the global routes at all three corners.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ANTENNAS
# The diodes keep a margin under the ratio limits, since the detailed routes differ from the global ones.
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
check_placement

# DECAP
# Decap cells go into the gaps of each tile of rows until they hold DECAP_SHARE of the tile's logic area, so
# that no 100 um square of logic lacks them. They go in once the repairs and diodes have taken their places,
# since the placer counts them as fill, and before detailed routing, where they keep rule M1.b clean. The bands in front
# of the SRAM pins stay as they are, and the narrow decap cell fits the gaps of full rows.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set decap [$db findMaster sg13g2_decap_4]
set decap_width [$decap getWidth]
set decap_area [expr {$decap_width * [$decap getHeight] / double($dbu * $dbu)}]
set tile [expr {round($::env(DECAP_TILE) * $dbu)}]
set core [$block getCoreArea]

set spans [dict create]
set logic_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $tile}] [expr {([$box yMin] + [$box yMax]) / 2 / $tile}]]
    dict incr logic_area $key [expr {[$box dx] * [$box dy]}]
}
set bands [lmap blockage [$block getBlockages] { $blockage getBBox }]

# Free slots of one decap width in every gap of every row, by tile
set slots [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set taken {}
    foreach span [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}] {
        if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} { lappend taken $span }
    }
    set taken [lsort -integer -index 0 $taken]
    lappend taken [list [$box xMax] [$box xMax]]
    set x [$box xMin]
    foreach span $taken {
        lassign $span start end
        while {$x + $decap_width <= $start} {
            set in_band 0
            foreach band $bands {
                if {$x < [$band xMax] && $x + $decap_width > [$band xMin] && $y < [$band yMax] && $y + [$decap getHeight] > [$band yMin]} { set in_band 1 }
            }
            if {!$in_band} {
                dict lappend slots [list [expr {($x + $decap_width / 2) / $tile}] [expr {($y + [$decap getHeight] / 2) / $tile}]] [list $x $y [$row getOrient]]
            }
            incr x $decap_width
        }
        set x [expr {max($x, $end)}]
    }
}

# Evenly spread over the free slots of each tile
set placed 0
set short 0
dict for {key area} $logic_area {
    set wanted [expr {int(ceil($::env(DECAP_SHARE) * $area / double($dbu * $dbu) / $decap_area))}]
    set free [expr {[dict exists $slots $key] ? [dict get $slots $key] : {}}]
    if {[llength $free] < $wanted} {
        incr short [expr {$wanted - [llength $free]}]
        set wanted [llength $free]
    }
    for {set index 0} {$index < $wanted} {incr index} {
        lassign [lindex $free [expr {$index * [llength $free] / $wanted}]] x y orient
        set inst [odb::dbInst_create $block $decap DECAP_$placed]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr placed
    }
}
global_connect
puts [format "decap cells: %d, %.0f um2; %d more were wanted where the rows are full" $placed [expr {$placed * $decap_area}] $short]
check_placement

# RESULTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(DEMOD_BUILD)/9_global_route.odb
