# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the partition's supply pins, which the top joins from TopMetal2. Metal5 runs along
# the rails, so between the macros it would only block via stacks and signal tracks: it is used over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) -pitch $::env(PDN_TM1_PITCH) \
    -offset [expr {$::env(PDN_TM1_PITCH) / 4}] -spacing [expr {$::env(PDN_TM1_PITCH) / 2 - $::env(PDN_TM1_WIDTH)}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4, VDD! only over the lowest 39 um, so Metal5 straps at a short pitch cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_M5_WIDTH) -pitch $::env(PDN_SRAM_M5_PITCH) \
    -offset [expr {$::env(PDN_SRAM_M5_PITCH) / 4}] -spacing [expr {$::env(PDN_SRAM_M5_PITCH) / 2 - $::env(PDN_SRAM_M5_WIDTH)}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
