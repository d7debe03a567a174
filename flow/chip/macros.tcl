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
# faces the spine. The channel between the two of a row stays under 30 um.
set spine_bottom [on_grid [expr {$core_bottom + 20 + $demod_height}] $core_bottom 3.78 round]
set spine_top [on_grid [expr {$spine_bottom + $::env(CHIP_SPINE_HEIGHT)}] $core_bottom 3.78 round]
set west_x [on_grid 370 0 0.48 round]
set east_x [on_grid [expr {$west_x + $demod_width + 30}] 0 0.48 floor]

foreach name $partitions {
    set number [string index $name end]
    set x [expr {$number % 2 ? $east_x : $west_x}]
    if {$number < 2} {
        place_macro -macro_name $name -location [list $x [expr {$spine_bottom - $demod_height}]] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x $spine_top] -orientation MX -exact
    }
}

# SPINE SRAMS
# Each SRAM sits against the top edge of the spine with its pins facing down
# into the logic strip. The queue SRAMs fill the slots between the upper
# partitions' port windows and the channel mouth. The FIFO closes the east end
# of the spine in line with the partitions' east edges, which keeps the east
# corridor open from the south strip to the north strip for the pad nets.
set sram_y [expr {$spine_top - $sram_height}]
place_macro -macro_name [lindex $queue_srams 0] \
    -location [list [expr {$west_x + $demod_width - $sram_width}] $sram_y] -orientation R0 -exact
place_macro -macro_name [lindex $queue_srams 1] -location [list $east_x $sram_y] -orientation R0 -exact
place_macro -macro_name [lindex $fifo_srams 0] \
    -location [list [expr {$east_x + $demod_width - $sram_width}] $sram_y] -orientation R0 -exact

foreach name [concat $partitions $queue_srams $fifo_srams] {
    [$block findInst $name] setPlacementStatus FIRM
}

# ROWS
# Rows within 2 um of a macro are cut, which keeps a free band along the SRAM
# and partition pin edges for pin access.
cut_rows -halo_width_x 2 -halo_width_y 2
