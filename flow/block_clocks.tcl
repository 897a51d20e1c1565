# Register clock arrival behind a routed level's clock ports, for the level above it
#
# The top's ECO times its core-clock port budgets from the mean clock arrival over every core register of the chip,
# the partitions' included (flow/link_budget.tcl), and needs for that each clock's register count and mean insertion
# behind the partition's own clock pin. This session reads the level's constraints without port drivers, loads and
# derates (written by flow/views.tcl) and its routed parasitics at each corner, with no source latency, so that the
# figures count from the pin as the top's tree reaches it. Registers and their means are those of the project's port
# budgets (at_mean_arrival): clock gates and SRAM clock pins are left out.

source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/corner_rc.tcl
set views $::env(LEVEL_DIR)/views
read_db $::env(LEVEL_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $views/$::env(LEVEL).view.sdc
set_propagated_clock [all_clocks]
read_corner_spefs $::env(LEVEL_DIR)/final.spef
set_clock_latency -source 0 [all_clocks]

set lines {}
foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        error "block_clocks: $name reaches no register, or is not propagated"
    }
    foreach corner $::env(CORNERS) {
        if {![dict exists $means $corner]} {
            error "block_clocks: no arrival of $name at corner $corner"
        }
        lappend lines [format "%s %s registers %d insertion_mean %.4f" $name $corner [dict size $pins] \
            [sta::time_sta_ui [dict get $means $corner]]]
    }
}
set out [open $views/$::env(LEVEL).clocks.txt.tmp w]
puts $out "# Register clock arrival behind each clock pin of $::env(LEVEL), in ns (flow/block_clocks.tcl)"
foreach line $lines {
    puts $out $line
    puts "block_clocks: $line"
}
close $out
file rename -force $views/$::env(LEVEL).clocks.txt.tmp $views/$::env(LEVEL).clocks.txt
