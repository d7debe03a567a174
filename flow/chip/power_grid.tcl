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
# the pad cells, and takes the pads' core supply rails. TopMetal1 pairs stand
# 75.82 um apart, one of them centred in the channel between the partitions of
# a row; over the partitions they give way to the partitions' own TopMetal1.
# The narrow side corridors take their supply from the ring. TopMetal2
# crosses the whole core.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 6 -spacings 2 -core_offsets 2 \
    -connect_to_pads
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
