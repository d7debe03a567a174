set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# FIND MACROS
# The ring buffers and the tap table are found by their masters, whatever the RTL calls their wrappers.
set rings {}
set tables {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_256x32_c2_bm_bist { lappend rings $inst }
        RM_IHPSG13_1P_512x64_c2_bm_bist { lappend tables $inst }
    }
}
if {[llength $rings] != 2 || [llength $tables] != 1} {
    error "expected two ring buffers and one tap table, found [llength $rings] and [llength $tables]"
}
set rings [lmap name [lsort -dictionary [lmap inst $rings {$inst getName}]] {$block findInst $name}]
set table [lindex $tables 0]

proc snap {value pitch} {
    expr {round(floor($value / $pitch + 1e-6) * $pitch * 1000) / 1000.0}
}

# RING BUFFERS
# One ring buffer in each north corner, upright, so that its pins on the bottom edge face the interior. Each
# macro is then moved onto the track grid, by less than a track, so the east one starts a track further in.
lassign $rings ring_west ring_east
set ring_width [expr {[[$ring_west getMaster] getWidth] / double($dbu)}]
set ring_height [expr {[[$ring_west getMaster] getHeight] / double($dbu)}]
set ring_y [expr {$core_y1 - $ring_height}]
place_macro -macro_name [$ring_west getName] -location [list [snap $core_x0 0.48] $ring_y] -orientation R0
place_macro -macro_name [$ring_east getName] -location [list [snap [expr {$core_x1 - $ring_width - 0.48}] 0.48] $ring_y] -orientation R0

# TAP TABLE
# Centred on the south edge and mirrored, so that its pins face up into the interior.
set table_width [expr {[[$table getMaster] getWidth] / double($dbu)}]
set table_x [snap [expr {($core_x0 + $core_x1 - $table_width) / 2}] 0.48]
place_macro -macro_name [$table getName] -location [list $table_x $core_y0] -orientation MX

foreach inst [concat $rings $table] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %s %s at %.2f %.2f to %.2f %.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# KEEP-OUTS
# Each macro's pins lie on its one long edge, and the other long edge lies on the core edge, so the vertical halo
# only keeps the rows off the pins. The sides need room only for the cells' pin access beside the macro wall.
set halo_side $::env(MACRO_HALO_SIDE)
set halo_pins $::env(MACRO_HALO_PINS)
cut_rows -halo_width_x $halo_side -halo_width_y $halo_pins

# The band in front of each macro's pins is kept half empty for the hold buffers on its inputs and for the routes
# into its pins.
set band $::env(MACRO_PIN_BAND)
foreach inst [expr {$band > 0 ? [concat $rings $table] : {}}] {
    set box [$inst getBBox]
    set margin [expr {round($halo_pins * $dbu)}]
    set depth [expr {round(($halo_pins + $band) * $dbu)}]
    if {$inst eq $table} {
        set blockage [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMax] + $margin}] [$box xMax] [expr {[$box yMax] + $depth}]]
    } else {
        set blockage [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [expr {[$box yMin] - $margin}]]
    }
    $blockage setMaxDensity 50
}

# ROW AREA
# The placeable area counts the rows outside the halos, with the bands at half.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + ([$box dx] / double($dbu)) * ([$box dy] / double($dbu))}]
}
set band_area 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set band_area [expr {$band_area + ([$box dx] / double($dbu)) * ([$box dy] / double($dbu))}]
}
puts [format "rows %.0f um2 outside the halos, %.0f um2 placeable with the bands at half density" \
    $row_area [expr {$row_area - $band_area / 2}]]
