# Abstract and timing views of a routed level

source $::env(PROJECT_ROOT)/flow/setup.tcl
set corner $::env(VIEW_CORNER)
set views $::env(LEVEL_DIR)/views
read_db $::env(LEVEL_DIR)/final.odb
set ::clock_tree_built 1

# Drop the port drivers, loads and derates from the constraints
# write_timing_model would count a driver or a load into every arc, where the top supplies its own. The top derates
# the model's arcs itself, so they are written underated.
set source [open $::env(FUNC_SDC)]
set text [read $source]
close $source
set filtered [open $views/$::env(LEVEL).view.sdc w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" $line] && ![string match "set_load *" $line] \
        && ![string match "set_timing_derate *" $line]} {
        puts $filtered $line
    }
}
close $filtered
read_sdc $views/$::env(LEVEL).view.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Read the extraction back before writing the model
# extract_parasitics does not annotate the timer: views written straight after it carried no wire load, and put the
# partition's clk_core insertion at 1.76 ns latest where its routed parasitics give 2.51 ns (despreader-route-4).
write_spef $views/$::env(LEVEL)_$corner.spef
# The view's corner reads it at that corner's capacitance scale, as sign-off does (flow/corner_rc.tcl).
source $::env(PROJECT_ROOT)/flow/corner_rc.tcl
read_corner_spefs $views/$::env(LEVEL)_$corner.spef

# Leave source latency to the top
set_clock_latency -source 0 [all_clocks]

# Write one corner's timing view, then the abstract once
write_timing_model -scene $corner -library_name $::env(LEVEL)_$corner $views/$::env(LEVEL)_$corner.lib
puts "views: wrote $::env(LEVEL)_$corner.lib"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
    puts "views: wrote $::env(LEVEL).lef"
}
