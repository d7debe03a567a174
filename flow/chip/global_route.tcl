source $::env(CHIP_FLOW)/load.tcl
read_db $::env(CHIP_RESULTS)/8_cts.odb
set ::clock_tree_built 1

# The repairs time the partitions by their views, which read the hold at the partitions' scan inputs about 0.23 ns
# better than flat timing does: flat timing found scan_in[2] 0.066 ns short at the fast corner. The flow therefore
# repairs the scan inputs' hold as if they came 0.3 ns early, which the constraints themselves do not ask.
proc read_functional_sdc {} {
    read_sdc $::env(CHIP_SDC)
    set_input_delay -clock core_clk -min -0.3 [get_ports {scan_in[*]}]
}
read_functional_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(CHIP_DONT_USE)
set_routing_layers -signal $::env(CHIP_ROUTING_LAYERS) -clock $::env(CHIP_ROUTING_LAYERS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(CHIP_RESULTS)/reports
source $::env(CHIP_FLOW)/spares.tcl


# PARTITION ANTENNAS
# The partition's abstract states no antenna areas, so the check cannot see a
# long top wire that ends on a partition's gate, nor one that a partition's
# driver leaves alone until the top's gate. A diode stands beside each
# partition input pin and beside each top gate that a partition output
# drives. The steps that follow keep them.
set diodes 0
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "brx_demod"} continue
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set gates [list [list [$box xMin] [$box yMin]]]
        } else {
            set gates {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend gates [[$load getInst] getLocation]
                }
            }
        }
        foreach spot $gates {
            set diode [add_cell sg13g2_antennanp partition_antenna_$diodes {*}$spot]
            [$diode findITerm A] connect $net
            $diode setDoNotTouch 1
            incr diodes
        }
    }
}
puts "partition antennas: $diodes"
detailed_placement

# SPARE CELLS
take_sites
set logic [logic_cells]
set centres [uncovered $logic]
set sets [expr {int(ceil($::env(CHIP_SPARE_SHARE) * [llength $logic] / double([llength $centres] * [llength $spare_set])))}]
set spare_count [add_spares $centres $sets]
puts [format "spare cells: %d in %d clusters, %.2f%% of %d instances" $spare_count [llength $clusters] \
    [expr {100.0 * $spare_count / [llength $logic]}] [llength $logic]]

global_connect
detailed_placement

# DECAP
# The core is cut into tiles of a quarter of the 100 um square, so that every
# such square on their grid is made of whole tiles. Each tile with logic gets
# decap cells in its free sites until they reach the share of its logic area,
# the wide cell first and the narrow one in the short gaps. What a full tile
# still lacks goes in as narrow cells over its rows, and the legalizer makes
# room for them. They go in before routing, where they keep rule M1.b clean.
# Decap already in a tile counts towards its share.
proc place_decap {prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set tile [expr {round($::env(CHIP_DECAP_TILE) * $dbu)}]
    set decap_masters [lmap name {sg13g2_decap_8 sg13g2_decap_4} { $db findMaster $name }]
    set narrow [lindex $decap_masters end]
    set narrow_area [expr {double([$narrow getWidth]) * [$narrow getHeight]}]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    set logic_area [dict create]
    set present [dict create]
    set taken [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$master getType] eq "COVER"} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        set key [list [expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]]
        set area [expr {double([$box dx]) * [$box dy]}]
        if {[string match sg13g2_decap* [$master getName]]} {
            dict set present $key [expr {([dict exists $present $key] ? [dict get $present $key] : 0) + $area}]
            continue
        }
        dict set logic_area $key [expr {([dict exists $logic_area $key] ? [dict get $logic_area $key] : 0) + $area}]
    }

    # Free gaps and rows of each tile
    set gaps [dict create]
    set tile_rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        for {set column [expr {[$box xMin] / $tile}]} {$column * $tile < [$box xMax]} {incr column} {
            dict lappend tile_rows [list $column [expr {$y / $tile}]] $row
        }
        set spans [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
        lappend spans [list [$box xMax] [$box xMax]]
        set x [$box xMin]
        foreach span $spans {
            lassign $span start end
            set start [expr {min($start, [$box xMax])}]
            while {$x < $start} {
                set cut [expr {min($start, ($x / $tile + 1) * $tile)}]
                set cut [expr {$cut - ($cut - [$box xMin]) % $site_width}]
                if {$cut > $x} {
                    dict lappend gaps [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $cut $y [$row getOrient]]
                }
                set x [expr {max($cut, $x + $site_width)}]
            }
            set x [expr {max($x, $end)}]
        }
    }

    set decap_count 0
    set decap_area 0.0
    set pushed 0
    dict for {key area} $logic_area {
        set wanted [expr {$::env(CHIP_DECAP_SHARE) * $area}]
        set added [expr {[dict exists $present $key] ? [dict get $present $key] : 0.0}]
        foreach gap [expr {[dict exists $gaps $key] ? [dict get $gaps $key] : {}}] {
            lassign $gap x end y orient
            foreach master $decap_masters {
                set width [$master getWidth]
                while {$added < $wanted && $x + $width <= $end} {
                    add_cell [$master getName] ${prefix}_$decap_count $x $y $orient
                    set added [expr {$added + double($width) * [$master getHeight]}]
                    set decap_area [expr {$decap_area + double($width) * [$master getHeight]}]
                    incr x $width
                    incr decap_count
                }
            }
        }
        set rows [expr {[dict exists $tile_rows $key] ? [dict get $tile_rows $key] : {}}]
        set missing [expr {int(ceil(($wanted - $added) / $narrow_area))}]
        for {set index 0} {$index < $missing && [llength $rows]} {incr index} {
            set row [lindex $rows [expr {$index % [llength $rows]}]]
            set box [$row getBBox]
            set x [expr {max([$box xMin], [lindex $key 0] * $tile) + ($index * 7919 % $tile)}]
            set x [expr {min($x, [$box xMax] - [$narrow getWidth])}]
            set x [expr {$x - ($x - [$box xMin]) % $site_width}]
            add_cell [$narrow getName] ${prefix}_$decap_count $x [$box yMin] [$row getOrient]
            set decap_area [expr {$decap_area + $narrow_area}]
            incr decap_count
            incr pushed
        }
    }
    set total_logic [tcl::mathop::+ {*}[dict values $logic_area]]
    puts [format "decap: %d cells, %.0f um2 added against %.0f um2 of logic, %d pushed into full tiles" \
        $decap_count [expr {$decap_area / $dbu / $dbu}] [expr {$total_logic / $dbu / $dbu}] $pushed]
}

place_decap decap
detailed_placement

# The cells that made room for decap moved, some far, so their nets are
# repaired again for slew and load.
estimate_parasitics -placement
repair_design -max_utilization $::env(CHIP_MAX_UTILIZATION)
detailed_placement

global_connect
check_placement -verbose

# GLOBAL ROUTING
# The spine's horizontal tracks run short beside the SRAMs, so the reserves
# stay small on Metal3 and Metal5.
foreach {layer adjustment} $::env(CHIP_GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/9_congestion.rpt -verbose

# TIMING REPAIR
# Load and slew are repaired once more on the global routes, with a margin
# for the extracted wires.
estimate_parasitics -global_routing
repair_design -cap_margin $::env(CHIP_CAP_MARGIN) -max_utilization $::env(CHIP_MAX_UTILIZATION)
repair_timing -setup -setup_margin $::env(CHIP_ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CHIP_HOLD_MARGIN)

# TEST MODE
# In test mode all domains run on core_clk, so the capture paths between them
# are timed for hold, and the pad resets reach every flop straight through
# the reset tree, within the specification's longest crossing delay. The
# functional constraints ask neither, so setup and hold are repaired on the
# test mode's constraints, and then once more on the functional ones.
# Repairing all modes at once padded the scan outputs and broke the BIST
# mode's setup.
read_sdc $::env(CHIP_SHIFT_SDC)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(CHIP_ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CHIP_TEST_HOLD_MARGIN)
read_functional_sdc
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(CHIP_ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CHIP_HOLD_MARGIN)

# The timing repairs leave some new buffers far from their loads, so load and
# slew are repaired again last.
estimate_parasitics -global_routing
repair_design -cap_margin $::env(CHIP_CAP_MARGIN) -max_utilization $::env(CHIP_MAX_UTILIZATION)

# PARTITION OUTPUTS
# The repair leaves the nets of the partitions' output pins as they are, and a
# read-data net from a west partition to the register file came out over the
# pins' 300 fF limit. Each net that spans more than CHIP_PIN_SPAN um gets a
# buffer beside its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_buffers 0
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "brx_demod"} continue
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] <= $::env(CHIP_PIN_SPAN) * $dbu} continue
        set loads [lmap load [$net getITerms] { expr {$load eq $iterm ? [continue] : "[[$load getInst] getName]/[[$load getMTerm] getName]"} }]
        set name pin_buffer_$pin_buffers
        # The diodes beside the loads stay with them, behind the buffer.
        set diodes [get_cells -quiet -of_objects [get_pins $loads] -filter "ref_name == sg13g2_antennanp"]
        if {[llength $diodes]} { unset_dont_touch $diodes }
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $loads] -buffer_name $name -net_name ${name}_net
        if {[llength $diodes]} { set_dont_touch $diodes }
        lassign [$iterm getAvgXY] found x y
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} { [$load getInst] setLocation [expr {int($x)}] [expr {int($y)}] }
        }
        incr pin_buffers
    }
}
puts "partition output buffers: $pin_buffers"
# The repairs added buffers to tiles that had their decap already, so every
# tile is brought back to its share before the legalizer runs.
place_decap late_decap
global_route -start_incremental
take_sites
set late_spares [add_spares [uncovered [logic_cells]] 1]
puts "spare cells for repair cells beyond the reach: $late_spares"
global_connect
detailed_placement
global_route -end_incremental

# ANTENNAS
# The diodes keep a margin under the ratio limits, since the detailed routes
# differ from the global ones.
repair_antennas sg13g2_antennanp -ratio_margin $::env(CHIP_ANTENNA_MARGIN)
check_placement

# RESULTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $::env(CHIP_RESULTS)/9_global_route.odb

# MODES
source $::env(CHIP_FLOW)/modes.tcl
report_modes $reports/9_global_route_modes.txt -global_routing
