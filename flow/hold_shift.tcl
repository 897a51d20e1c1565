# Shift-mode hold repair on the tree

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
source $::env(PROJECT_ROOT)/flow/hold.tcl
read_db $::env(LEVEL_DIR)/6_cts.odb
set ::clock_tree_built 1

# The stages repair on the func constraints. In shift mode both clock ports carry clk_scan, so the paths between the
# core and decoder domains are timed for hold on one clock there, and nothing else repairs them: a synchronizer's
# first stage missed shift hold by 22 ps at sign-off (despreader-route-8). This session reads the shift constraints
# alone and repairs their hold, with shift setup (a 40 ns period) as the only bound.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/rc.tcl
estimate_parasitics -placement
report_stage 6_cts_shift_before

# Leave the top's decoder inputs out, as the func repairs do (flow/grt.tcl)
if {$::env(LEVEL) eq "vsr_top"} {
    set_false_path -hold -from [get_ports -filter "direction == input" dec*]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0 -max_buffer_percent 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts_shift
write_stage 6_cts
