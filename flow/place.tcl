# Placement

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/stitch.tcl
read_stage 4_pdn
set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER)
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# Place globally
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Stitch the scan chains by location
connect_scan_enable
source $::env(PROJECT_ROOT)/flow/chains_$::env(LEVEL).tcl
check_stitched

# Buffer every signal port, so that no port meets logic directly
# The scan clock is held low by case analysis in func, and buffer_ports and repair_design leave such a net alone:
# unbuffered, it reached the top's three clock muxes at 5.6 to 6.0 ns of slew (top-grt-3). It is freed for both.
set scan_clock [get_ports -quiet clk_scan]
if {[llength $scan_clock] > 0} {
    unset_case_analysis $scan_clock
}
# The decoder ports' buffers go to the row between the south core edge and the partitions (flow/floorplan_vsr_top.tcl).
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Rebuild the reset synchronizers' distribution as placed trees
# repair_design alone strung the core reset to 5,000 pins through chains of small buffers, 8.7 ns long, and recovery
# at the boundary registers missed by 1.3 ns (top-signoff-2).
if {[info exists ::env(RESET_TREE_SOURCES)]} {
    source $::env(PROJECT_ROOT)/flow/reset_tree.tcl
    reset_trees $::env(RESET_TREE_SOURCES)
}

# Repair electrical rules and setup
estimate_parasitics -placement
# Free test_mode while repairing, so that its net to the clock gates and bypass muxes is buffered too.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
if {[llength $scan_clock] > 0} {
    set_case_analysis 0 $scan_clock
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp

# Remove chains of repair buffers
# repair_timing can string dozens of rebuffer cells along a side path and then fail on it. Only buffers driven by
# another rebuffer cell are named, because remove_buffers with no names strips every buffer.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match *rebuffer* [[$driver getInst] getName]]} {
                lappend chained [$inst getName]
            }
        }
    }
}
puts "place: [llength $chained] chained repair buffers"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -skip_buffering
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every cell reaches both supplies
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Report timing at the slow corner
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/report.tcl
report_stage 5_place

write_stage 5_place
