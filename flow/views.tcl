# Abstract and timing views of a placed level

source $::env(PROJECT_ROOT)/flow/setup.tcl
set corner $::env(VIEW_CORNER)
set views $::env(LEVEL_DIR)/views
read_db $::env(LEVEL_DIR)/5_place.odb

# Drop the port driver and the derates from the constraints
# write_timing_model would count the driver into every arc, so the top would see slower inputs than the partition has.
# The top derates the model's arcs itself, so they are written underated.
set source [open $::env(FUNC_SDC)]
set text [read $source]
close $source
set filtered [open $views/$::env(LEVEL).view.sdc w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" $line] && ![string match "set_timing_derate *" $line]} {
        puts $filtered $line
    }
}
close $filtered
read_sdc $views/$::env(LEVEL).view.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Leave source latency to the top
set_clock_latency -source 0 [all_clocks]

# Write one corner's timing view, then the abstract once
write_timing_model -scene $corner -library_name $::env(LEVEL)_$corner $views/$::env(LEVEL)_$corner.lib
puts "views: wrote $::env(LEVEL)_$corner.lib"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
    puts "views: wrote $::env(LEVEL).lef"
}
