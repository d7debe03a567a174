foreach lef $::env(CHIP_VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(CHIP_PICTURE_DEF)

if {[info exists ::env(CHIP_PICTURE_AREA)]} {
    lassign $::env(CHIP_PICTURE_AREA) x0 y0 x1 y1
    save_image -area $::env(CHIP_PICTURE_AREA) -resolution [expr {($x1 - $x0) / 2000.0}] $::env(CHIP_PICTURE)
} else {
    save_image -resolution $::env(CHIP_PICTURE_RESOLUTION) $::env(CHIP_PICTURE)
}
