# DECAP BY WINDOW ON A ROUTED BLOCK
# The last decap goes into gaps that the routing left free on Metal1, so no wire moves. A window of `window` um,
# stepped by `step` um over the rows, must hold `share` of its logic area in decap. Cells count by their centres,
# as in the layout check. A gap is taken only where no signal shape on Metal1 lies in its row within `clearance` um
# of it, because the decap cell's own Metal1 fills most of its outline. Shapes of the next row stay beyond the rail.
proc decap_windows {window step share clearance prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set decap [[ord::get_db] findMaster sg13g2_decap_4]
    set decap_width [$decap getWidth]
    set decap_height [$decap getHeight]
    set decap_area [expr {$decap_width * $decap_height / double($dbu * $dbu)}]
    set site_width [[$decap getSite] getWidth]
    set step_dbu [expr {round($step * $dbu)}]
    set span [expr {round($window / double($step))}]
    set gap [expr {round($clearance * $dbu)}]

    # Core and bins
    set rows [$block getRows]
    set core_x0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
    set core_y0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
    set core_x1 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]
    set core_y1 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]]
    set bins_x [expr {int(ceil(($core_x1 - $core_x0) / double($step_dbu)))}]
    set bins_y [expr {int(ceil(($core_y1 - $core_y0) / double($step_dbu)))}]

    # Logic and decap by bin, and the cells' spans by row
    set logic [dict create]
    set held [dict create]
    set spans [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
        set type [$master getType]
        if {![string match CORE* $type]} continue
        set area [expr {[$box dx] * [$box dy] / double($dbu * $dbu)}]
        set key [decap_bin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                     $core_x0 $core_y0 $step_dbu $bins_x $bins_y]
        if {[string match sg13g2_decap* [$master getName]]} {
            dict set held $key [expr {([dict exists $held $key] ? [dict get $held $key] : 0.0) + $area}]
            continue
        }
        if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match spare_* [$inst getName]]} continue
        dict set logic $key [expr {([dict exists $logic $key] ? [dict get $logic $key] : 0.0) + $area}]
    }

    # Signal shapes on Metal1, by row
    set blocked [dict create]
    set row_boxes [lmap row $rows { set box [$row getBBox]; list [$box yMin] [$box yMax] }]
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} continue
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$shape getVia]
                }
                if {[[$via getBottomLayer] getName] ne "Metal1"} continue
            } elseif {[[$shape getTechLayer] getName] ne "Metal1"} {
                continue
            }
            set y0 [$shape yMin]
            set y1 [$shape yMax]
            foreach row_box $row_boxes {
                lassign $row_box row_y0 row_y1
                if {$y0 < $row_y1 && $y1 > $row_y0} {
                    dict lappend blocked $row_y0 [list [expr {[$shape xMin] - $gap}] [expr {[$shape xMax] + $gap}]]
                }
            }
        }
    }

    # Free slots by bin
    # The bands in front of the SRAM pins are placement blockages, which take no fixed cell either.
    set bands [lmap blockage [$block getBlockages] { $blockage getBBox }]
    set slots [dict create]
    foreach row $rows {
        set box [$row getBBox]
        set y [$box yMin]
        set taken [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
        if {[dict exists $blocked $y]} {
            lappend taken {*}[dict get $blocked $y]
        }
        set taken [lsort -integer -index 0 [lmap interval $taken {
            if {[lindex $interval 1] <= [$box xMin] || [lindex $interval 0] >= [$box xMax]} continue
            set interval
        }]]
        lappend taken [list [$box xMax] [$box xMax]]
        set x [$box xMin]
        foreach interval $taken {
            lassign $interval start end
            while {$x + $decap_width <= $start} {
                set key [decap_bin [expr {$x + $decap_width / 2}] [expr {$y + $decap_height / 2}] \
                             $core_x0 $core_y0 $step_dbu $bins_x $bins_y]
                if {![decap_in_band $x $y [expr {$x + $decap_width}] [expr {$y + $decap_height}] $bands]} {
                    dict lappend slots $key [list $x $y [$row getOrient]]
                }
                incr x $decap_width
            }
            if {$end > $x} {
                set x [expr {[$box xMin] + int(ceil(($end - [$box xMin]) / double($site_width))) * $site_width}]
            }
        }
    }

    # Windows in order, each filled to its share from its own bins' gaps
    set placed 0
    set short_windows 0
    for {set i0 0} {$i0 <= max($bins_x - $span, 0)} {incr i0} {
        for {set j0 0} {$j0 <= max($bins_y - $span, 0)} {incr j0} {
            set logic_area 0.0
            set decap_area_now 0.0
            set bins {}
            for {set i $i0} {$i < min($i0 + $span, $bins_x)} {incr i} {
                for {set j $j0} {$j < min($j0 + $span, $bins_y)} {incr j} {
                    set key [list $i $j]
                    if {[dict exists $logic $key]} {
                        set logic_area [expr {$logic_area + [dict get $logic $key]}]
                        lappend bins [list [dict get $logic $key] $key]
                    }
                    if {[dict exists $held $key]} {
                        set decap_area_now [expr {$decap_area_now + [dict get $held $key]}]
                    }
                    if {![dict exists $logic $key] && [dict exists $slots $key]} {
                        lappend bins [list 0.0 $key]
                    }
                }
            }
            if {$logic_area == 0.0 || $decap_area_now >= $share * $logic_area} continue

            # The bins with the most logic take the decap first.
            set bins [lsort -real -decreasing -index 0 $bins]
            set index 0
            while {$decap_area_now < $share * $logic_area && $index < [llength $bins]} {
                set key [lindex $bins $index 1]
                set free [expr {[dict exists $slots $key] ? [dict get $slots $key] : {}}]
                if {![llength $free]} {
                    incr index
                    continue
                }
                lassign [lindex $free 0] x y orient
                dict set slots $key [lrange $free 1 end]
                set inst [odb::dbInst_create $block $decap ${prefix}_$placed]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                dict set held $key [expr {([dict exists $held $key] ? [dict get $held $key] : 0.0) + $decap_area}]
                set decap_area_now [expr {$decap_area_now + $decap_area}]
                incr placed
            }
            if {$decap_area_now < $share * $logic_area} {
                incr short_windows
            }
        }
    }
    global_connect
    puts [format "window decap: %d cells, %.0f um2; %d windows still under %.1f%% for want of free gaps" \
              $placed [expr {$placed * $decap_area}] $short_windows [expr {100 * $share}]]
}

proc decap_bin {x y x0 y0 step bins_x bins_y} {
    set i [expr {min(max(($x - $x0) / $step, 0), $bins_x - 1)}]
    set j [expr {min(max(($y - $y0) / $step, 0), $bins_y - 1)}]
    return [list $i $j]
}

proc decap_in_band {x0 y0 x1 y1 bands} {
    foreach band $bands {
        if {$x0 < [$band xMax] && $x1 > [$band xMin] && $y0 < [$band yMax] && $y1 > [$band yMin]} {
            return 1
        }
    }
    return 0
}
