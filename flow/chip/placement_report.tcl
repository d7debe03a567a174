# PLACED UTILIZATION
# Row area is what the macros and their halos leave; cell area counts every
# standard cell, with neither pads nor macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set site [$row getSite]
    set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] eq "COVER"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cell_count
}
set report [open $reports/7_placed_utilization.txt w]
puts $report [format "cells %d" $cell_count]
puts $report [format "cell_area_um2 %.0f" [expr {$cell_area / $dbu / $dbu}]]
puts $report [format "row_area_um2 %.0f" [expr {$row_area / $dbu / $dbu}]]
puts $report [format "utilization_pct %.1f" [expr {100 * $cell_area / $row_area}]]
close $report

# SPINE CUTS
# At each upright cut through the spine, the nets that lie within the spine
# and span the cut are set against the free horizontal tracks there: Metal3
# and Metal5 beside the SRAMs, Metal5 alone over them, less the supply straps.
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "brx_demod"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}

proc placed_box {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    switch [$inst getOrient] {
        MX { lassign [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] x0 y0 x1 y1 }
        MY { lassign [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] x0 y0 x1 y1 }
        R180 { lassign [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] x0 y0 x1 y1 }
    }
    set origin [$inst getBBox]
    list [expr {$x0 + [$origin xMin]}] [expr {$y0 + [$origin yMin]}] [expr {$x1 + [$origin xMin]}] [expr {$y1 + [$origin yMin]}]
}

set tech [[ord::get_db] getTech]
set blocked [dict create Metal3 {} Metal5 {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {[dict exists $blocked $layer]} {
            dict lappend blocked $layer [placed_box $inst $box]
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {[dict exists $blocked $layer]} {
                dict lappend blocked $layer [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}

proc free_tracks {layer x y0 y1} {
    upvar blocked blocked
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set margin [expr {[[[[ord::get_db] getTech] findLayer $layer] getPitch] / 2}]
    set free 0
    foreach y [$grid getGridY] {
        if {$y < $y0 || $y > $y1} continue
        set open 1
        foreach box [dict get $blocked $layer] {
            lassign $box bx0 by0 bx1 by1
            if {$x >= $bx0 && $x <= $bx1 && $y > $by0 - $margin && $y < $by1 + $margin} {
                set open 0
                break
            }
        }
        incr free $open
    }
    return $free
}

set spans {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set x0 inf
    set x1 -inf
    set y0 inf
    set y1 -inf
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$y0 >= $spine_bottom - $dbu && $y1 <= $spine_top + $dbu && $x1 > $x0} {
        lappend spans [list $x0 $x1]
    }
}

set core [$block getCoreArea]
set report [open $reports/7_placed_spine_cuts.txt w]
puts $report [format "spine y %.2f to %.2f um, %d nets within it" \
    [expr {double($spine_bottom) / $dbu}] [expr {double($spine_top) / $dbu}] [llength $spans]]
puts $report [format "%10s %8s %8s %8s %8s" x_um nets metal3 metal5 use_pct]
set busiest {0 0 0 0 0}
for {set x [expr {[$core xMin] + 10 * $dbu}]} {$x < [$core xMax]} {incr x [expr {20 * $dbu}]} {
    set nets 0
    foreach span $spans {
        if {[lindex $span 0] < $x && [lindex $span 1] > $x} { incr nets }
    }
    set metal3 [free_tracks Metal3 $x $spine_bottom $spine_top]
    set metal5 [free_tracks Metal5 $x $spine_bottom $spine_top]
    set use [expr {100.0 * $nets / max(1, $metal3 + $metal5)}]
    puts $report [format "%10.2f %8d %8d %8d %8.1f" [expr {double($x) / $dbu}] $nets $metal3 $metal5 $use]
    if {$use > [lindex $busiest 4]} {
        set busiest [list [expr {double($x) / $dbu}] $nets $metal3 $metal5 $use]
    }
}
puts $report [format "busiest x %.2f um: %d nets on %d Metal3 and %d Metal5 tracks, %.1f%%" {*}$busiest]
close $report
