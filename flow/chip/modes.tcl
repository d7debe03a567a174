# TIMING MODES
# Repairs run on the functional constraints alone: repairing all modes at once
# padded the scan outputs for hold in shift and broke them by 2.4 ns in the
# BIST mode. Each stage then reports every mode, setup at the slow corner and
# hold at the fast one, to a file of its own. The wires are estimated again
# once the scenes stand.
proc report_modes {file wires} {
    set modes {}
    foreach sdc $::env(CHIP_MODE_SDCS) {
        set mode [lindex [split [file rootname [file tail $sdc]] _] end]
        read_sdc -mode $mode $sdc
        lappend modes $mode
    }
    foreach mode $modes {
        define_scene ${mode}_slow -mode $mode -liberty $::env(CHIP_LIBS_SLOW)
        define_scene ${mode}_fast -mode $mode -liberty $::env(CHIP_LIBS_FAST)
    }
    estimate_parasitics $wires
    set report [open $file w]
    foreach mode $modes {
        set setup [sta::worst_slack -max -scene ${mode}_slow]
        set hold [sta::worst_slack -min -scene ${mode}_fast]
        puts $report [format "%-6s setup %.3f ns hold %.3f ns" $mode $setup $hold]
    }
    close $report
}
