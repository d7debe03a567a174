tb/brx_tb_pkg.sv
tb/brx_chip_tb.sv
