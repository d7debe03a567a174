source /opt/signoff/sdc.tcl

# SHIFT CLOCK
set period 40.0
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Test mode holds test_mode high, so the clock gates pass the clock and the resets come straight from core_rst_n.
# scan_en is left free, so that shift (scan inputs) and capture (functional inputs) are both timed at the test period.
set_case_analysis 1 [get_ports test_mode]

# PORT LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
# In shift every port keeps the 60% outside that a plain registered port has in functional operation.
set outside [at_mean_arrival core_clk]
set inputs [delete_from_list [all_inputs] [get_ports {core_clk core_rst_n}]]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $inputs
set_input_delay {*}$outside -min 0.30 $inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# RESET
set_input_delay {*}$outside -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# In test mode core_rst_n reaches every flop's reset through the bypass multiplexer. It stays inactive through
# shift and capture, so it is bounded without a hold check. From the chip's pad to every flop the bound is one
# functional period, of which the partition takes 60% and the top the rest.
set_max_delay 4.615 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
