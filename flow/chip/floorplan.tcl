source $::env(CHIP_FLOW)/load.tcl
read_verilog $::env(CHIP_NETLIST)
link_design brx_chip
read_sdc $::env(CHIP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# DIE AND CORE
# The core's edges sit on the site and row grid near 340 um from the die edge,
# so that cells, partition pins and tracks share one grid. The east edge stays
# one site short of 3100 um, which keeps both corridors and both channels
# under 30 um beside partitions of 1335 um.
# The core holds the south and north strips of 20 um, two partition rows and
# the spine, so its height follows the partition's abstract. Partitions of
# 570 um and a spine of 170 um give the planned die of 3440 x 2030 um.
set partition_height [ord::dbu_to_microns [[[ord::get_db] findMaster brx_demod] getHeight]]
set core_rows [expr {round((40.0 + 2 * $partition_height + $::env(CHIP_SPINE_HEIGHT)) / 3.78)}]
set core_top [expr {340.2 + 3.78 * $core_rows}]
set die_height [expr {round($core_top + 340.34)}]
initialize_floorplan -die_area [list 0 0 3440 $die_height] -core_area [list 340.32 340.2 3099.36 $core_top] -site CoreSite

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
