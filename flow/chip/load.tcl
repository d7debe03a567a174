# TECHNOLOGY AND CELLS
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
read_lef $::env(CHIP_SRAM_LEF)
read_lef $::env(CHIP_PARTITION_LEF)

# TIMING VIEWS
# Setup is repaired at the slow corner; the fast corner is loaded for the
# hold work that follows the clock tree.
define_corners slow fast
foreach lib $::env(CHIP_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(CHIP_LIBS_FAST) {
    read_liberty -corner fast $lib
}
