# Burst receiver top level, scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock
create_clock -name clk_scan -period 40.000 [get_ports clk_scan]
set_clock_uncertainty -setup 0.50 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Test mode makes the clock muxes select clk_scan and opens the root clock gates.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset high while shifting.
set_case_analysis 1 [get_ports {rst_core_n rst_smp_n rst_dec_n}]
# The tester holds the functional clocks low while shifting, and the clock muxes do not select them.
set_case_analysis 0 [get_ports {clk_core clk_smp clk_dec}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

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
set smp_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set link_inputs [get_ports {desc_in_valid desc_in_data[*] desc_out_ready}]
set link_outputs [get_ports {desc_in_ready desc_out_valid desc_out_data[*]}]
set dec_inputs [get_ports {dec*_sym_rd_en dec*_sym_rd_addr[*] dec*_enc_wr_en dec*_enc_wr_addr[*] dec*_enc_wr_data[*]}]
set dec_outputs [get_ports {dec*_sym_rd_data[*]}]
set_input_delay {*}$scan_clock -max 14.0 $smp_inputs
set_input_delay {*}$scan_clock -min 0.0 $smp_inputs
set_input_delay {*}$scan_clock -max 3.7 $link_inputs
set_input_delay {*}$scan_clock -min 0.0 $link_inputs
set_output_delay {*}$scan_clock -max 3.7 $link_outputs
set_output_delay {*}$scan_clock -min 0.0 $link_outputs
set_input_delay {*}$scan_clock -max 5.0 $dec_inputs
set_input_delay {*}$scan_clock -min 0.0 $dec_inputs
set_output_delay {*}$scan_clock -max 4.5 $dec_outputs
set_output_delay {*}$scan_clock -min 0.0 $dec_outputs
