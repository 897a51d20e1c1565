# Constraints of a routed level with every reference resolved

set level $::env(HANDOFF_LEVEL)
set corners {}
foreach {corner libraries} $::env(HANDOFF_CORNER_LIBS) {
    lappend corners $corner
}
define_corners {*}$corners
foreach {corner libraries} $::env(HANDOFF_CORNER_LIBS) {
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}
read_db $::env(HANDOFF_DB)

# Read each corner's own parasitics
source $::env(PROJECT_ROOT)/scripts/handoff_corner.tcl
set spefs $::env(HANDOFF_CORNER_SPEFS)
foreach corner $corners {
    if {![dict exists $spefs $corner]} {
        error "handoff: $level: no parasitics for the $corner corner"
    }
    set spef [dict get $spefs $corner]
    read_spef -corner $corner [handoff_corner_spef $spef $corner]
    puts "handoff: $level $corner: read [file tail $spef]"
}

# Read the mode's constraints on the routed clock trees
# The port budgets count from the register nearest the clock's mean arrival at every corner. Writing them back
# names that register, so the file needs nothing outside itself.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
puts "handoff: $level: wrote [file tail $::env(HANDOFF_OUT)] from [file tail $::env(HANDOFF_SDC)] at corners [join $corners {, }]"
