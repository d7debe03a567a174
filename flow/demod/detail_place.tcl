source flow/demod/libraries.tcl
read_db $::env(DEMOD_BUILD)/6_repair.odb
read_sdc $::env(DEMOD_SDC)

# SPARE CELLS
# Spare clusters stand on a grid whose pitch keeps every point of the core within the reach of one, and each
# holds whole sets of the cells below, enough for the share of all instances. A point over a macro or its halo
# moves to the nearest row.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_set {sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1
    sg13g2_xor2_1 sg13g2_sdfrbpq_1}
set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / double($::env(SPARE_PITCH) * $dbu)))}]
set lines [expr {int(ceil([$core dy] / double($::env(SPARE_PITCH) * $dbu)))}]
set logic [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [continue] : $inst} }]]
set sets [expr {int(ceil($::env(SPARE_SHARE) * $logic / ($columns * $lines * [llength $spare_set])))}]
set clock [[$block findBTerm core_clk] getNet]

# A cluster starts at least 20 um short of its row's end, so that its cells find room in that row.
proc nearest_row {block x y} {
    set best {}
    set room [expr {20 * [$block getDbUnitsPerMicron]}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $room)}]
        set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $row_x [$box yMin] [$row getOrient]]
        }
    }
    return [lrange $best 1 end]
}

# Each tie cell drives at most eight inputs, the fanout limit. Its net is not
# named like the cell, since a netlist reader refuses a cell and a wire of one name.
proc spare_tie {block db name level} {
    global tie_of tie_loads tie_count spare_spot held
    if {![info exists tie_of($level)] || $tie_loads($level) >= 8} {
        incr tie_count
        set master [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set tie [odb::dbInst_create $block [$db findMaster $master] ${name}_tie$tie_count]
        $tie setLocation {*}[lrange $spare_spot 0 1]
        $tie setOrient [lindex $spare_spot 2]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_tie${tie_count}_out]
        [$tie findITerm [expr {$level ? "L_HI" : "L_LO"}]] connect $net
        lappend held $tie $net
        set tie_of($level) $net
        set tie_loads($level) 0
    }
    incr tie_loads($level)
    return $tie_of($level)
}

set spare_cells 0
set held {}
for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
        set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {round([$core yMin] + ($line + 0.5) * [$core dy] / $lines)}]
        set spare_spot [nearest_row $block $x $y]
        set cluster spare_${column}_${line}
        array unset tie_of
        set tie_count 0
        for {set copy 0} {$copy < $sets} {incr copy} {
            foreach master $spare_set {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${cluster}_${copy}_[string range $master 7 end]]
                $inst setLocation {*}[lrange $spare_spot 0 1]
                $inst setOrient [lindex $spare_spot 2]
                $inst setPlacementStatus PLACED
                incr spare_cells
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    switch [[$iterm getMTerm] getName] {
                        CLK { $iterm connect $clock }
                        RESET_B { $iterm connect [spare_tie $block $db $cluster 1] }
                        default { $iterm connect [spare_tie $block $db $cluster 0] }
                    }
                }
                # A spare flop under dont_touch stops the clock tree builder, so only the gates are held.
                if {![[$inst getMaster] isSequential]} {
                    lappend held $inst
                }
            }
        }
    }
}
foreach object $held {
    $object setDoNotTouch 1
}
global_connect
puts [format "spare cells: %d in %d clusters of %d sets, %.2f%% of %d instances" $spare_cells \
    [expr {$columns * $lines}] $sets [expr {100.0 * $spare_cells / $logic}] $logic]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# DECAP
# Decap goes in ahead of the clock tree and the hold buffers, which would fill the gaps in front of the SRAM
# pins, and the placer then keeps it where it is, as it keeps fill. Before detailed routing it keeps rule M1.b
# clean. The bands in front of the SRAM pins stay free for the hold buffers. The narrow decap cell fits the gaps
# of full rows.
source flow/demod/decap.tcl
place_decap $::env(DECAP_SHARE) DECAP
check_placement

# RESULTS
set reports $::env(DEMOD_BUILD)/reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports/7_placed_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/7_placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_placed_electrical.txt
write_db $::env(DEMOD_BUILD)/7_placed.odb
write_def $::env(DEMOD_BUILD)/7_placed.def
write_verilog $::env(DEMOD_BUILD)/7_placed.v
