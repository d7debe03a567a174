source $::env(CHIP_FLOW)/load.tcl
read_db $::env(CHIP_SPEF_DB)

# PARASITICS
extract_parasitics -ext_model_file $::env(CHIP_RCX_RULES)
write_spef $::env(CHIP_SPEF_OUT)
