# PAD SITES
# The pad cells stand inside the bond pads, which stand inside the seal ring
# and its clearance (floorplan.tcl).
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ORDER
# Each side lists its pads from its start: west on the north and south rows,
# south on the east and west rows. A pad is named by its port, or by the
# supply it carries, and a dash leaves an 80 um slot to fillers. Pads are
# spread evenly along their 1 um sites. Every supply pad off the south row has
# a filler on each side.
set south_pads [concat smp_clk \
    [lmap bit {9 8 7 6 5 4 3 2 1 0} {string cat smp_i\[ $bit \]}] \
    [lmap bit {9 8 7 6 5 4 3 2 1 0} {string cat smp_q\[ $bit \]}] \
    smp_frame smp_desc IOVDD IOVSS out_clk \
    [lmap bit {7 6 5 4 3 2 1 0} {string cat out_data\[ $bit \]}] \
    out_frame]

set north_pads {
    - - - VDD - VSS - - IOVDD - IOVSS - - VDD - -
    core_rst_n core_clk smp_rst_n
    - - VSS - - IOVSS - IOVDD - - VSS - VDD - - -
}

set west_pads {
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] VSS
    test_mode scan_en bist_en bist_done bist_fail VDD
    scan_in[4] scan_in[5] scan_in[6] scan_in[7]
}

set east_pads {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] VDD
    spi_sclk IOVDD spi_cs_n spi_mosi IOVSS spi_miso VSS
    scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}

# The south row is full, so its IOVDD and IOVSS pads abut. The kit's IOVdd
# cell breaks contact spacing (Cnt.b) against an IOVss on its east side, and a
# mirrored IOVss breaks M2.f against an unmirrored output pad. Mirroring IOVSS
# and out_clk together passes both rules.
set south_mirrored {IOVSS out_clk}

# PAD INSTANCES BY QUERY
# A signal pad is the pad cell on its port's net. Supply pads are taken by
# master, in name order.
set block [ord::get_db_block]
array set supply_master {
    VDD sg13g2_IOPadVdd  VSS sg13g2_IOPadVss  IOVDD sg13g2_IOPadIOVdd  IOVSS sg13g2_IOPadIOVss
}
foreach {supply master} [array get supply_master] {
    set supply_pads($supply) [lsort [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        $inst getName
    }]]
}

proc pad_instance {port} {
    global supply_pads
    if {[info exists supply_pads($port)]} {
        if {![llength $supply_pads($port)]} {
            error "pad ring: no $port pad left for its slot"
        }
        set name [lindex $supply_pads($port) 0]
        set supply_pads($port) [lrange $supply_pads($port) 1 end]
        return $name
    }
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "pad ring: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    error "pad ring: port $port has no pad cell"
}

# PAD PLACEMENT
set row_start [expr {$pad_offset + $pad_depth}]
set across [expr {int($die_width - 2 * $row_start)}]
set along [expr {int($die_height - 2 * $row_start)}]
foreach {row pads start length} [list IO_SOUTH $south_pads $row_start $across IO_NORTH $north_pads $row_start $across \
                                     IO_WEST $west_pads $row_start $along IO_EAST $east_pads $row_start $along] {
    set count [llength $pads]
    set gap [expr {($length - 80 * $count) / ($count + 1)}]
    set margin [expr {($length - 80 * $count - $gap * ($count - 1)) / 2}]
    set location [expr {$start + $margin}]
    foreach port $pads {
        if {$port ne "-"} {
            set mirror [expr {$row eq "IO_SOUTH" && $port in $south_mirrored ? "-mirror" : ""}]
            place_pad -row $row -location $location {*}$mirror [pad_instance $port]
        }
        set location [expr {$location + 80 + $gap}]
    }
}
foreach {supply names} [array get supply_pads] {
    if {[llength $names]} {
        error "pad ring: $supply pads without a slot: $names"
    }
}

# CORNERS AND FILLERS
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# BOND PADS
# Each bond pad abuts its pad cell's pad pin on the die side, centred on the 80 um cell.
set pad_cells [lmap inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    $inst getName
}]
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_cells

# PORT PINS
# Each signal port gets a single pin on TopMetal1 over its pad cell's pad pin, whose
# shape is the same on every layer. TopMetal1 is the top's highest signal
# layer, and a port pin on each of the pad's layers and on the bond pad would
# give the router several pins for one port. The bond pads' own pins on
# TopMetal2 go for the same reason.
set top_signal_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pad_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            set pad_pin $iterm
        }
    }
    if {$pad_pin eq ""} {
        error "pad ring: port [$bterm getName] has no pad"
    }
    foreach old_pin [$bterm getBPins] {
        odb::dbBPin_destroy $old_pin
    }
    set box [$pad_pin getBBox]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_signal_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
}
remove_io_rows
