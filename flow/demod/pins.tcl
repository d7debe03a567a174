# PORT WINDOW
# All ports lie on the north edge between the two ring buffers, clear of their corners by the window margin.
set window_x0 [expr {[[$ring_west getBBox] xMax] / double($dbu) + $::env(PIN_WINDOW_MARGIN)}]
set window_x1 [expr {[[$ring_east getBBox] xMin] / double($dbu) - $::env(PIN_WINDOW_MARGIN)}]
set centre [expr {($window_x0 + $window_x1) / 2}]

# PORT GROUPS
# West of the clock come the test ports and the descriptor and sample inputs, east of it the lookup, packer and
# register buses, so that each group faces the units it serves and the top's matching spine logic.
set west_groups {scan_in* scan_en test_mode bist_* dsc_* smp_*}
set east_groups {core_rst_n prm_* pk_* cfg_* scan_out*}

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}

proc ports_of {patterns ports} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
    }
    return $found
}
set west [ports_of $west_groups $ports]
set east [ports_of $east_groups $ports]
set placed [concat $west core_clk $east]
set missing [lmap port $ports { expr {$port in $placed ? [continue] : $port} }]
if {[llength $missing]} {
    error "ports in no group: $missing"
}

# PLACEMENT
set top [expr {[lindex $::env(DIE_AREA) 3]}]
set west_pitch [expr {($centre - $window_x0) / [llength $west]}]
set east_pitch [expr {($window_x1 - $centre) / [llength $east]}]
place_pin -pin_name core_clk -layer $::env(PIN_LAYER) -location [list [snap $centre 0.48] $top] -force_to_die_boundary
set index 0
foreach port [lreverse $west] {
    incr index
    place_pin -pin_name $port -layer $::env(PIN_LAYER) -location [list [snap [expr {$centre - $index * $west_pitch}] 0.48] $top] -force_to_die_boundary
}
set index 0
foreach port $east {
    incr index
    place_pin -pin_name $port -layer $::env(PIN_LAYER) -location [list [snap [expr {$centre + $index * $east_pitch}] 0.48] $top] -force_to_die_boundary
}
puts [format "pins %d west and %d east of core_clk at %.2f, window %.2f to %.2f" [llength $west] [llength $east] $centre $window_x0 $window_x1]
