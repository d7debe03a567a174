# MACRO QUERIES
# Partitions are the instances of brx_demod, told apart by their number. The
# spine SRAMs are told apart by the unit that holds them.
set block [ord::get_db_block]
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist

proc instances_of {master {pattern *}} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc expect {what names count} {
    if {[llength $names] != $count} {
        error "floorplan: expected $count $what, found [llength $names]: $names"
    }
}

set partitions [instances_of brx_demod *u_demod?]
expect partitions $partitions 4
set queue_srams [instances_of $sram_master *u_dsc_queue*]
expect "descriptor-queue SRAMs" $queue_srams 2
set fifo_srams [instances_of $sram_master *u_out_fifo*]
expect "output-FIFO SRAMs" $fifo_srams 1
expect "spine SRAMs" [instances_of $sram_master] 3

set demod [[ord::get_db] findMaster brx_demod]
set demod_width [ord::dbu_to_microns [$demod getWidth]]
set demod_height [ord::dbu_to_microns [$demod getHeight]]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# GRID
# Macro x positions keep to the 0.48 um site pitch and the spine edges to
# 3.78 um rows, so that partition pins land on the top's vertical tracks.
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]

proc on_grid {value origin pitch rounding} {
    expr {$origin + $pitch * [tcl::mathfunc::$rounding [expr {($value - $origin) / $pitch + 1e-9}]]}
}

# PARTITIONS
# Lower row at R0 and upper row at MX, so that every partition's port edge
# faces the spine, and the outer edges stand the ring's band beyond the core. The two of a row stand CHIP_CHANNEL apart, and the side
# corridors share what is left of the core's width.
set spine_bottom [on_grid [expr {$core_bottom - $::env(CHIP_RING_BAND) + $demod_height - 1e-6}] $core_bottom 3.78 ceil]
set spine_top [on_grid [expr {$spine_bottom + $::env(CHIP_SPINE_HEIGHT)}] $core_bottom 3.78 round]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set corridor [expr {($core_width - 2 * $demod_width - $::env(CHIP_CHANNEL)) / 2}]
if {$corridor < 0} {
    error "floorplan: two partitions of $demod_width um and a channel of $::env(CHIP_CHANNEL) um exceed the core's $core_width um"
}
set west_x [on_grid [expr {$core_left + $corridor}] 0 0.48 round]
set east_x [on_grid [expr {$west_x + $demod_width + $::env(CHIP_CHANNEL)}] 0 0.48 round]
# place_macro keeps a macro inside the core, so the partitions, whose outer
# band lies outside it, are placed through the database.
proc place_partition {name x y orient} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {abs([ord::dbu_to_microns [$box xMin]] - $x) > 1e-3 || abs([ord::dbu_to_microns [$box yMin]] - $y) > 1e-3} {
        error "floorplan: $name stands at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]], not $x $y"
    }
}
foreach name $partitions {
    set number [string index $name end]
    set x [expr {$number % 2 ? $east_x : $west_x}]
    if {$number < 2} {
        place_partition $name $x [expr {$spine_bottom - $demod_height}] R0
    } else {
        place_partition $name $x $spine_top MX
    }
}

# SPINE SRAMS
# Each SRAM sits against the top edge of the spine with its pins facing down
# into the logic strip, outside the partitions' port windows. One queue SRAM
# closes the west end of the spine and the other stands west of the channel
# mouth, so that the spine east of the mouth keeps its full height for the
# traffic between the partitions and the centre. The FIFO closes the east end,
# near the output pads.
set sram_y [expr {$spine_top - $sram_height}]
place_macro -macro_name [lindex $queue_srams 0] -location [list $west_x $sram_y] -orientation R0 -exact
place_macro -macro_name [lindex $queue_srams 1] \
    -location [list [expr {$west_x + $demod_width - $sram_width}] $sram_y] -orientation R0 -exact
place_macro -macro_name [lindex $fifo_srams 0] \
    -location [list [expr {$east_x + $demod_width - $sram_width}] $sram_y] -orientation R0 -exact

foreach name [concat $partitions $queue_srams $fifo_srams] {
    [$block findInst $name] setPlacementStatus FIRM
}

# ROWS
# Rows within 2 um of a macro are cut, which keeps a free band along the SRAM
# and partition pin edges for pin access.
cut_rows -halo_width_x 2 -halo_width_y 2
