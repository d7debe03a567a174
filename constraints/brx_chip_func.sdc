source /opt/signoff/sdc.tcl

# CORE CLOCK
set core_period 7.692
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]

# OUTPUT CLOCKS
# out_div_clk is core_clk divided by two in u_clkrst. It is defined on the
# buffer behind the divider register, since a clock defined on the register's
# own output stops the clock tree builder.
create_generated_clock -name out_div_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_clkrst.u_div_buf/X]
set_clock_uncertainty -setup 0.23 [get_clocks out_div_clk]

# The output bus is launched on out_div_clk, which also leaves the chip as
# out_clk. The receiver samples on out_clk as it stands at the pin.
create_generated_clock -name out_clk -source [get_pins u_clkrst.u_div_buf/X] -master_clock out_div_clk \
    -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup 0.23 [get_clocks out_clk]

# SAMPLE CLOCK
create_clock -name smp_clk -period 12.207 [get_ports smp_clk]
set_clock_uncertainty -setup 0.37 [get_clocks smp_clk]

# SPI CLOCK
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.23 [get_clocks spi_sclk]

set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional operation holds the test controls low: the clock muxes pass the
# functional clocks, the resets come from their synchronizers and every flop
# takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# SAMPLE BUS
set smp_inputs [get_ports {smp_i[*] smp_q[*] smp_frame smp_desc}]
set_input_delay -clock smp_clk -max 5.5 $smp_inputs
set_input_delay -clock smp_clk -min 1.0 $smp_inputs

# OUTPUT BUS
set out_outputs [get_ports {out_data[*] out_frame}]
set_output_delay -clock out_clk -max 6.2 $out_outputs
set_output_delay -clock out_clk -min 0.0 $out_outputs

# SPI
set_input_delay -clock spi_sclk -max 18.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# TEST AND BIST PINS
# The scan inputs are static here, so the whole period is inside the chip.
set_input_delay -clock core_clk -max 0.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]

# bist_done and bist_fail are status levels that the tester reads without
# reference to core_clk once the engines stop, and scan_out carries data only
# in test mode. Nothing samples these pins on a core_clk edge, so they have no
# output delay, and each is bounded to one core period from its register.
set_max_delay 7.692 -ignore_clock_latency -to [get_ports {scan_out[*] bist_done bist_fail}]

# RESETS
# Both pad resets only clear and release synchronizers, so each is bounded to
# one core period instead of being timed against a clock, and its release is
# left to the synchronizers.
# The bound counts from the pad, so the resets arrive there with no clock
# latency.
set_input_delay -clock core_clk 0.0 [get_ports {core_rst_n smp_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n}]

# CROSSINGS
# smp_clk and spi_sclk run apart from core_clk. Every path between them goes
# through a synchronizer, a Gray-coded FIFO pointer, or FIFO and holding
# registers that stay still while the pointer or toggle that guards them
# crosses. Each is bounded to one core period, and has no hold check.
foreach {from to} {smp_clk core_clk core_clk smp_clk spi_sclk core_clk core_clk spi_sclk} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
