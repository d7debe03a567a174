source $::env(CHIP_FLOW)/load.tcl
read_db $::env(CHIP_RESULTS)/3_scan_swap.odb
read_sdc $::env(CHIP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(CHIP_DONT_USE)
set_routing_layers -signal $::env(CHIP_ROUTING_LAYERS)

# DECAP ARRAY
# The array goes in before the placer, the tree and the repairs fill the rows, so that the spine's edge rows and
# the SRAM pin fronts keep their decap. Each window then holds its share of all the logic that its rows could
# take, and the tile pass at global routing adds what the logic there still needs.
source flow/decap_array.tcl
decap_array $::env(CHIP_DECAP_PITCH) $::env(CHIP_DECAP_ARRAY_SHARE) $::env(CHIP_DECAP_WINDOW) \
    $::env(CHIP_DECAP_WINDOW_STEP) decap_array

# GLOBAL PLACEMENT
# A first placement only gives the scan stitching its locations, so it runs
# without timing.
global_placement -density $::env(CHIP_PLACE_DENSITY) -random_seed $::env(CHIP_PLACE_SEED)

write_db $::env(CHIP_RESULTS)/4_global_place.odb
