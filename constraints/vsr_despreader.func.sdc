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
# The outputs drive the top's nets, which measure up to 0.63 pF at the slow corner (top-signoff-2), so their drivers
# are sized for that load.
set_load 0.650 [all_outputs]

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

# Scan ports, chain 0 on the core clock and chain 1 on the decoder clock
set_input_delay {*}$core_clock -max 4.0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_clock -max 4.0 [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$dec_clock -max 4.0 [get_ports {scan_in[1]}]
set_input_delay {*}$dec_clock -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$dec_clock -max 4.0 [get_ports {scan_out[1]}]
set_output_delay {*}$dec_clock -min 0.0 [get_ports {scan_out[1]}]

# Resets
# The top releases each reset through its own synchronizer next to the partitions, so both are timed as inputs
# of their clocks. Their budgets leave most of the cycle to the buffer trees that spread them.
set_input_delay {*}$core_clock -max 2.0 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$dec_clock -max 2.0 [get_ports rst_dec_n]
set_input_delay {*}$dec_clock -min 0.0 [get_ports rst_dec_n]
# Each reset also reaches the other domain's written-check synchronizer, bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_dec_n] -to [get_clocks clk_core] 8.333
# That crossing's hold is covered by the synchronizer.
set_false_path -hold -from [get_ports rst_dec_n] -to [get_clocks clk_core]
# The core reset's crossing into the decoder domain, bounded likewise.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_dec] 8.333
# Its hold is covered by the synchronizer too.
set_false_path -hold -from [get_ports rst_core_n] -to [get_clocks clk_dec]

# clk_core and clk_dec are asynchronous. Crossings go through synchronizers, so their skew is bounded by one core period instead.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dec] 8.333
# Core to decoder crossing hold is covered by the synchronizer, not by timing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dec]
# Decoder to core crossings, bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_dec] -to [get_clocks clk_core] 8.333
# Decoder to core crossing hold is covered by the synchronizer.
set_false_path -hold -from [get_clocks clk_dec] -to [get_clocks clk_core]
