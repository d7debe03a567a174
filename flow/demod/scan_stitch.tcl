source flow/demod/libraries.tcl
read_db $::env(DEMOD_BUILD)/4_global_place.odb
read_sdc $::env(DEMOD_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
}

# SYNCHRONIZERS
# The synchronizer wrapper stays a module in synthesis, so its flops carry the instance's name as prefix. Its
# stages are kept together in the chain, first stage first, so that no chain can end on a first stage.
set text [read [open $::env(DEMOD_NETLIST)]]
set prefixes [lmap {line name} [regexp -all -inline -line {^\s*brx_sync\S*\s+\\?(\S+)\s*\(} $text] { set name }]
set stage_of [dict create]
set group_of [dict create]
foreach prefix $prefixes {
    set members [lsearch -all -inline -glob [lmap flop $flops { $flop getName }] $prefix/*]
    set inputs [dict create]
    foreach name $members {
        dict set inputs [[[$block findInst $name] findITerm D] getNet] $name
    }
    # Order the stages by following each output to the next stage's D input.
    set first [lmap name $members {
        set driven 0
        foreach other $members {
            if {[[[$block findInst $other] findITerm Q] getNet] eq [[[$block findInst $name] findITerm D] getNet]} { set driven 1 }
        }
        expr {$driven ? [continue] : $name}
    }]
    if {[llength $first] != 1} {
        error "synchronizer $prefix has no single first stage: $first"
    }
    set order $first
    while {[dict exists $inputs [[[$block findInst [lindex $order end]] findITerm Q] getNet]]} {
        lappend order [dict get $inputs [[[$block findInst [lindex $order end]] findITerm Q] getNet]]
    }
    foreach name $order { dict set group_of $name $prefix }
    dict set stage_of $prefix $order
}
puts "synchronizers: [llength $prefixes]"

# ORDER BY LOCATION
# The flops are split into vertical slabs of equal count, one for each chain, from west to east. Each chain runs
# through its slab in bands of rows from north to south, in alternate directions.
set band [expr {4 * 3.78 * $dbu}]
set units {}
foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $group_of $name]} {
        set prefix [dict get $group_of $name]
        if {$name ne [lindex [dict get $stage_of $prefix] 0]} continue
        set members [dict get $stage_of $prefix]
    } else {
        set members [list $name]
    }
    lassign [$flop getLocation] x y
    lappend units [list $x $y $members]
}
set units [lsort -integer -index 0 $units]
set total [llength $flops]
set per_chain [expr {double($total) / $chains}]
set slabs {}
set slab {}
set count 0
foreach unit $units {
    lappend slab $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= ([llength $slabs] + 1) * $per_chain - 0.5 && [llength $slabs] < $chains - 1} {
        lappend slabs $slab
        set slab {}
    }
}
lappend slabs $slab

set ordered {}
foreach slab $slabs {
    set rows [dict create]
    foreach unit $slab {
        dict lappend rows [expr {int([lindex $unit 1] / $band)}] $unit
    }
    set chain {}
    set direction increasing
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
        foreach unit [lsort -integer -$direction -index 0 [dict get $rows $row]] {
            lappend chain {*}[lindex $unit 2]
        }
        set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }
    lappend ordered $chain
}

# STITCHING
# Each scan output port takes over the last flop's output net, and the tie cell that held it low goes.
set report [open $::env(DEMOD_BUILD)/reports/scan_chains.txt w]
set index 0
foreach chain $ordered {
    set previous [[$block findBTerm scan_in\[$index\]] getNet]
    foreach name $chain {
        set scan_input [[$block findInst $name] findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[[$block findInst $name] findITerm Q] getNet]
    }
    set port [$block findBTerm scan_out\[$index\]]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    odb::dbNet_destroy $old
    puts $report "chain $index length [llength $chain] first [lindex $chain 0] last [lindex $chain end]"
    foreach name $chain { puts $report "  $name" }
    puts "chain $index: [llength $chain] flops"
    incr index
}
close $report

# The buffers and tie cells that held the scan outputs low are left without loads.
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {![llength $outputs]} continue
        set used 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
        }
        if {$used} continue
        foreach iterm $outputs {
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
        set swept 1
    }
}

write_db $::env(DEMOD_BUILD)/5_scan_stitch.odb
