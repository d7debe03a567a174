# DECAP BY TILE
# Decap cells go into the gaps of each tile of rows until the tile's decap holds `share` of its logic area.
# Decap already there counts. The bands in front of the SRAM pins get none, since the detailed placer takes
# their blockages as closed to new cells.
proc place_decap {share prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set decap [[ord::get_db] findMaster sg13g2_decap_4]
    set decap_width [$decap getWidth]
    set decap_height [$decap getHeight]
    set decap_area [expr {$decap_width * $decap_height / double($dbu * $dbu)}]
    set tile [expr {round($::env(DECAP_TILE) * $dbu)}]

    set spans [dict create]
    set logic_area [dict create]
    set present [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
        set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $tile}] [expr {([$box yMin] + [$box yMax]) / 2 / $tile}]]
        if {[string match sg13g2_fill* [$master getName]]} continue
        if {[string match sg13g2_decap* [$master getName]]} {
            dict incr present $key [expr {[$box dx] * [$box dy]}]
            continue
        }
        dict incr logic_area $key [expr {[$box dx] * [$box dy]}]
    }
    set bands [lmap blockage [$block getBlockages] { $blockage getBBox }]

    # Free slots by tile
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
                    if {$x < [$band xMax] && $x + $decap_width > [$band xMin] && $y < [$band yMax] && $y + $decap_height > [$band yMin]} { set in_band 1 }
                }
                if {!$in_band} {
                    dict lappend slots [list [expr {($x + $decap_width / 2) / $tile}] [expr {($y + $decap_height / 2) / $tile}]] [list $x $y [$row getOrient]]
                }
                incr x $decap_width
            }
            set x [expr {max($x, $end)}]
        }
    }

    # Spread over each tile
    set placed 0
    set short 0
    dict for {key area} $logic_area {
        set have [expr {[dict exists $present $key] ? [dict get $present $key] : 0}]
        set wanted [expr {max(0, int(ceil(($share * $area - $have) / double($dbu * $dbu) / $decap_area)))}]
        if {!$wanted} continue
        set free [expr {[dict exists $slots $key] ? [dict get $slots $key] : {}}]
        if {[llength $free] < $wanted} {
            incr short [expr {$wanted - [llength $free]}]
            set wanted [llength $free]
        }
        for {set index 0} {$index < $wanted} {incr index} {
            lassign [lindex $free [expr {$index * [llength $free] / $wanted}]] x y orient
            set inst [odb::dbInst_create $block $decap ${prefix}_$placed]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr placed
        }
    }
    global_connect
    puts [format "decap cells: %d, %.0f um2; %d more were wanted where the rows are full" $placed [expr {$placed * $decap_area}] $short]
}
