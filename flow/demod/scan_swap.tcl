source flow/demod/libraries.tcl
read_db $::env(DEMOD_BUILD)/2_floorplan.odb
read_sdc $::env(DEMOD_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# The router has no scan insertion, so each flop is rebuilt under its scan twin with the same name and nets.
# Until the chains are stitched by location, each scan input holds the flop's own output.
set twins [dict create]
foreach pair $::env(SCAN_FLOPS) {
    lassign [split $pair :] plain scan
    dict set twins $plain [$db findMaster $scan]
}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [dict get $twins $plain] $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    set output [[$scan findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan]
        [$scan findITerm Q] connect $output
    }
    [$scan findITerm SCD] connect $output
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

# Any flop left without a twin would break full scan.
set left [lmap inst [$block getInsts] {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCD] eq "NULL" && [$master findMTerm GATE] eq "NULL" ? [$inst getName] : [continue]}
}]
if {[llength $left]} {
    error "flops without a scan twin: [lrange $left 0 9]"
}
puts "scan flops: $swapped"

global_connect
report_design_area
write_db $::env(DEMOD_BUILD)/3_scan_swap.odb
write_def $::env(DEMOD_BUILD)/3_scan_swap.def
