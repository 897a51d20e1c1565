# Timing view of a routed level at one corner

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)
source $::env(PROJECT_ROOT)/scripts/handoff_corner.tcl
read_spef [handoff_corner_spef $::env(HANDOFF_SPEF) $corner]
puts "handoff: $level $corner: read [file tail $::env(HANDOFF_SPEF)]"

# Read the mode's constraints without port drivers, loads and derates
# The timing model would count a driver into every input arc and a load into every output table, and the level
# that reads the model derates its arcs itself.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]

# Leave source latency to the level above
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner $::env(HANDOFF_OUT)/${level}_$corner.lib
puts "handoff: $level $corner: wrote ${level}_$corner.lib"
