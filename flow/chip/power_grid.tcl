# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE RING AND CORE GRID
# The ring fills the gap between the pad ring and the core rows, 2 um clear of
# the pad cells, and takes the pads' core supply rails. Its sides on TopMetal1
# are 6 um wide and 2 um apart. Its sides on TopMetal2 take the same 16 um as
# 4.5 um lines 5 um apart, since a line wider than 5 um needs 5 um of space
# beside it over a run of more than 50 um (TM2.bR). TopMetal1 pairs stand
# 75.82 um apart, one of them centred in the channel between the partitions of
# a row; over the partitions they give way to the partitions' own TopMetal1.
# The narrow side corridors take their supply from the ring. TopMetal2
# crosses the whole core.
define_pdn_grid -name core -voltage_domains CORE
set ring_offset 2
set ring_tm2_width 4.5
set ring_tm2_spacing 5
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths [list $ring_tm2_width 6] \
    -spacings [list $ring_tm2_spacing 2] -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
set tm1_pitch 75.82
set channel_middle [expr {$west_x + $demod_width + $::env(CHIP_CHANNEL) / 2.0 - $core_left}]
set tm1_offset [expr {round(100 * fmod($channel_middle - 6.0, $tm1_pitch)) / 100.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4 -spacing 4 -pitch $tm1_pitch -offset $tm1_offset \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10 -spacing 10 -pitch 40 -offset 10 \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# A partition brings its grid up to TopMetal1 pins; the core grid's TopMetal2
# straps land on them.
define_pdn_grid -macro -name partitions -cells brx_demod
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SPINE SRAMS
# The SRAM supply pins run upright on Metal4. Metal5 pairs cross them and
# reach the core grid's TopMetal1. VDD! ends 38.8 um up the macro and
# VDDARRAY! starts at 45.5 um, so the VDD straps at 14, 54 and 94 um land on
# one each. Three pairs are enough for one memory, and every Metal5 track
# left over the SRAMs carries spine traffic past them.
define_pdn_grid -macro -name srams -cells RM_IHPSG13_1P_256x32_c2_bm_bist
add_pdn_stripe -grid srams -layer Metal5 -width 1.6 -spacing 4.4 -pitch 40 -offset 14
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# NORTH SUPPLY PADS
# The ring's north side lies over the upper partitions, 4 um from the north
# pad cells, so pdngen joins no ring strap to their core rails. The pad ring
# carries the core supply as two buses through every pad: VSS on TopMetal1
# 2 to 20 um inside the pad cells' core edge, VDD on TopMetal1 22 to 40 um
# inside, with a TopMetal2 pin over it in each VDD pad. The ring's outer
# side is VDD and its inner side VSS, both on TopMetal2, and both land on
# the partitions' own TopMetal1 straps of their net beneath them, so:
# - each north VDD pad takes two TopMetal2 straps from the outer ring to its
#   TopMetal2 pin, each 26 um wide, under the deck's 30 um width without a
#   slit (Slt.c.TM2);
# - each north VSS pad takes one TopMetal2 strap, 20 um wide, from the inner
#   ring through a window in the outer ring to its VSS bus, with an array of
#   TopVia2 cuts onto the bus. The outer ring's pieces either side of a
#   window stay joined to the partitions' VDD straps beneath them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set pad_row [expr {$die_height - $pad_inner}]
set tm2 [$tech findLayer TopMetal2]
set top_via [$tech findVia TopVia2EWNS]
set vss_strap {30 50}
set window_space 3
set via_pitch 1.96
proc north_dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
# The outer ring's north side, VDD on TopMetal2.
set ring_north [expr {$core_top + $ring_offset + $ring_tm2_width + $ring_tm2_spacing}]
set ring_y0 [north_dbu $ring_north]
set vdd_ring ""
foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $tm2 && [$sbox getWireShapeType] eq "RING" && [$sbox yMin] == $ring_y0} {
            set vdd_ring $sbox
        }
    }
}
if {$vdd_ring eq ""} {
    error "power grid: the outer ring's north side is not VDD on TopMetal2 at $ring_north um"
}
set windows {}
set north_vdd 0
set north_vss 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {abs([$box yMin] - [north_dbu $pad_row]) > 1} {
        continue
    }
    set pad_x [expr {[$box xMin] / double($dbu)}]
    if {$master eq "sg13g2_IOPadVdd"} {
        set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
        foreach {x0 x1} {8.5 34.5 45.5 71.5} {
            odb::dbSBox_create $wire $tm2 [north_dbu [expr {$pad_x + $x0}]] $ring_y0 \
                [north_dbu [expr {$pad_x + $x1}]] [north_dbu [expr {$pad_row + 38.5}]] STRIPE
        }
        incr north_vdd
    } elseif {$master eq "sg13g2_IOPadVss"} {
        lassign $vss_strap x0 x1
        set x0 [expr {$pad_x + $x0}]
        set x1 [expr {$pad_x + $x1}]
        lappend windows [list [north_dbu [expr {$x0 - $window_space}]] [north_dbu [expr {$x1 + $window_space}]]]
        set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
        odb::dbSBox_create $wire $tm2 [north_dbu $x0] [north_dbu [expr {$core_top + $ring_offset}]] \
            [north_dbu $x1] [north_dbu [expr {$pad_row + 20}]] STRIPE
        # TopVia2 cuts, 1 um inside the strap and the bus.
        set columns [expr {int(floor(($x1 - $x0 - 2 - 1.9) / $via_pitch)) + 1}]
        set rows [expr {int(floor((18 - 2 - 1.9) / $via_pitch)) + 1}]
        set cx0 [expr {($x0 + $x1) / 2.0 - ($columns - 1) * $via_pitch / 2.0}]
        set cy0 [expr {$pad_row + 11 - ($rows - 1) * $via_pitch / 2.0}]
        for {set i 0} {$i < $columns} {incr i} {
            for {set j 0} {$j < $rows} {incr j} {
                odb::dbSBox_create $wire $top_via [north_dbu [expr {$cx0 + $i * $via_pitch}]] \
                    [north_dbu [expr {$cy0 + $j * $via_pitch}]] STRIPE
            }
        }
        incr north_vss
    }
}
if {$north_vdd != 3 || $north_vss != 3} {
    error "power grid: straps to $north_vdd north VDD pads and $north_vss north VSS pads, not 3 and 3"
}
# Windows in the outer ring, with its cuts onto the partitions inside them taken out.
set ring_wire [$vdd_ring getSWire]
set ring_x0 [$vdd_ring xMin]
set ring_x1 [$vdd_ring xMax]
set ring_y1 [$vdd_ring yMax]
set removed {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox yMin] >= $ring_y0 && [$sbox yMax] <= $ring_y1} {
            foreach window $windows {
                lassign $window w0 w1
                if {[$sbox xMax] > $w0 && [$sbox xMin] < $w1} {
                    lappend removed $sbox
                    break
                }
            }
        }
    }
}
foreach sbox $removed {
    odb::dbSBox_destroy $sbox
}
odb::dbSBox_destroy $vdd_ring
set x $ring_x0
foreach window [lsort -integer -index 0 $windows] {
    lassign $window w0 w1
    odb::dbSBox_create $ring_wire $tm2 $x $ring_y0 $w0 $ring_y1 RING
    set x $w1
}
odb::dbSBox_create $ring_wire $tm2 $x $ring_y0 $ring_x1 $ring_y1 RING
puts "power grid: north pads strapped, [llength $windows] windows in the outer ring, [llength $removed] cuts taken out"
