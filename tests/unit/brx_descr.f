rtl/demod/brx_descr.sv
tests/unit/tb_brx_descr.sv
