source $::env(CHIP_FLOW)/load.tcl
read_db $::env(CHIP_RESULTS)/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
# The scan flops take scan_en behind its input pad.
proc pad_core_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set pad [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
            return [[$pad findITerm p2c] getNet]
        }
    }
    error "scan swap: no input pad on $port"
}
set scan_enable [pad_core_net scan_en]

# SCAN FLOPS
# Each flop is rebuilt as its scan twin under the same name and nets. Until
# the chains are stitched by location, a scan input holds the flop's own
# output, which leaves the function alone.
set twins [dict create]
foreach pair $::env(CHIP_SCAN_FLOPS) {
    lassign [split $pair :] plain scan
    dict set twins $plain [$db findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twins $plain] $name]
    foreach {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    set output [[$twin findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_q]
        [$twin findITerm Q] connect $output
    }
    [$twin findITerm SCD] connect $output
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

# FULL SCAN
# A register without a scan twin breaks full scan. Clock gates and macros are
# not scan cells.
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master isPad]} continue
    if {[$master findMTerm SCD] ne "NULL" || [$master findMTerm GATE] ne "NULL"} continue
    lappend left "[$inst getName] ([$master getName])"
}
if {[llength $left]} {
    error "scan swap: [llength $left] registers without a scan twin, such as [lrange $left 0 4]"
}
puts "scan swap: $swapped flops"

global_connect
write_db $::env(CHIP_RESULTS)/3_scan_swap.odb
