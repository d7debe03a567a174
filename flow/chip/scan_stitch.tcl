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
# Chains 0 to 3 cross the lower row from west to east and chains 4 to 7 the
# upper row, each through the same chain number of both partitions.
set partitions [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "brx_demod"} {
        dict set partitions [string index [$inst getName] end] $inst
    }
}
if {[lsort [dict keys $partitions]] ne {0 1 2 3}} {
    error "scan stitch: partitions found: [dict keys $partitions]"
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
# Synchronizer stages always form such a run, first stage first.
proc only_load {flop} {
    set loads {}
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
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
# The wrapper stays a module through synthesis, so its flops carry the
# instance name as prefix. A chain must never end on its first stage.
set netlist [read [open $::env(CHIP_NETLIST)]]
set first_stages [dict create]
foreach {line prefix} [regexp -all -inline -line {^\s*brx_sync\S*\s+\\?(\S+)\s*\(} $netlist] {
    set members [lmap flop $flops { expr {[string match $prefix/* [$flop getName]] ? $flop : [continue]} }]
    set driven [lmap flop $members { [$flop findITerm Q] getNet }]
    set first [lmap flop $members { expr {[[$flop findITerm D] getNet] in $driven ? [continue] : $flop} }]
    if {[llength $members] < 2 || [llength $first] != 1} {
        error "scan stitch: synchronizer $prefix has stages [lmap f $members { $f getName }]"
    }
    dict set first_stages [lindex $first 0] $prefix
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

# ORDER WITHIN A CHAIN
# Flops of one clock stay together, and each clock's flops follow the nearest
# neighbour from the scan input pad onwards.
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set position [centre [[pad_of scan_in\[$chain\]] getBBox]]
    set by_clock [dict create]
    foreach item [lindex $groups $chain] {
        set clock [[[lindex $item 2 0] findITerm CLK] getNet]
        dict lappend by_clock $clock $item
    }
    set order {}
    foreach clock [lsort -command {apply {{a b} {
        upvar by_clock by_clock
        expr {[llength [dict get $by_clock $b]] - [llength [dict get $by_clock $a]]}
    }}} [dict keys $by_clock]] {
        set left [dict get $by_clock $clock]
        while {[llength $left]} {
            set best 0
            set best_distance inf
            for {set i 0} {$i < [llength $left]} {incr i} {
                set gap [distance $position [lrange [lindex $left $i] 0 1]]
                if {$gap < $best_distance} {
                    set best $i
                    set best_distance $gap
                }
            }
            set item [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order {*}[lindex $item 2]
            set position [centre [[lindex $item 2 end] getBBox]]
        }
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
    set previous [[[pad_of scan_in\[$chain\]] findITerm p2c] getNet]
    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] top_flops [llength $order]"
    puts $report "  port scan_in\[$chain\]"
    foreach flop $order {
        set scan_data [$flop findITerm SCD]
        detach $scan_data
        $scan_data connect $previous
        set previous [output_net [$flop findITerm Q] [$flop getName]_q]
        puts $report "  flop [$flop getName]"
    }
    set bit [expr {$chain % 4}]
    foreach number [expr {$chain < 4 ? {0 1} : {2 3}}] {
        set partition [dict get $partitions $number]
        set scan_input [$partition findITerm scan_in\[$bit\]]
        detach $scan_input
        $scan_input connect $previous
        set previous [output_net [$partition findITerm scan_out\[$bit\]] [$partition getName]_scan_out_$bit]
        puts $report "  partition [$partition getName] scan_in\[$bit\] scan_out\[$bit\]"
    }
    set scan_output [[pad_of scan_out\[$chain\]] findITerm c2p]
    detach $scan_output
    $scan_output connect $previous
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
