source /opt/signoff/sdc.tcl

# TEST CLOCK
# Scan shift and capture run every domain on core_clk through the test clock
# muxes.
set period 40.0
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# The output clock mux also passes core_clk, so out_clk forwards it.
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup 0.23 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Test mode holds test_mode high: the clock muxes select core_clk and the
# resets come straight from their pads. scan_en stays free, so that both the
# shift paths and the capture paths are timed, the capture paths between the
# functional domains included, which now share core_clk. bist_en stays free
# too and is timed as a tester input.
set_case_analysis 1 [get_ports test_mode]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
# The tester times every pin against core_clk at the pin. It changes the
# inputs in the middle of the shift cycle, from 40% to 60% of the period after
# the rising edge, and samples the outputs 60% of the period before the next
# one.
set inputs [get_ports {smp_i[*] smp_q[*] smp_frame smp_desc spi_mosi spi_cs_n scan_in[*] scan_en bist_en}]
set_input_delay -clock core_clk -max [expr {0.60 * $period}] $inputs
set_input_delay -clock core_clk -min [expr {0.40 * $period}] $inputs
set outputs [get_ports {out_data[*] out_frame spi_miso scan_out[*] bist_done bist_fail}]
set_output_delay -clock core_clk -max [expr {0.60 * $period}] $outputs
set_output_delay -clock core_clk -min 0.0 $outputs

# RESETS
# The pad resets reach every flop directly in test mode, through the reset
# tree that the synchronizers drive in functional operation. The tester holds
# them inactive through shift and capture and changes them only between test
# cycles, so there is no hold check. The bound stays the specification's
# longest crossing delay of 7.692 ns in every mode.
# The bound counts from the pad, so the resets arrive there with no clock
# latency.
set_input_delay -clock core_clk 0.0 [get_ports {core_rst_n smp_rst_n}]
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n}]

# Each partition takes 60% of that bound from its core_rst_n pin to its flops,
# which its timing view does not carry, so the top keeps 40% up to that pin.
set_max_delay 3.077 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_demod*/core_rst_n}]
