proc add_cell {master name x y {orient R0}} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# SPARE CELLS
# Clusters of spare gates and one spare flop stand so that every logic cell
# has one within the reach, taken greedily over the cells from west to east.
# Each cluster holds whole sets, enough for the share of all instances. The
# inputs are tied low, the flop's reset is tied high and its clock is that of
# the nearest register. Cells that the timing repair adds later get clusters
# of their own where they lie beyond the reach.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set spare_set {sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1}
set reach [expr {$::env(CHIP_SPARE_REACH) * $dbu}]

# Clusters that an earlier stage placed count as they stand, at the centre of
# their cells.
proc standing_clusters {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> number]} continue
        dict lappend cells $number [$inst getLocation]
    }
    set centres {}
    foreach number [lsort -integer [dict keys $cells]] {
        set points [dict get $cells $number]
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
        lappend centres [list $x $y]
    }
    return $centres
}
set clusters [standing_clusters]

proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$master getType] eq "COVER"} continue
        if {[string match sg13g2_decap* [$master getName]] || [string match sg13g2_antenna* [$master getName]]} continue
        lappend cells [$inst getLocation]
    }
    return $cells
}

proc uncovered {cells} {
    global clusters reach
    set centres {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x y
        set covered 0
        foreach centre [concat $clusters $centres] {
            if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend centres [list $x $y]
        }
    }
    return $centres
}

# Spare cells take the free sites nearest their cluster's centre, so that
# the legalizer has nothing to push aside.
proc free_spot {x y width} {
    global occupied
    set block [ord::get_db_block]
    set best ""
    set best_distance inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance_y [expr {abs([$box yMin] - $y)}]
        if {$distance_y >= $best_distance || $x < [$box xMin] - $best_distance || $x > [$box xMax] + $best_distance} continue
        set site [[$row getSite] getWidth]
        set spans [lsort -integer -index 0 [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]]
        set start [$box xMin]
        foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
            lassign $span taken_start taken_end
            set end [expr {min($taken_start, [$box xMax])}]
            if {$end - $start >= $width} {
                set spot [expr {min(max($x, $start), $end - $width)}]
                set spot [expr {$spot - ($spot - [$box xMin]) % $site}]
                if {$spot < $start} { incr spot $site }
                set distance [expr {$distance_y + abs($spot - $x)}]
                if {$spot + $width <= $end && $distance < $best_distance} {
                    set best [list $spot [$box yMin] [$row getOrient]]
                    set best_distance $distance
                }
            }
            set start [expr {max($start, $taken_end)}]
        }
    }
    if {$best ne ""} {
        lassign $best spot row_y
        dict lappend occupied $row_y [list $spot [expr {$spot + $width}]]
    }
    return $best
}

proc take_sites {} {
    global occupied
    set occupied [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$master getType] eq "COVER"} continue
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Spare cells stay where they are put, so that later repairs fill the rows
# round them rather than push them away from their cluster.
proc add_spare_cell {master name x y} {
    set spot [free_spot $x $y [[[ord::get_db] findMaster $master] getWidth]]
    if {$spot eq ""} {
        set inst [add_cell $master $name $x $y]
    } else {
        set inst [add_cell $master $name {*}$spot]
    }
    $inst setPlacementStatus FIRM
    return $inst
}

# Each tie cell drives at most the fanout limit of 8 inputs. Its net is not
# named like the cell, since a netlist reader refuses a cell and a wire of one name.
proc spare_tie {cluster level x y} {
    global tie_net tie_loads tie_count
    if {![info exists tie_net($level)] || $tie_loads($level) >= 8} {
        set master [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set name spare_${cluster}_tie[incr tie_count]
        set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
        [[add_spare_cell $master $name $x $y] findITerm [expr {$level ? "L_HI" : "L_LO"}]] connect $net
        set tie_net($level) $net
        set tie_loads($level) 0
    }
    incr tie_loads($level)
    return $tie_net($level)
}

proc add_spares {centres sets} {
    global clusters spare_set tie_net tie_count
    set count 0
    foreach centre $centres {
        lassign $centre x y
        lappend clusters $centre
        set number [llength $clusters]
        array unset tie_net
        set tie_count 0
        for {set copy 0} {$copy < $sets} {incr copy} {
            foreach master $spare_set {
                set spare [add_spare_cell $master spare_${number}_${copy}_[string range $master 7 end] $x $y]
                foreach iterm [$spare getITerms] {
                    if {![$iterm isInputSignal]} continue
                    switch [[$iterm getMTerm] getName] {
                        CLK { $iterm connect [spare_tie $number 0 $x $y] }
                        RESET_B { $iterm connect [spare_tie $number 1 $x $y] }
                        default { $iterm connect [spare_tie $number 0 $x $y] }
                    }
                }
                # A spare flop's clock stays tied low until an ECO uses it. On a leaf of
                # the built tree it slowed that leaf's clock edges past the limit.
                # A spare flop under dont_touch stops the later clock repairs,
                # so only the gates are held.
                if {![[$spare getMaster] isSequential]} {
                    $spare setDoNotTouch 1
                }
                incr count
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_*_tie* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    return $count
}
