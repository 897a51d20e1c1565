# Despreader partition, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Decoder clock
create_clock -name clk_dec -period 10.000 [get_ports clk_dec]
set_clock_uncertainty -setup 0.30 [get_clocks clk_dec]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dec]

# Scan shift and the test bypasses are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Top interface on clk_core, registered on both sides
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {win_rd_bank[*] win_rd_data[*] job_*}]
set core_outputs [get_ports {win_rd_valid win_rd_addr[*] rep_* sts_*}]
set_input_delay {*}$core_clock -max 4.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 4.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Decoder interface on clk_dec
set dec_clock [at_mean_arrival clk_dec]
set dec_inputs [get_ports {dec_sym_rd_en dec_sym_rd_addr[*] dec_enc_wr_en dec_enc_wr_addr[*] dec_enc_wr_data[*]}]
set dec_outputs [get_ports {dec_sym_rd_data[*]}]
set_input_delay {*}$dec_clock -max 5.0 $dec_inputs
set_input_delay {*}$dec_clock -min 0.0 $dec_inputs
set_output_delay {*}$dec_clock -max 4.5 $dec_outputs
set_output_delay {*}$dec_clock -min 0.0 $dec_outputs

# Scan ports
set_input_delay {*}$core_clock -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Resets
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$dec_clock 0.0 [get_ports rst_dec_n]
# Resets are asserted asynchronously and released through synchronizers inside the partition.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 8.333
# The reset bound replaces hold, which has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports rst_core_n]
# Decoder reset, released through its own synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports rst_dec_n] 10.000
# Decoder reset hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports rst_dec_n]

# clk_core and clk_dec are asynchronous. Crossings go through synchronizers, so their skew is bounded by one core period instead.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dec] 8.333
# Core to decoder crossing hold is covered by the synchronizer, not by timing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dec]
# Decoder to core crossings, bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_dec] -to [get_clocks clk_core] 8.333
# Decoder to core crossing hold is covered by the synchronizer.
set_false_path -hold -from [get_clocks clk_dec] -to [get_clocks clk_core]
