`verilator_config
// The kit's cell and memory models are not the project's.
lint_off -file "*/ihp-sg13g2/libs.ref/*"
lint_off -rule SPECIFYIGN
lint_off -rule DECLFILENAME -file "*/sg13g2_sram/verilog/*"
lint_off -rule UNUSEDSIGNAL -file "*/sg13g2_sram/verilog/*"
// The specification names this port.
lint_off -rule SYMRSVDWORD -file "*rtl/demod/brx_eq.sv" -match "*abort*"
