--timescale 1ns/1ps
rtl/chip/brx_smp_rx.sv
tests/unit/chip/tb_chip_smp_rx.sv
