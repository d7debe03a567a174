source $::env(CHIP_FLOW)/load.tcl
read_db $::env(CHIP_RESULTS)/4_global_place.odb

set block [ord::get_db_block]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pad_of {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "scan stitch: no pad on $port"
}

# The old net of a rewired input loses that load. A tie cell left driving
# nothing goes with it.
proc detach {iterm} {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net eq "NULL"} return
    set loads 0
    set drivers {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend drivers $other } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} return
    foreach driver $drivers {
        set inst [$driver getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# PARTITION CHAINS
# The RTL joins each chip chain through partition chains. Each chain is traced
# back from its scan_out pad to its scan_in pad to find them, in order.
set partition_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set start [[[pad_of scan_in\[$chain\]] findITerm p2c] getNet]
    set net [[[pad_of scan_out\[$chain\]] findITerm c2p] getNet]
    set crossed {}
    while {$net ne $start} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        set name [expr {$driver eq "" ? "" : [[$driver getMTerm] getName]}]
        if {![regexp {^scan_out\[(\d+)\]$} $name -> bit] || [[[$driver getInst] getMaster] getName] ne "brx_demod"} {
            error "scan stitch: chain $chain meets [$net getName] on its way back, not a partition chain"
        }
        set crossed [linsert $crossed 0 [list [$driver getInst] $bit]]
        set net [[[$driver getInst] findITerm scan_in\[$bit\]] getNet]
    }
    if {![llength $crossed]} {
        error "scan stitch: chain $chain crosses no partition"
    }
    lappend partition_chains $crossed
}

# TOP FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}

# SHIFT RUNS
# A flop whose output feeds only the data input of one other flop on the same
# clock goes right before it, so that the scan path reuses the functional wire.
# Synchronizer stages always form such a run, first stage first. Scan inputs
# still hold their own flop's output here and do not count as loads.
proc only_load {flop} {
    set loads {}
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || [$next findITerm SCD] eq "NULL"} { return "" }
    if {[[$next findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} { return "" }
    return $next
}

set next_of [dict create]
set has_prev [dict create]
foreach flop $flops {
    set next [only_load $flop]
    if {$next ne "" && $next ne $flop} {
        dict set next_of $flop $next
        dict set has_prev $next 1
    }
}

set units {}
set placed [dict create]
foreach start [concat [lmap flop $flops { expr {[dict exists $has_prev $flop] ? [continue] : $flop} }] $flops] {
    if {[dict exists $placed $start]} continue
    set unit {}
    set flop $start
    while {$flop ne "" && ![dict exists $placed $flop]} {
        dict set placed $flop 1
        lappend unit $flop
        set flop [expr {[dict exists $next_of $flop] ? [dict get $next_of $flop] : ""}]
    }
    lappend units $unit
}

# SYNCHRONIZERS
# A chain must never end on a synchronizer's first stage. The shift runs above
# already keep each synchronizer's stages together, first stage first.
source $::env(CHIP_FLOW)/synchronizers.tcl
set first_stages [dict create]
dict for {prefix order} [synchronizer_stages $::env(CHIP_NETLIST) $flops] {
    dict set first_stages [lindex $order 0] $prefix
}
puts "scan stitch: [dict size $first_stages] synchronizers"

# GROUPS BY LOCATION
# The lower chains take the southern half of the top flops and the upper
# chains the northern half, each half cut into four bands of equal count from
# west to east.
set located {}
foreach unit $units {
    set x 0
    set y 0
    foreach flop $unit {
        lassign [centre [$flop getBBox]] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
    }
    lappend located [list [expr {$x / [llength $unit]}] [expr {$y / [llength $unit]}] $unit]
}

proc split_by_count {items index parts} {
    set total 0
    foreach item $items { incr total [llength [lindex $item 2]] }
    set groups [lrepeat $parts {}]
    set count 0
    foreach item [lsort -real -index $index $items] {
        set part [expr {min($parts - 1, $count * $parts / max(1, $total))}]
        lset groups $part [concat [lindex $groups $part] [list $item]]
        incr count [llength [lindex $item 2]]
    }
    return $groups
}

lassign [split_by_count $located 1 2] lower upper
set groups [concat [split_by_count $lower 0 4] [split_by_count $upper 0 4]]

# Chains take the groups in the same order, sorted by where their first
# partition lies: lower row first, then from west to east.
set chain_order [lsort -command {apply {{a b} {
    upvar partition_chains partition_chains
    lassign [centre [[lindex $partition_chains $a 0 0] getBBox]] ax ay
    lassign [centre [[lindex $partition_chains $b 0 0] getBBox]] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax != $bx ? ($ax < $bx ? -1 : 1) : $a - $b)}
}}} {0 1 2 3 4 5 6 7}]
set group_of [dict create]
foreach chain $chain_order group $groups {
    dict set group_of $chain $group
}

# ORDER WITHIN A CHAIN
# The top's flops follow the chain's partitions, so that each partition's scan
# input keeps the RTL's connection to its pad. Each clock's flops stay
# together and follow the nearest neighbour back from the scan output pad, and
# the runs are then taken in reverse, so the chain's last flop sits by its pad. The core clock's flops are cut into pieces that stand
# between the other clocks' runs, so that every change of clock along a chain
# is a crossing to or from core_clk, which the constraints already bound.
proc nearest_order {items position} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance inf
        for {set i 0} {$i < [llength $items]} {incr i} {
            set gap [distance $position [lrange [lindex $items $i] 0 1]]
            if {$gap < $best_distance} {
                set best $i
                set best_distance $gap
            }
        }
        lappend order [lindex $items $best]
        set position [lrange [lindex $items $best] 0 1]
        set items [lreplace $items $best $best]
    }
    return $order
}

set clock_count [dict create]
foreach flop $flops {
    dict incr clock_count [[$flop findITerm CLK] getNet]
}
set core_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_count] 0]

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set position [centre [[pad_of scan_out\[$chain\]] getBBox]]
    set by_clock [dict create]
    foreach item [dict get $group_of $chain] {
        dict lappend by_clock [[[lindex $item 2 0] findITerm CLK] getNet] $item
    }
    set others [lsort [lmap clock [dict keys $by_clock] { expr {$clock eq $core_clock ? [continue] : $clock} }]]
    set core_items [expr {[dict exists $by_clock $core_clock] ? [nearest_order [dict get $by_clock $core_clock] $position] : {}}]
    set pieces [expr {[llength $others] + 1}]
    set size [expr {([llength $core_items] + $pieces - 1) / $pieces}]
    set items {}
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set run [lrange $core_items [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]]
        if {$piece > 0} {
            set run [concat [nearest_order [dict get $by_clock [lindex $others $piece-1]] $position] $run]
        }
        lappend items {*}$run
        if {[llength $items]} {
            set position [lrange [lindex $items end] 0 1]
        }
    }
    set order {}
    foreach item [lreverse $items] {
        lappend order {*}[lindex $item 2]
    }
    lappend chains $order
}

# STITCHING
set report [open $::env(CHIP_RESULTS)/reports/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set order [lindex $chains $chain]
    set last [lindex $order end]
    if {[dict exists $first_stages $last]} {
        error "scan stitch: chain $chain ends on the first stage of [dict get $first_stages $last]"
    }
    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] top_flops [llength $order]"
    puts $report "  port scan_in\[$chain\]"
    foreach crossing [lindex $partition_chains $chain] {
        lassign $crossing partition bit
        puts $report "  partition [$partition getName] scan_in\[$bit\] scan_out\[$bit\]"
    }
    lassign [lindex $partition_chains $chain end] partition bit
    set previous [[$partition findITerm scan_out\[$bit\]] getNet]
    foreach flop $order {
        set scan_data [$flop findITerm SCD]
        detach $scan_data
        $scan_data connect $previous
        set previous [output_net [$flop findITerm Q] [$flop getName]_q]
        puts $report "  flop [$flop getName]"
    }
    set pad_input [[pad_of scan_out\[$chain\]] findITerm c2p]
    $pad_input disconnect
    $pad_input connect $previous
    puts $report "  port scan_out\[$chain\]"
}
close $report

# Every scan flop must now sit in a chain.
set stitched 0
foreach order $chains { incr stitched [llength $order] }
if {$stitched != [llength $flops]} {
    error "scan stitch: [llength $flops] flops, [expr {$stitched}] stitched"
}
puts "scan stitch: [llength $flops] flops in 8 chains"

write_db $::env(CHIP_RESULTS)/5_scan_stitch.odb
