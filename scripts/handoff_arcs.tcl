# Boundary timing of a level, flat or through its Liberty

set side $::env(ARCS_SIDE)
set corner $::env(ARCS_CORNER)
set top $::env(ARCS_TOP)

proc say {text} {
    puts "arcs: $::side $::corner: $text"
}

# Refuse a missing input before reading anything
foreach path [concat $::env(ARCS_LIBS) $::env(ARCS_NETLISTS) [list $::env(ARCS_SDC)]] {
    if {![file readable $path]} {
        error "arcs: $side $corner: $path can't be read"
    }
}
source $::env(PROJECT_ROOT)/scripts/handoff_corner.tcl
foreach {instance path} $::env(ARCS_SPEF) {
    if {![file readable $path]} {
        error "arcs: $side $corner: parasitics $path can't be read"
    }
    handoff_corner_spef $path $corner
}

# Read the cells, then the netlists
foreach library $::env(ARCS_LIBS) {
    read_liberty $library
}
foreach netlist $::env(ARCS_NETLISTS) {
    read_verilog $netlist
}
link_design -no_black_boxes $top
say "linked $top from [llength $::env(ARCS_NETLISTS)] netlists"

# Refuse leaf cells without a timing view
set unbound 0
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
        incr unbound
        say "no timing view for [get_full_name $cell] ([get_property $cell ref_name])"
    }
}
if {$unbound} {
    error "arcs: $side $corner: $unbound cells have no timing view"
}

# Read each level's parasitics once
foreach {instance path} $::env(ARCS_SPEF) {
    if {$instance eq "-"} {
        read_spef $path
        say "read parasitics $path"
    } else {
        read_spef -path $instance $path
        say "read parasitics $path for $instance"
    }
}

# Take the mode's clocks on both sides, and its case analysis and false paths on the flat side
# The timing model was written under the mode's case analysis and leaves out the arcs that a false path covers, so
# flat timing must drop the same paths. A model arc that flat timing then lacks is a fault of the model.
set source [open $::env(ARCS_SDC)]
set taken {create_clock 0 set_case_analysis 0 set_false_path 0}
foreach line [split [read $source] "\n"] {
    set command [lindex [split $line] 0]
    if {![dict exists $taken $command]} continue
    if {$side eq "model" && $command ne "create_clock"} continue
    eval $line
    dict incr taken $command
}
close $source
say "took from $::env(ARCS_SDC): $taken"

# Time every boundary alike on both sides
# Clocks are ideal at the ports and inputs switch at the clock edge with no slew, as in the timing model. Every clock
# is asynchronous to the others, so each figure belongs to one clock.
set clocks {}
set groups {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
    lappend groups -group $clock
}
set_propagated_clock [all_clocks]
if {[llength $clocks] > 1} {
    set_clock_groups -asynchronous {*}$groups
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
        lappend data_inputs $port
    }
}
set_input_transition 0 [all_inputs]
set_load $::env(ARCS_LOAD) [all_outputs]
foreach clock $clocks {
    set_input_delay 0 -clock $clock -add_delay $data_inputs
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Write the worst path of each port, clock and data edge
# An input gives its setup and hold requirement (period less setup slack, and hold slack negated), an output its
# latest and earliest arrival. Each data edge is written apart: with the worse edge alone, a setup requirement raised
# by 100 ps on the rising data edge of dec_enc_wr_en passed unseen, since its falling edge needed more (0.836 against
# 0.732 ns at slow, handoff-5).
set out [open $::env(ARCS_OUT) w]
set count 0
foreach port $data_inputs {
    set name [get_full_name $port]
    foreach clock $clocks {
        set period [get_property [get_clocks $clock] period]
        foreach {check delay} {setup max hold min} {
            foreach edge {rise fall} {
                set paths [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay \
                    -group_path_count 1]
                if {![llength $paths]} continue
                set slack [get_property [lindex $paths 0] slack]
                set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
                puts $out [format "input %s %s %s_%s %.4f" $name $clock $check $edge $value]
                incr count
            }
        }
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach clock $clocks {
        set period [get_property [get_clocks $clock] period]
        foreach delay {max min} {
            foreach edge {rise fall} {
                set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay \
                    -group_path_count 1]
                if {![llength $paths]} continue
                set slack [get_property [lindex $paths 0] slack]
                set value [expr {$delay eq "max" ? $period - $slack : $slack}]
                puts $out [format "output %s %s %s_%s %.4f" $name $clock $delay $edge $value]
                incr count
            }
        }
    }
}

# Write each clock's earliest and latest arrival at the level's sinks
# The model carries these figures as its clock tree path arcs, which the comparison reads from the Liberty itself.
if {$side eq "flat"} {
    sta::redirect_string_begin
    report_clock_latency -digits 4
    set text [sta::redirect_string_end]
    set clock ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} continue
        if {[regexp {^(rise|fall) -> } $line -> edge]} continue
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
            puts $out [format "latency %s %s min %.4f" $clock $edge $early]
            puts $out [format "latency %s %s max %.4f" $clock $edge $late]
            incr count 2
        }
    }
}
close $out
say "wrote $count figures to $::env(ARCS_OUT)"
