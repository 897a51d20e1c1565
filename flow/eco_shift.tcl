# Shift-mode hold endpoints on the routed wires, for the timing ECO
#
# The ECO repairs in a session on the func constraints, and in shift mode the port budgets count from clk_scan's
# mean arrival, not clk_core's. On top-route-8's routed top, sign-off read shift hold -0.045 to -0.069 ns from
# desc_in_data[4] into u_control/u_ingress/packet[4], which passed in func. This session reads the shift constraints
# on the routed stage's parasitics (written by flow/extract.tcl) and lists each endpoint below ECO_SHIFT_HOLD_MARGIN,
# with its slack, for flow/eco.tcl to put delay cells in front of. It runs once for each corner, with that corner
# alone loaded, as sign-off times them: the port budgets count from the register nearest the clock's mean arrival,
# which a session of two corners picks differently. In one session with the slow and fast corners the path above read
# over 0.1 ns of slack.

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/report.tcl
set stage $::env(EXTRACT_STAGE)
read_db $::env(LEVEL_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/rc.tcl
read_corner_spefs $::env(LEVEL_DIR)/$stage.spef
# The top's decoder inputs are left out, as in every hold repair of the flow (flow/grt.tcl)
if {$::env(LEVEL) eq "vsr_top"} {
    set_false_path -hold -from [get_ports -filter "direction == input" dec*]
}

set margin $::env(ECO_SHIFT_HOLD_MARGIN)
set corner $::env(CORNERS)
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $margin]
set list_file $::env(LEVEL_DIR)/reports/$::env(ECO_OUTPUT)_shift_hold.$corner.txt
file mkdir [file dirname $list_file]
set out [open $list_file.tmp w]
puts $out "# Shift-mode hold endpoints below $margin ns at the $corner corner on $stage's parasitics: pin slack"
foreach path $paths {
    set pin [get_property $path endpoint]
    puts $out "[get_full_name $pin] [format %.4f [get_property $path slack]]"
}
close $out
file rename -force $list_file.tmp $list_file
puts "eco_shift: [llength $paths] shift-mode hold endpoints below $margin ns at $corner, listed in [file tail $list_file]"
