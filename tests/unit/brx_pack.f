tests/unit/tb_res_pkg.sv
rtl/demod/brx_pack.sv
tests/unit/tb_res_sink.sv
tests/unit/tb_brx_pack.sv
