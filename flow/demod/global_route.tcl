source flow/demod/libraries.tcl
read_db $::env(DEMOD_BUILD)/8_cts.odb
set ::clock_tree_built 1
read_sdc $::env(DEMOD_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTING
# Metal2 and Metal3 carry most of the cells' pin access, so they keep more tracks in reserve for the router.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set reports $::env(DEMOD_BUILD)/reports
global_route -congestion_report_file $reports/9_congestion.rpt -verbose

# DECAP MAKES WAY
# The placement's pass by tile filled the gaps with decap, which the repairs below need for their buffers and
# larger cells: at release 1.6 the rows were 96% full here and the electrical repair refused to start. Those
# cells go, and the late pass below takes the gaps that are left again. The array of the global placement stays.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^DECAP_[0-9]+$} [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "decap: $removed cells of the placement's pass removed before the repairs"

# TIMING REPAIR
# Hold into the SRAMs moves with the routes, and the typical corner binds there as well as the fast one, so hold
# is repaired again on the global routes at all three corners.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# In test mode core_rst_n reaches every flop's reset through the bypass within one functional period, which the
# functional constraints do not ask, so setup is repaired once on the shift constraints before the functional
# ones are read again. Shift mode leaves the functional data paths untimed, so this repair sizes no cell down,
# and the hook keeps it from moving cells: either cost those paths up to 0.85 ns, more than the functional repair
# after it won back.
set ::shift_repair_options {}
if {[info exists ::env(FLOW_HOOK_REPAIR)]} {
    source $::env(FLOW_HOOK_REPAIR)
}
read_sdc $::env(DEMOD_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_size_down {*}$::shift_repair_options
read_sdc $::env(DEMOD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Hold buffers that find room only far from their load can leave a weak cell on a long wire, as one did in
# front of a ring buffer's address pin (0.88 ns against its 0.60 ns limit at sign-off), so slew and load are
# repaired once more on the global routes.
estimate_parasitics -global_routing
repair_design -max_utilization $::env(MAX_UTILIZATION)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# DECAP
# The tree and the hold buffers added logic to some tiles after the first decap went in, so every tile is
# brought back to its share in the gaps that are left.
source flow/demod/decap.tcl
place_decap $::env(DECAP_SHARE) DECAP_LATE

# ANTENNAS
# The diodes keep a margin under the ratio limits, since the detailed routes differ from the global ones.
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
check_placement

# RESULTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(DEMOD_BUILD)/9_global_route.odb
