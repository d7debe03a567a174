rtl/demod/brx_slicer.sv
tests/unit/tb_brx_slicer.sv
