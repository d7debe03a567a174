`verilator_config
// The kit's cell and memory models are not the project's; their timing blocks are read before any file rule applies.
lint_off -file "*/ihp-sg13g2/libs.ref/*"
lint_off -rule SPECIFYIGN
// Scan chains are stitched in layout, so the RTL reads neither scan input.
lint_off -rule UNUSEDSIGNAL -file "*rtl/demod/brx_demod.sv" -match "*scan_*"
