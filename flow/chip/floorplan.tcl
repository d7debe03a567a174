source $::env(CHIP_FLOW)/load.tcl
read_verilog $::env(CHIP_NETLIST)
link_design brx_chip
read_sdc $::env(CHIP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# DIE AND CORE
# Outward from the core: the gap that holds the core ring, the 180 um pad
# cells, the 70 um bond pads and the space to the die edge that the seal ring
# and its spacing to the bond pads take. The south row of 35 pads of 80 um
# between two corners sets the width. On the west and east the ring stands in
# a gap of its own. On the south and north the partitions reach out to a
# narrow gap that carries only the pad nets to the channels, and the ring's
# TopMetal2 runs over their outer band, where the top has no rows, so the
# core ends that band short of the partitions' outer edges. The core's edges keep to the
# 0.48 um site pitch across and the 3.78 um rows upward (the floorplan snaps
# the core to them), so that cells, partition pins and tracks share one grid.
set pad_depth 180
set bond_pad 70
set pad_offset [expr {$::env(CHIP_SEAL_SPACE) + $bond_pad}]
set pad_inner [expr {$pad_offset + $pad_depth}]
set die_width [expr {35 * 80.0 + 2 * $pad_inner}]
set core_left [expr {0.48 * ceil(($pad_inner + $::env(CHIP_RING_GAP)) / 0.48 - 1e-9)}]
set core_right [expr {$core_left + 0.48 * floor(($die_width - 2 * $core_left) / 0.48 + 1e-9)}]
set partition_height [ord::dbu_to_microns [[[ord::get_db] findMaster brx_demod] getHeight]]
set band $::env(CHIP_RING_BAND)
set lower_bottom [expr {3.78 * ceil(($pad_inner + $::env(CHIP_SOUTH_GAP)) / 3.78 - 1e-9)}]
set core_bottom [expr {$lower_bottom + $band}]
set spine_bottom [expr {$core_bottom + 3.78 * ceil(($partition_height - $band) / 3.78 - 1e-9)}]
set spine_top [expr {$spine_bottom + 3.78 * round($::env(CHIP_SPINE_HEIGHT) / 3.78)}]
set core_top [expr {$spine_top + 3.78 * floor(($partition_height - $band) / 3.78 + 1e-9)}]
set die_height [expr {int(ceil($spine_top + $partition_height + $::env(CHIP_NORTH_GAP) + $pad_inner - 1e-6))}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $core_left $core_bottom $core_right $core_top] \
    -site CoreSite
puts [format "die %.2f x %.2f um, %.0f um2; core %.2f %.2f to %.2f %.2f; spine %.2f to %.2f um" $die_width $die_height \
    [expr {$die_width * $die_height}] $core_left $core_bottom $core_right $core_top $spine_bottom $spine_top]

# TRACKS
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source $::env(CHIP_FLOW)/pad_ring.tcl
source $::env(CHIP_FLOW)/macros.tcl
source $::env(CHIP_FLOW)/power_grid.tcl

write_db $::env(CHIP_RESULTS)/2_floorplan.odb
write_def $::env(CHIP_RESULTS)/2_floorplan.def
