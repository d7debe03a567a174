source flow/demod/libraries.tcl
read_db $::env(DEMOD_BUILD)/3_scan_swap.odb
read_sdc $::env(DEMOD_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# DECAP ARRAY
# Every row holds a decap cell every DECAP_PITCH um, staggered from row to row, so that no 100 um square of
# logic lacks decap, even in front of the SRAM pins, where the hold buffers fill the rows later. The placer
# works round the array, and each tile gets the rest of its share after placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set decap [[ord::get_db] findMaster sg13g2_decap_4]
set pitch [expr {round($::env(DECAP_PITCH) * $dbu)}]
set bands [lmap blockage [$block getBlockages] { $blockage getBBox }]
set core [$block getCoreArea]
set arrayed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set line [expr {([$box yMin] - [$core yMin]) / [$box dy]}]
    set offset [expr {($line * 3 * $pitch / 8) % $pitch}]
    for {set x [expr {[$box xMin] + $offset - $offset % $site_width}]} {$x + [$decap getWidth] <= [$box xMax]} {incr x $pitch} {
        set in_band 0
        foreach band $bands {
            if {$x < [$band xMax] && $x + [$decap getWidth] > [$band xMin] && [$box yMin] < [$band yMax] && [$box yMax] > [$band yMin]} { set in_band 1 }
        }
        if {$in_band} continue
        set inst [odb::dbInst_create $block $decap DECAP_ARRAY_$arrayed]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        incr arrayed
    }
}
global_connect
puts "decap array: $arrayed cells"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# RESULTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $::env(DEMOD_BUILD)/4_global_place.odb
