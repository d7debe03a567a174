source flow/demod/libraries.tcl
read_db $::env(DEMOD_VIEW_DB)

# PARASITICS
extract_parasitics -ext_model_file $::env(DEMOD_RCX_RULES)
write_spef $::env(DEMOD_SPEF_OUT)
