source flow/demod/libraries.tcl
read_db $::env(DEMOD_BUILD)/3_scan_swap.odb
read_sdc $::env(DEMOD_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# DECAP ARRAY
# The array goes in before the placer and the repairs fill the rows, so that the pin fronts of the SRAMs keep
# their decap. Each window then holds its share of all the logic that its rows could take.
source flow/decap_array.tcl
decap_array $::env(DECAP_PITCH) $::env(DECAP_ARRAY_SHARE) $::env(DECAP_WINDOW) $::env(DECAP_WINDOW_STEP) DECAP_ARRAY

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# RESULTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $::env(DEMOD_BUILD)/4_global_place.odb
