source flow/demod/libraries.tcl
read_db $::env(DEMOD_VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(DEMOD_VIEW_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
# One corner is loaded in this session, so the view's clock-to-output times are that corner's own.
# A view from a database that is not yet routed is an estimate with ideal wires, for a top that must start
# before the partition fits its outline.
if {[info exists ::env(DEMOD_VIEW_ESTIMATE)] && $::env(DEMOD_VIEW_ESTIMATE)} {
    puts "estimate view: no extracted wires"
} else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}
write_timing_model -library_name brx_demod_$::env(DEMOD_CORNERS) -cell_name brx_demod $::env(DEMOD_LIB_OUT)
