-f tests/unit/brx_demod_rtl.f
tests/unit/tb_res_pkg.sv
tests/unit/tb_res_sink.sv
tests/unit/tb_brx_demod_cases.sv
