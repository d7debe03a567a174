foreach lef $::env(CHIP_VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(CHIP_PICTURE_DEF)

if {[info exists ::env(CHIP_PICTURE_AREA)]} {
    save_image -area $::env(CHIP_PICTURE_AREA) -resolution 0.1 $::env(CHIP_PICTURE)
} else {
    save_image -resolution 2.0 $::env(CHIP_PICTURE)
}
