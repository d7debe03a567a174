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
initialize_floorplan -die_area {0 0 3440 2030} -core_area {340.32 340.2 3099.36 1689.66} -site CoreSite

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
