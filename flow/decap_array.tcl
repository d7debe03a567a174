# DECAP ARRAY
# Decap goes into the empty rows before the first placement, so that no buffer of the tree or the repairs can
# take its place later. Each row gets a cell near every point of a staggered grid of `pitch` um. Each window of
# `window` um, on the layout check's `step`, then gets more until its decap holds `share` of the free row area
# left beside it, which bounds the logic that can ever stand there. Placement blockages count as closed whatever
# their density, because the detailed placement check fails on a fixed cell under one.
proc decap_array {pitch share window step prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set decap [[ord::get_db] findMaster sg13g2_decap_4]
    set width [$decap getWidth]
    set decap_area [expr {double($width) * [$decap getHeight]}]
    set pitch [expr {round($pitch * $dbu)}]
    set step [expr {round($step * $dbu)}]
    set span [expr {round($window * $dbu / double($step))}]

    # Core and bins
    set rows [$block getRows]
    if {![llength $rows]} {
        error "decap array: no rows"
    }
    set core_x0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
    set core_y0 [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
    set core_x1 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]
    set core_y1 [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]]
    set row_height [[[lindex $rows 0] getBBox] dy]
    set bins_x [expr {int(ceil(($core_x1 - $core_x0) / double($step)))}]
    set bins_y [expr {int(ceil(($core_y1 - $core_y0) / double($step)))}]

    # Closed spans by row line: blockages and fixed cells and macros
    set closed [dict create]
    set shapes [lmap blockage [$block getBlockages] { $blockage getBBox }]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            lappend shapes [$inst getBBox]
        }
    }
    foreach box $shapes {
        set first [expr {max(0, ([$box yMin] - $core_y0) / $row_height)}]
        set last [expr {([$box yMax] - $core_y0 - 1) / $row_height}]
        for {set line $first} {$line <= $last} {incr line} {
            dict lappend closed $line [list [$box xMin] [$box xMax]]
        }
    }

    # Free spans of each row, and free area and decap by bin
    set free_area [dict create]
    set rows_by_bin [dict create]
    set held [dict create]
    set row_data {}
    foreach row $rows {
        set box [$row getBBox]
        set line [expr {([$box yMin] - $core_y0) / $row_height}]
        set j [expr {min(max(([$box yMin] + $row_height / 2 - $core_y0) / $step, 0), $bins_y - 1)}]
        set spans [lsort -integer -index 0 [expr {[dict exists $closed $line] ? [dict get $closed $line] : {}}]]
        set free {}
        set index [llength $row_data]
        set x [$box xMin]
        foreach interval [concat $spans [list [list [$box xMax] [$box xMax]]]] {
            lassign $interval start end
            set start [expr {min($start, [$box xMax])}]
            if {$start - $x >= [[$row getSite] getWidth]} {
                lappend free [list $x $start]
                for {set cut $x} {$cut < $start} {set cut $next} {
                    set i [decap_array_bin $cut $core_x0 $step $bins_x]
                    set next [expr {min($start, $core_x0 + ($i + 1) * $step)}]
                    if {$i == $bins_x - 1} { set next $start }
                    dict set free_area [list $i $j] [expr {([dict exists $free_area [list $i $j]] ? \
                        [dict get $free_area [list $i $j]] : 0.0) + double($next - $cut) * $row_height}]
                    if {![dict exists $rows_by_bin [list $i $j]] || [lindex [dict get $rows_by_bin [list $i $j]] end] != $index} {
                        dict lappend rows_by_bin [list $i $j] $index
                    }
                }
            }
            set x [expr {max($x, $end)}]
        }
        lappend row_data [list $row $line $j $free]
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || ![string match sg13g2_decap* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set key [list [decap_array_bin [expr {([$box xMin] + [$box xMax]) / 2}] $core_x0 $step $bins_x] \
                     [expr {min(max((([$box yMin] + [$box yMax]) / 2 - $core_y0) / $step, 0), $bins_y - 1)}]]
        dict set held $key [expr {([dict exists $held $key] ? [dict get $held $key] : 0.0) + [$box dx] * double([$box dy])}]
    }

    # Grid pass
    set placed 0
    set index 0
    foreach entry $row_data {
        lassign $entry row line j free
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set offset [expr {($line * 3 * $pitch / 8) % $pitch}]
        set first [expr {int(floor(([$box xMin] - $core_x0 - $offset - $pitch / 2) / double($pitch)))}]
        for {set target [expr {$core_x0 + $offset + $first * $pitch}]} {$target < [$box xMax] + $pitch / 2} {incr target $pitch} {
            set x [decap_array_slot free [$box xMin] $site_width $width [expr {$target - $pitch / 2}] \
                       [expr {$target + $pitch / 2}] $target]
            if {$x eq ""} continue
            decap_array_add $block $decap $row $x ${prefix}_$placed
            set key [list [decap_array_bin [expr {$x + $width / 2}] $core_x0 $step $bins_x] $j]
            dict set held $key [expr {([dict exists $held $key] ? [dict get $held $key] : 0.0) + $decap_area}]
            incr placed
        }
        lset row_data $index 3 $free
        incr index
    }
    set grid_cells $placed

    # Window pass
    # A short window takes its next cell in a bin that is itself short, as far on in the scan as possible so that
    # the next windows share it, and in that bin's row with the fewest cells so far.
    set short 0
    set row_cells [dict create]
    set full [dict create]
    for {set i0 0} {$i0 <= max($bins_x - $span, 0)} {incr i0} {
        for {set j0 0} {$j0 <= max($bins_y - $span, 0)} {incr j0} {
            set free 0.0
            set have 0.0
            set bins {}
            for {set i $i0} {$i < min($i0 + $span, $bins_x)} {incr i} {
                for {set j $j0} {$j < min($j0 + $span, $bins_y)} {incr j} {
                    if {![dict exists $free_area [list $i $j]]} continue
                    set free [expr {$free + [dict get $free_area [list $i $j]]}]
                    if {[dict exists $held [list $i $j]]} {
                        set have [expr {$have + [dict get $held [list $i $j]]}]
                    }
                    lappend bins [list $i $j]
                }
            }
            if {$free == 0.0} continue
            while {$have < $share * ($free - $have)} {
                set best {}
                set best_score -1.0
                foreach key $bins {
                    if {[dict exists $full $key]} continue
                    lassign $key i j
                    set bin_free [dict get $free_area $key]
                    set bin_held [expr {[dict exists $held $key] ? [dict get $held $key] : 0.0}]
                    set score [expr {($bin_held < $share * ($bin_free - $bin_held) ? 1000 : 0) + ($i - $i0) + ($j - $j0) \
                                         + $bin_free / ($bin_held + $decap_area) / 1e6}]
                    if {$score > $best_score} {
                        set best $key
                        set best_score $score
                    }
                }
                if {$best eq ""} break
                lassign $best i j
                set x ""
                set choices [lsort -integer -index 0 [lmap index [dict get $rows_by_bin $best] {
                    list [expr {[dict exists $row_cells [list $index $i]] ? [dict get $row_cells [list $index $i]] : 0}] $index
                }]]
                foreach choice $choices {
                    set index [lindex $choice 1]
                    lassign [lindex $row_data $index] row line j free_spans
                    set lower [expr {$core_x0 + $i * $step - $width / 2}]
                    set upper [expr {$i == $bins_x - 1 ? [[$row getBBox] xMax] : $lower + $step}]
                    set x [decap_array_slot free_spans [[$row getBBox] xMin] [[$row getSite] getWidth] $width \
                               $lower $upper [expr {$lower + $step / 2}]]
                    if {$x ne ""} break
                }
                if {$x eq ""} {
                    dict set full $best 1
                    continue
                }
                lset row_data $index 3 $free_spans
                decap_array_add $block $decap $row $x ${prefix}_$placed
                dict incr row_cells [list $index $i]
                dict set held $best [expr {([dict exists $held $best] ? [dict get $held $best] : 0.0) + $decap_area}]
                set have [expr {$have + $decap_area}]
                incr placed
            }
            if {$have < $share * ($free - $have)} {
                incr short
            }
        }
    }
    global_connect
    set total_free [tcl::mathop::+ 0.0 {*}[dict values $free_area]]
    puts [format "decap array: %d cells, %d on the grid and %d for windows, %.0f um2 or %.2f%% of %.0f um2 of free rows; %d windows short of %.1f%% for want of room" \
              $placed $grid_cells [expr {$placed - $grid_cells}] [expr {$placed * $decap_area / $dbu / $dbu}] \
              [expr {100.0 * $placed * $decap_area / $total_free}] [expr {$total_free / $dbu / $dbu}] $short [expr {100 * $share}]]
}

proc decap_array_bin {x x0 step bins} {
    expr {min(max(($x - $x0) / $step, 0), $bins - 1)}
}

# The site-aligned place nearest `target` for a cell of `width` starting in [lower, upper) within a free span,
# taken out of the row's free spans.
proc decap_array_slot {spans_name row_x0 site_width width lower upper target} {
    upvar $spans_name spans
    set best ""
    set best_index -1
    set index 0
    foreach span $spans {
        lassign $span start end
        set low [expr {max($start, $lower)}]
        set low [expr {$row_x0 + int(ceil(($low - $row_x0) / double($site_width))) * $site_width}]
        set high [expr {min($end - $width, $upper - 1)}]
        set high [expr {$row_x0 + int(floor(($high - $row_x0) / double($site_width))) * $site_width}]
        if {$low <= $high} {
            set x [expr {min(max($target - ($target - $row_x0) % $site_width, $low), $high)}]
            if {$best eq "" || abs($x - $target) < abs($best - $target)} {
                set best $x
                set best_index $index
            }
        }
        incr index
    }
    if {$best ne ""} {
        lassign [lindex $spans $best_index] start end
        set pieces {}
        if {$best > $start} { lappend pieces [list $start $best] }
        if {$best + $width < $end} { lappend pieces [list [expr {$best + $width}] $end] }
        set spans [lreplace $spans $best_index $best_index {*}$pieces]
    }
    return $best
}

proc decap_array_add {block master row x name} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
}
