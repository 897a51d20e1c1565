# Burst receiver top level, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Sample clock
create_clock -name clk_smp -period 32.552 [get_ports clk_smp]
set_clock_uncertainty -setup 1.00 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# Decoder clock
create_clock -name clk_dec -period 10.000 [get_ports clk_dec]
set_clock_uncertainty -setup 0.30 [get_clocks clk_dec]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dec]

# Test mode low makes the clock muxes pass the functional clocks and turns off the reset bypasses.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is held low outside scan test, and the clock muxes do not select it.
set_case_analysis 0 [get_ports clk_scan]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Samples, west edge
set smp_clock [at_mean_arrival clk_smp]
set smp_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$smp_clock -max 14.0 $smp_inputs
set_input_delay {*}$smp_clock -min 0.0 $smp_inputs

# Descriptor link, north edge
set core_clock [at_mean_arrival clk_core]
set link_inputs [get_ports {desc_in_valid desc_in_data[*] desc_out_ready}]
set link_outputs [get_ports {desc_in_ready desc_out_valid desc_out_data[*]}]
set_input_delay {*}$core_clock -max 3.7 $link_inputs
set_input_delay {*}$core_clock -min 0.0 $link_inputs
set_output_delay {*}$core_clock -max 3.7 $link_outputs
set_output_delay {*}$core_clock -min 0.0 $link_outputs

# Decoder ports, south edge
set dec_clock [at_mean_arrival clk_dec]
set dec_inputs [get_ports {dec*_sym_rd_en dec*_sym_rd_addr[*] dec*_enc_wr_en dec*_enc_wr_addr[*] dec*_enc_wr_data[*]}]
set dec_outputs [get_ports {dec*_sym_rd_data[*]}]
set_input_delay {*}$dec_clock -max 5.0 $dec_inputs
set_input_delay {*}$dec_clock -min 0.0 $dec_inputs
set_output_delay {*}$dec_clock -max 4.5 $dec_outputs
set_output_delay {*}$dec_clock -min 0.0 $dec_outputs

# Scan ports, east edge
# The tester holds the scan inputs low in functional operation. With scan_en low they reach only scan-mux inputs that
# are not selected, but a partition's timing view keeps its scan-in setup check whatever its scan enable, so a timed
# scan input would be checked against a partition's scan flop across the die in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The chains' last registers capture functional data in this mode, so the scan outputs toggle: a short budget leaves
# the long wires from the partitions to the east edge most of the cycle.
set_output_delay {*}$core_clock -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Resets
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$smp_clock 0.0 [get_ports rst_smp_n]
set_input_delay {*}$dec_clock 0.0 [get_ports rst_dec_n]
# Resets are asserted asynchronously and released through a synchronizer in their own domain.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 8.333
# Core reset hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports rst_core_n]
# Sample reset, released through its own synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports rst_smp_n] 32.552
# Sample reset hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports rst_smp_n]
# Decoder reset, released through its own synchronizer (u_clock_reset/u_dec_reset).
set_max_delay -ignore_clock_latency -from [get_ports rst_dec_n] 10.000
# Decoder reset hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports rst_dec_n]

# clk_smp is asynchronous to clk_core. The sample FIFO pointers cross in Gray code, so their skew is bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core] 8.333
# Sample to core crossing hold is covered by the synchronizers.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
# The read pointer returns to the sample domain in Gray code, bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp] 8.333
# Core to sample crossing hold is covered by the synchronizers.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# clk_dec is asynchronous to clk_core. The partitions' reset and ring crossings are bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dec] 8.333
# Core to decoder crossing hold is covered by the synchronizers.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dec]
# Decoder to core crossings, bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_dec] -to [get_clocks clk_core] 8.333
# Decoder to core crossing hold is covered by the synchronizers.
set_false_path -hold -from [get_clocks clk_dec] -to [get_clocks clk_core]
