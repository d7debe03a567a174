source /opt/signoff/sdc.tcl

# CORE CLOCK
set period 7.692
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional operation holds the clock gates' test enable low, as the test controls are static outside test.
set_case_analysis 0 [get_ports test_mode]

# PORT LOADS
# Inputs come from the spine's buffers, and outputs drive about 150 um of spine wire and one buffer.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
# Every port but the packer's is registered inside the partition. A plain registered port leaves 60% of the
# period outside.
set outside [at_mean_arrival core_clk]
set plain_in [expr {0.60 * $period}]
set plain_out [expr {0.60 * $period}]
set hold_in 0.30

# Sample and descriptor buses from the top's registers
set_input_delay {*}$outside -max $plain_in [get_ports {smp_* dsc_valid dsc_chan dsc_modem* dsc_start* dsc_length*
    dsc_mod* dsc_profile* dsc_tag* dsc_step* dsc_plen* dsc_seed* dsc_late dsc_abort}]
set_input_delay {*}$outside -min $hold_in [get_ports {smp_* dsc_valid dsc_chan dsc_modem* dsc_start* dsc_length*
    dsc_mod* dsc_profile* dsc_tag* dsc_step* dsc_plen* dsc_seed* dsc_late dsc_abort}]

# The scheduler decides its next release from dsc_ready and dsc_done, so these leave it 70%.
set_output_delay {*}$outside -max [expr {0.70 * $period}] [get_ports {dsc_ready* dsc_done*}]
set_output_delay {*}$outside -min 0.0 [get_ports {dsc_ready* dsc_done*}]

# Preamble lookup: the top selects prm_sym from its profile registers in the cycle after prm_addr, so prm_addr
# leaves 75% for that selection and prm_sym comes straight from the top's register.
set_output_delay {*}$outside -max [expr {0.75 * $period}] [get_ports prm_addr*]
set_output_delay {*}$outside -min 0.0 [get_ports prm_addr*]
set_input_delay {*}$outside -max $plain_in [get_ports prm_sym*]
set_input_delay {*}$outside -min $hold_in [get_ports prm_sym*]

# Result packer: it stands at the top beside the partition and takes the bits, tags and status words straight
# from registers here, so they leave 35% of the period outside for the spine's wire and its shift and selection. Its stall and busy flag
# come from its registers through a compare, and its status-sent answer through its port arbitration; they reach
# the logic here without a register.
set packer_out [get_ports {pk_bit_valid pk_bit_chan pk_bit_data* pk_bit_count* pk_bit_last pk_bit_err2* pk_burst_*
    pk_tag* pk_status_req* pk_status_flagged* pk_status_word*}]
set_output_delay {*}$outside -max [expr {0.35 * $period}] $packer_out
set_output_delay {*}$outside -min 0.0 $packer_out
set_input_delay {*}$outside -max [expr {0.30 * $period}] [get_ports {pk_bit_stall* pk_busy}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports pk_status_sent*]
set_input_delay {*}$outside -min $hold_in [get_ports {pk_bit_stall* pk_busy pk_status_sent*}]

# Register bus: the read data passes the top's read multiplexer, so cfg_ack and cfg_rdata leave 70%.
set_input_delay {*}$outside -max $plain_in [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min $hold_in [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max [expr {0.70 * $period}] [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_ack cfg_rdata*}]

# BIST and test ports
set_input_delay {*}$outside -max $plain_in [get_ports {bist_start test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min $hold_in [get_ports {bist_start test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max $plain_out [get_ports {bist_done bist_fail scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_done bist_fail scan_out*}]

# RESET
set_input_delay {*}$outside -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# core_rst_n only clears and releases the partition's own reset synchronizer, so it is bounded to one period
# instead of being timed against the clock, and its removal is left to that synchronizer.
set_max_delay $period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
