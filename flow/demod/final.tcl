source flow/demod/libraries.tcl
read_db $::env(DEMOD_BUILD)/10_eco.odb

# DECAP BY WINDOW
source flow/decap_windows.tcl
decap_windows $::env(DECAP_WINDOW) $::env(DECAP_WINDOW_STEP) $::env(DECAP_WINDOW_SHARE) $::env(DECAP_CLEARANCE) decap_window

# FILL
# Plain fill cells only: decap cells in the last gaps break rule M1.b on this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# RESULTS
report_design_area
write_db $::env(DEMOD_BUILD)/11_final.odb
write_def $::env(DEMOD_FINAL)/brx_demod.def
write_verilog $::env(DEMOD_FINAL)/brx_demod.v
