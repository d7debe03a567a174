source $::env(CHIP_FLOW)/load.tcl
read_db $::env(CHIP_RESULTS)/5_scan_stitch.odb
read_sdc $::env(CHIP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(CHIP_DONT_USE)
set_routing_layers -signal $::env(CHIP_ROUTING_LAYERS)

# PAD NETS
# Each port meets its pad cell directly, with no buffer between them.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {![$net isSpecial]} {
        set_dont_touch [$net getName]
    }
}

# SYNCHRONIZERS
# The wire between two synchronizer stages keeps no buffer, so that a
# metastable first stage has the whole period to settle.
source $::env(CHIP_FLOW)/synchronizers.tcl
set flops [lmap inst [[ord::get_db_block] getInsts] { expr {[$inst findITerm SCD] eq "NULL" ? [continue] : $inst} }]
dict for {prefix order} [synchronizer_stages $::env(CHIP_NETLIST) $flops] {
    foreach flop [lrange $order 0 end-1] {
        [[$flop findITerm Q] getNet] setDoNotTouch 1
    }
}

# TIMING-DRIVEN PLACEMENT
# The stitched chains move the flops a little, so placement goes on from
# where the first one left them.
global_placement -incremental -timing_driven -density $::env(CHIP_PLACE_DENSITY) \
    -random_seed $::env(CHIP_PLACE_SEED)

# ELECTRICAL REPAIR
# The test inputs are constant under the functional constraints, which would
# leave their nets unbuffered. They are freed for this repair, so that scan
# enable and test mode get the buffer trees that shift needs.
set test_inputs [get_ports {test_mode scan_en bist_en}]
unset_case_analysis $test_inputs
estimate_parasitics -placement
repair_design -max_utilization $::env(CHIP_MAX_UTILIZATION)
set_case_analysis 0 $test_inputs

# LEGALIZATION
# Setup is repaired on legal places. Legalizing after the repair moved some of
# its cells by over 300 um out of crowded spine bins, which undid its work on
# those paths.
detailed_placement

# SETUP REPAIR
# Hold waits for the clock tree, since the clocks are still ideal here.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CHIP_SETUP_MARGIN)

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(CHIP_RESULTS)/6_repair.odb
