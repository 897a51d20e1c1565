# Despreader partition, scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock
# The top's clock muxes deliver clk_scan to both clock ports in shift mode, so one clock is created on both.
create_clock -name clk_scan -period 40.000 [get_ports {clk_core clk_dec}]
set_clock_uncertainty -setup 0.50 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Test mode selects the reset bypass and the open clock gates.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the core reset high while shifting.
set_case_analysis 1 [get_ports rst_core_n]
# The tester holds the decoder reset high while shifting.
set_case_analysis 1 [get_ports rst_dec_n]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
# Sized for the top's nets, as in the functional constraints
set_load 0.650 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan chains
set scan_clock [at_mean_arrival clk_scan]
set_input_delay {*}$scan_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]

# Functional ports keep their budgets against the scan clock
set core_inputs [get_ports {win_rd_bank[*] win_rd_data[*] job_*}]
set core_outputs [get_ports {win_rd_valid win_rd_addr[*] rep_* sts_*}]
set dec_inputs [get_ports {dec_sym_rd_en dec_sym_rd_addr[*] dec_enc_wr_en dec_enc_wr_addr[*] dec_enc_wr_data[*]}]
set dec_outputs [get_ports {dec_sym_rd_data[*]}]
set_input_delay {*}$scan_clock -max 4.0 $core_inputs
set_input_delay {*}$scan_clock -min 0.0 $core_inputs
set_output_delay {*}$scan_clock -max 4.0 $core_outputs
set_output_delay {*}$scan_clock -min 0.0 $core_outputs
set_input_delay {*}$scan_clock -max 5.0 $dec_inputs
# In shift the top launches the decoder inputs at its own registers' mean, and the decoder pin, balanced for func,
# reaches the partition later than that mean less the partition's insertion: the inputs missed hold at the top by
# 0.690 ns at slow and 0.262 ns at fast (top-route-6). The partition therefore holds them against a launch 0.7 ns
# ahead of its own mean. The fast corner sets the delay that the repair adds, and the same cells give about two and
# a half times as much at slow. A budget of 1.8 ns added 6.5 ns at slow, 3.4 ns more than the func setup of these
# inputs allows (despreader-route-10, first build).
set_input_delay {*}$scan_clock -min -0.7 $dec_inputs
set_output_delay {*}$scan_clock -max 4.5 $dec_outputs
set_output_delay {*}$scan_clock -min 0.0 $dec_outputs
