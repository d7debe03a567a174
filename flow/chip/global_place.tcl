source $::env(CHIP_FLOW)/load.tcl
read_db $::env(CHIP_RESULTS)/3_scan_swap.odb
read_sdc $::env(CHIP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(CHIP_DONT_USE)
set_routing_layers -signal $::env(CHIP_ROUTING_LAYERS)

# GLOBAL PLACEMENT
# A first placement only gives the scan stitching its locations, so it runs
# without timing.
global_placement -density $::env(CHIP_PLACE_DENSITY) -random_seed $::env(CHIP_PLACE_SEED)

write_db $::env(CHIP_RESULTS)/4_global_place.odb
