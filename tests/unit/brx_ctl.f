rtl/demod/brx_ctl.sv
tests/unit/tb_brx_ctl.sv
