set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units.
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_STD_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_STD_LEF)
foreach lef $::env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}

# REGISTERS
# Registers stay as the RTL writes them, so that the equivalence and structure checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The synchronizer and clock gate wrappers stay modules, so that later steps find their cells by module.
set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The inner stages guide the equivalence proof of this netlist and of its later layouts, and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages

# RESULTS
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $out
