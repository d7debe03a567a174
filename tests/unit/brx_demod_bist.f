-f tests/unit/brx_demod_rtl.f
tests/unit/tb_bist_guard.sv
tests/unit/tb_brx_demod_bist.sv
