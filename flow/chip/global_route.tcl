source $::env(CHIP_FLOW)/load.tcl
read_db $::env(CHIP_RESULTS)/8_cts.odb
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(CHIP_DONT_USE)
set_routing_layers -signal $::env(CHIP_ROUTING_LAYERS) -clock $::env(CHIP_ROUTING_LAYERS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(CHIP_RESULTS)/reports

proc add_cell {master name x y {orient R0}} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# PARTITION ANTENNAS
# The partition's abstract states no antenna areas, so the check cannot see a
# long top wire that ends on a partition's gate, nor one that a partition's
# driver leaves alone until the top's gate. A diode stands beside each
# partition input pin and beside each top gate that a partition output
# drives. The steps that follow keep them.
set diodes 0
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "brx_demod"} continue
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set gates [list [list [$box xMin] [$box yMin]]]
        } else {
            set gates {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend gates [[$load getInst] getLocation]
                }
            }
        }
        foreach spot $gates {
            set diode [add_cell sg13g2_antennanp partition_antenna_$diodes {*}$spot]
            [$diode findITerm A] connect $net
            $diode setDoNotTouch 1
            incr diodes
        }
    }
}
puts "partition antennas: $diodes"
detailed_placement

# SPARE CELLS
# Clusters of spare gates and one spare flop stand so that every logic cell
# has one within the reach, taken greedily over the cells from west to east.
# Each cluster holds whole sets, enough for the share of all instances. The
# inputs are tied low, the flop's reset is tied high and its clock is that of
# the nearest register.
set spare_set {sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1}
set reach [expr {$::env(CHIP_SPARE_REACH) * $dbu}]
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] eq "COVER"} continue
    if {[string match sg13g2_decap* [$master getName]] || [string match sg13g2_antenna* [$master getName]]} continue
    lappend logic [list {*}[$inst getLocation] $inst]
}
set clusters {}
foreach cell [lsort -integer -index 0 $logic] {
    lassign $cell x y
    set covered 0
    foreach centre $clusters {
        if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $reach} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend clusters [list $x $y]
    }
}
set sets [expr {int(ceil($::env(CHIP_SPARE_SHARE) * [llength $logic] / double([llength $clusters] * [llength $spare_set])))}]

set registers {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {[[$inst getMaster] isSequential] && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
        lappend registers [list {*}[$inst getLocation] [$clock getNet]]
    }
}
# A clock net that drives the fanout limit of 8 already takes no spare flop.
proc nearest_clock {x y} {
    global registers
    set best ""
    set best_distance inf
    foreach register $registers {
        lassign $register register_x register_y net
        if {[$net getITermCount] > 8} continue
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Each tie cell drives at most the fanout limit of 8 inputs.
proc spare_tie {cluster level x y} {
    global tie_net tie_loads tie_count
    if {![info exists tie_net($level)] || $tie_loads($level) >= 8} {
        set master [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set name spare_${cluster}_tie[incr tie_count]
        set net [odb::dbNet_create [ord::get_db_block] $name]
        [[add_cell $master $name $x $y] findITerm [expr {$level ? "L_HI" : "L_LO"}]] connect $net
        set tie_net($level) $net
        set tie_loads($level) 0
    }
    incr tie_loads($level)
    return $tie_net($level)
}

set spare_count 0
set number 0
foreach centre $clusters {
    lassign $centre x y
    incr number
    array unset tie_net
    set tie_count 0
    for {set copy 0} {$copy < $sets} {incr copy} {
        foreach master $spare_set {
            set spare [add_cell $master spare_${number}_${copy}_[string range $master 7 end] $x $y]
            foreach iterm [$spare getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect [nearest_clock $x $y] }
                    RESET_B { $iterm connect [spare_tie $number 1 $x $y] }
                    default { $iterm connect [spare_tie $number 0 $x $y] }
                }
            }
            # A spare flop under dont_touch stops the later clock repairs, so
            # only the gates are held.
            if {![[$spare getMaster] isSequential]} {
                $spare setDoNotTouch 1
            }
            incr spare_count
        }
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts [format "spare cells: %d in %d clusters, %.2f%% of %d instances" $spare_count [llength $clusters] \
    [expr {100.0 * $spare_count / [llength $logic]}] [llength $logic]]

global_connect
detailed_placement

# DECAP
# The core is cut into tiles of half the 100 um square, so that every such
# square holds a whole tile. Each tile with logic gets decap cells in its free
# sites until they reach the share of its logic area; the wide cell goes
# first and the narrow one fills the short gaps. They go in before routing,
# where they keep rule M1.b clean.
set tile [expr {round($::env(CHIP_DECAP_TILE) * $dbu)}]
set decap_masters [lmap name {sg13g2_decap_8 sg13g2_decap_4} { $db findMaster $name }]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set logic_area [dict create]
set taken [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] eq "COVER"} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    set key [list [expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]]
    dict set logic_area $key [expr {([dict exists $logic_area $key] ? [dict get $logic_area $key] : 0) \
        + double([$box dx]) * [$box dy]}]
}

# Free gaps of each row, cut at tile edges
set gaps [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set spans [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    lappend spans [list [$box xMax] [$box xMax]]
    set x [$box xMin]
    foreach span $spans {
        lassign $span start end
        set start [expr {min($start, [$box xMax])}]
        while {$x < $start} {
            set cut [expr {min($start, ($x / $tile + 1) * $tile)}]
            set cut [expr {$cut - ($cut - [$box xMin]) % $site_width}]
            if {$cut > $x} {
                dict lappend gaps [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $cut $y [$row getOrient]]
            }
            set x [expr {max($cut, $x + $site_width)}]
        }
        set x [expr {max($x, $end)}]
    }
}

proc fill_tile {key wanted} {
    global gaps decap_masters decap_count
    set added 0.0
    set left {}
    foreach gap [expr {[dict exists $gaps $key] ? [dict get $gaps $key] : {}}] {
        lassign $gap x end y orient
        foreach master $decap_masters {
            set width [$master getWidth]
            while {$added < $wanted && $x + $width <= $end} {
                add_cell [$master getName] decap_$decap_count $x $y $orient
                set added [expr {$added + double($width) * [$master getHeight]}]
                incr x $width
                incr decap_count
            }
        }
        if {$x < $end} {
            lappend left [list $x $end $y $orient]
        }
    }
    dict set gaps $key $left
    return $added
}

set decap_count 0
set decap_area 0.0
set short_tiles 0
set decap_tiles [dict create]
dict for {key area} $logic_area {
    set wanted [expr {$::env(CHIP_DECAP_SHARE) * $area}]
    set added [fill_tile $key $wanted]
    set decap_area [expr {$decap_area + $added}]
    if {$added > 0} {
        dict set decap_tiles $key 1
    }
    if {$added < 0.5 * $wanted} {
        incr short_tiles
    }
}
# Dense tiles fall short of their share. What they lack goes into the tiles
# with logic that have room left, so that the whole still reaches the share.
set total_logic [tcl::mathop::+ {*}[dict values $logic_area]]
dict for {key area} $logic_area {
    set missing [expr {$::env(CHIP_DECAP_SHARE) * $total_logic - $decap_area}]
    if {$missing <= 0} break
    set added [fill_tile $key [expr {min($missing, $::env(CHIP_DECAP_SHARE) * $area)}]]
    set decap_area [expr {$decap_area + $added}]
    if {$added > 0} {
        dict set decap_tiles $key 1
    }
}

# A tile whose rows have no gap wide enough still gets one narrow decap cell
# at its centre, and the legalizer makes room for it.
set crowded 0
set rows [$block getRows]
foreach key [dict keys $logic_area] {
    if {[dict exists $decap_tiles $key]} continue
    lassign $key column line
    set x [expr {($column * $tile + $tile / 2)}]
    set y [expr {($line * $tile + $tile / 2)}]
    set best ""
    set best_distance inf
    foreach row $rows {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax] || [$box yMin] / $tile != $line} continue
        set distance [expr {abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} continue
    set box [$best getBBox]
    set x [expr {$x - ($x - [$box xMin]) % $site_width}]
    add_cell sg13g2_decap_4 decap_$decap_count $x [$box yMin] [$best getOrient]
    set decap_area [expr {$decap_area + double([[lindex $decap_masters end] getWidth]) * [[lindex $decap_masters end] getHeight]}]
    incr decap_count
    incr crowded
}
detailed_placement

puts [format "decap: %d cells, %.0f um2, %.1f%% of %.0f um2 of logic, %d tiles under half their share, %d given one cell" \
    $decap_count [expr {$decap_area / $dbu / $dbu}] [expr {100 * $decap_area / $total_logic}] \
    [expr {$total_logic / $dbu / $dbu}] $short_tiles $crowded]

global_connect
check_placement -verbose

# GLOBAL ROUTING
# The spine's horizontal tracks run short beside the SRAMs, so the reserves
# stay small on Metal3 and Metal5.
foreach {layer adjustment} $::env(CHIP_GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/9_congestion.rpt -verbose

# TIMING REPAIR
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(CHIP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CHIP_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ANTENNAS
# The diodes keep a margin under the ratio limits, since the detailed routes
# differ from the global ones.
repair_antennas sg13g2_antennanp -ratio_margin $::env(CHIP_ANTENNA_MARGIN)
check_placement

# RESULTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(CHIP_RESULTS)/9_global_route.odb

# MODES
source $::env(CHIP_FLOW)/modes.tcl
report_modes $reports/9_global_route_modes.txt -global_routing
