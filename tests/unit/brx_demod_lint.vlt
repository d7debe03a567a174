`verilator_config
// The kit's memory models are not the project's.
lint_off -rule DECLFILENAME -file "*/sg13g2_sram/verilog/*"
lint_off -rule UNUSEDSIGNAL -file "*/sg13g2_sram/verilog/*"
lint_off -rule EOFNEWLINE -file "*/sg13g2_sram/verilog/*"
// Scan chains are stitched in layout, so the RTL reads neither scan input.
lint_off -rule UNUSEDSIGNAL -file "*rtl/demod/brx_demod.sv" -match "*scan_*"
