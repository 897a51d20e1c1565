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
keep_reset_trunks 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0 -max_buffer_percent 10
keep_reset_trunks 0

# Hold margin on the paths between the two clock domains with SHIFT_CROSSING_HOLD_MARGIN. At the top, clk_scan reaches
# the partition's clk_core and clk_dec pins through two trees that part at the top's clk_scan input, so the flat
# check adds those trees' 5% derates and the pins' offset, which the partition's constraints cannot see: flat shift
# hold missed by 0.393 ns at slow on top-eco-groups-1 and by 0.551 ns on rebuild-6, from clk_core registers into
# clk_dec registers inside the partitions.
if {[info exists ::env(SHIFT_CROSSING_HOLD_MARGIN)]} {
    set core_registers [domain_registers clk_core]
    set dec_registers [domain_registers clk_dec]
    puts "hold: [llength $core_registers] clk_core and [llength $dec_registers] clk_dec registers"
    foreach {from to} [list $core_registers $dec_registers $dec_registers $core_registers] {
        insert_hold_delays shift_cross $::env(SHIFT_CROSSING_HOLD_MARGIN) sg13g2_dlygate4sd3_1 2 1.5 $from $to
    }
    detailed_placement
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts_shift
write_stage 6_cts
