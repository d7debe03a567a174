source $::env(CHIP_FLOW)/load.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(CHIP_ROUTING_LAYERS) -clock $::env(CHIP_ROUTING_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(ECO_RESULTS)/reports
file mkdir $reports

# RELEASED NETS
# The change taps nets of release 1.1 whose names synthesis gave. Each is
# checked for its driver and the register behind it, so that the script stops
# on any other database rather than wire the wrong net.
proc released_net {name master source} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name is not in the start database"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $master} {
        error "eco: net $name is not driven by a $master"
    }
    if {$source ne ""} {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend inputs [[$other getInst] getName]
                    }
                }
            }
        }
        if {[lsearch -exact $inputs $source] < 0} {
            error "eco: net $name is not driven from $source"
        }
    }
    return $net
}

# push while the core is alive, and NOT(push while alive and the FIFO has room)
set push_live [released_net _00859_ sg13g2_nor2b_1 {u_smp_rx.dsc_push$_DFF_PN0_}]
set accept_n [released_net _00860_ sg13g2_o21ai_1 _08212_]
# NOT core_alive in smp_clk, and NOT smp_alive in core_clk
set core_dead [released_net _00858_ sg13g2_inv_1 {u_clkrst.u_core_alive_sync/q$_DFF_PN0_}]
set smp_dead [released_net net3145 sg13g2_inv_1 {u_clkrst.u_smp_alive_sync/q$_DFF_PN0_}]
# NOT(queue overflow), read only by QUEUE_OVERFLOWS
set overflow_n [released_net _01267_ sg13g2_nand2_2 _08617_]

# SPARE CELLS
# Each cell is the nearest unused spare of its kind: all its inputs are still
# on a spare tie net.
set taken {}
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_tie*_out [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc distance {inst x y} {
    set box [$inst getBBox]
    expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}
}

proc free_spare {master x y} {
    global taken
    set best ""
    set best_distance inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {[lsearch -exact $taken [$inst getName]] >= 0 || ![spare_is_free $inst]} continue
        set d [distance $inst $x $y]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco: no free $master"
    }
    lappend taken [$best getName]
    return $best
}

# A cluster whose gates all stay free, nearest to a point
proc free_cluster {masters x y} {
    set best ""
    set best_distance inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> prefix] || [[$inst getMaster] getName] ne [lindex $masters 0]} continue
        set whole 1
        foreach master $masters {
            set member [[ord::get_db_block] findInst ${prefix}_[string range $master 7 end]]
            if {$member eq "NULL" || ![spare_is_free $member]} {
                set whole 0
            }
        }
        set d [distance $inst $x $y]
        if {$whole && $d < $best_distance} {
            set best $prefix
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco: no cluster with free $masters"
    }
    return $best
}

proc take {prefix master} {
    global taken
    lappend taken ${prefix}_[string range $master 7 end]
    return [[ord::get_db_block] findInst ${prefix}_[string range $master 7 end]]
}

# CLOCK LEAVES AND RESETS
# A spare flop joins the nearest leaf of its domain's tree that stays within
# the fanout limit of 8, and the nearest reset net of a register of its
# domain and reset with the same room.
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_leaf {reference x y {room 1}} {
    set clock [[[[ord::get_db_block] findInst $reference] findITerm CLK] getNet]
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$clock getName] -> root]} {
        error "eco: $reference is not on a leaf of the tree"
    }
    set best ""
    set best_distance inf
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet_leaf_*_$root [$net getName]] || [loads $net] + $room > 8} continue
        set d [distance [driver_of $net] $x $y]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of $root with room for $room"
    }
    return $best
}

proc reset_net {pattern x y} {
    set best ""
    set best_distance inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        set driver [driver_of $net]
        if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]] || [loads $net] >= 8} continue
        set d [distance $driver $x $y]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco: no reset net with room for $pattern"
    }
    return $best
}

# Spare gates and their tie nets are held against repair until used.
# test_mode as the nearest clock gate with room takes it on its test enable
proc test_mode_net {x y} {
    set best ""
    set best_distance inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [loads $net] >= 8} continue
        set driver [driver_of $net]
        if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
        set d [distance $driver $x $y]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco: no test_mode net with room"
    }
    return $best
}

proc attach {inst pin net} {
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

# TERMINALS BEFORE
# A net whose pins change keeps no wire of its own, so the router draws it anew.
proc net_terminals {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [net_terminals $net]
}

# SAMPLE SIDE
# The toggle flips when a pushed descriptor finds the FIFO full, and is
# cleared while the core is in reset, like the other event toggles.
# lost_n = NAND(push while alive, NOT accept), and D = core_alive AND (Q XOR lost).
set accept_gate [driver_of $accept_n]
set x [[$accept_gate getBBox] xMin]
set y [[$accept_gate getBBox] yMin]
set toggle [free_spare sg13g2_sdfrbpq_1 $x $y]
set toggle_box [$toggle getBBox]
set cluster [free_cluster {sg13g2_nand2_2 sg13g2_inv_2 sg13g2_mux2_1 sg13g2_nor2_2} [$toggle_box xMin] [$toggle_box yMin]]
set lost_n [new_net eco_dsc_lost_n]
set lost [new_net eco_dsc_lost]
set toggle_xnor [new_net eco_lost_toggle_xnor]
set toggle_d [new_net eco_lost_toggle_d]
set toggle_q [new_net eco_lost_toggle]
set gate [take $cluster sg13g2_nand2_2]
attach $gate A $push_live
attach $gate B $accept_n
attach $gate Y $lost_n
set gate [take $cluster sg13g2_inv_2]
attach $gate A $lost_n
attach $gate Y $lost
set gate [take $cluster sg13g2_mux2_1]
attach $gate S $toggle_q
attach $gate A0 $lost_n
attach $gate A1 $lost
attach $gate X $toggle_xnor
set gate [take $cluster sg13g2_nor2_2]
attach $gate A $core_dead
attach $gate B $toggle_xnor
attach $gate Y $toggle_d
attach $toggle D $toggle_d
attach $toggle Q $toggle_q
attach $toggle CLK [clock_leaf {u_smp_cdc.event_toggle\[0\]$_DFF_PN0_} [$toggle_box xMin] [$toggle_box yMin]]
attach $toggle RESET_B [reset_net {u_smp_rx.*} [$toggle_box xMin] [$toggle_box yMin]]

# CORE SIDE
# Two synchronizer stages, then seen and prev as for the other events. The
# event is smp_alive AND NOT test_mode AND (seen XOR prev), and it joins the
# queue's overflow into counter 2: drop_n = NOT(overflow OR event) takes the
# loads of overflow_n. A NAND with joined inputs serves as the second
# inverter. The spare flops are not on the chains, so test mode holds the
# event off and capture sees the counter as release 1.1 does.
set counter_pins {}
foreach iterm [$overflow_n getITerms] {
    if {[$iterm isInputSignal]} {
        lappend counter_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
}
set x [[[lindex $counter_pins 0 0] getBBox] xMin]
set y [[[lindex $counter_pins 0 0] getBBox] yMin]
set cluster [free_cluster {sg13g2_inv_2 sg13g2_nand2_2 sg13g2_mux2_1 sg13g2_nor2_2 sg13g2_a21oi_1} $x $y]
# The two synchronizer stages share one leaf, and seen and prev another,
# so that no skew between leaves eats the hold margin of the short paths
# within each pair. Four sinks on one leaf slowed its far edges past the
# clock slew limit.
set stages {}
foreach stage {meta sync seen prev} {
    lappend stages [free_spare sg13g2_sdfrbpq_1 $x $y]
}
set leaves {}
foreach {first second} $stages {
    set centre_x [expr {([[$first getBBox] xMin] + [[$second getBBox] xMin]) / 2}]
    set centre_y [expr {([[$first getBBox] yMin] + [[$second getBBox] yMin]) / 2}]
    set leaf [clock_leaf {u_smp_cdc.event_seen\[0\]$_DFF_PN0_} $centre_x $centre_y 2]
    lappend leaves $leaf $leaf
}
set data $toggle_q
foreach stage {meta sync seen prev} flop $stages leaf $leaves {
    set box [$flop getBBox]
    set q [new_net eco_lost_$stage]
    attach $flop D $data
    attach $flop Q $q
    attach $flop CLK $leaf
    attach $flop RESET_B [reset_net {u_regs.*} [$box xMin] [$box yMin]]
    set data $q
}
set seen [$block findNet eco_lost_seen]
set prev [$block findNet eco_lost_prev]
set prev_n [new_net eco_lost_prev_n]
set event_xnor [new_net eco_lost_event_xnor]
set event [new_net eco_dsc_lost_event]
set event_on [new_net eco_lost_event_on]
set event_off [new_net eco_lost_event_off]
set overflow [new_net eco_queue_overflow]
set drop_n [new_net eco_queue_drop_n]
set gate [take $cluster sg13g2_inv_2]
attach $gate A $overflow_n
attach $gate Y $overflow
set gate [take $cluster sg13g2_nand2_2]
attach $gate A $prev
attach $gate B $prev
attach $gate Y $prev_n
set gate [take $cluster sg13g2_mux2_1]
attach $gate S $seen
attach $gate A0 $prev_n
attach $gate A1 $prev
attach $gate X $event_xnor
set gate [take $cluster sg13g2_nor2_2]
attach $gate A $event_off
attach $gate B $event_xnor
attach $gate Y $event
set gate [take $cluster sg13g2_a21oi_1]
attach $gate A1 $overflow
attach $gate A2 $overflow
attach $gate B1 $event
attach $gate Y $drop_n
foreach pin $counter_pins {
    attach {*}$pin $drop_n
}
set test_cluster [free_cluster {sg13g2_nor2_2 sg13g2_inv_2} $x $y]
set gate [take $test_cluster sg13g2_nor2_2]
attach $gate A $smp_dead
attach $gate B [test_mode_net $x $y]
attach $gate Y $event_on
set gate [take $test_cluster sg13g2_inv_2]
attach $gate A $event_on
attach $gate Y $event_off

# USED SPARES
set map [open $reports/12_eco_spares.txt w]
puts $map "cell master x_um y_um"
foreach name $taken {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $map [format "%s %s %.2f %.2f" $name [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
foreach flop [concat [list $toggle] $stages] {
    puts $map "[$flop getName] clock [[[$flop findITerm CLK] getNet] getName] reset [[[$flop findITerm RESET_B] getNet] getName]"
}
close $map

# REROUTE
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_terminals $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
}
puts "eco: [llength $changed] nets to route again"

# HELD WIRES
# The router moves other nets' wires to make room, whatever their dont_touch.
# Every net that keeps its pins is therefore held as special wiring of the
# same shapes while the changed nets are routed, and gets its own wire back
# afterwards. A first quick pass shows where a held wire lies over a used
# spare's pin. Only those nets are let go and routed again with the rest.
set held [dict create]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $changed [$net getName]] >= 0} continue
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            odb::dbSBox_create $swire [$shape getTechVia] {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_detach $wire
    $net setSpecial
    dict set held [$net getName] [list $net $wire $swire]
}
puts "eco: [dict size $held] nets held"

proc release {name route} {
    global held
    lassign [dict get $held $name] net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    odb::dbWire_attach $wire $net
    if {$route} {
        odb::dbWire_destroy $wire
    }
    dict unset held $name
}

set top_layer [lindex [split $::env(CHIP_ROUTING_LAYERS) -] end]
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $reports/12_eco_drc_quick.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
    -quick -droute_end_iter 4 -verbose 1
set blocking {}
set report [open $reports/12_eco_drc_quick.rpt]
foreach line [split [read $report] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> name] && [dict exists $held $name] && [lsearch -exact $blocking $name] < 0} {
            lappend blocking $name
        }
    }
}
close $report
if {[llength $blocking] > 0} {
    puts "eco: [llength $blocking] held nets lie over used pins: [join $blocking {, }]"
    global_route -start_incremental
    foreach name $blocking {
        release $name 1
        lappend changed $name
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/12_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
        -verbose 1
}
foreach name [dict keys $held] {
    release $name 0
}
set list [open $reports/12_eco_nets.txt w]
puts $list [join [lsort $changed] \n]
close $list
check_antennas -report_file $reports/12_eco_antennas.rpt
check_placement

# RESULTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_RESULTS)/12_eco.odb
write_def $::env(ECO_RESULTS)/12_eco.def
write_verilog $::env(ECO_RESULTS)/12_eco.v
