`verilator_config
// The kit's memory model is not the project's.
lint_off -rule DECLFILENAME -file "*/sg13g2_sram/verilog/*"
lint_off -rule UNUSEDSIGNAL -file "*/sg13g2_sram/verilog/*"
// The specification names this port.
lint_off -rule SYMRSVDWORD -file "*rtl/demod/brx_eq.sv" -match "*abort*"
