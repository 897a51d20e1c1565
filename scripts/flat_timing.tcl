# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions $::env(FLAT_PARTITIONS)
set with_spef [expr {$::env(FLAT_SPEF) eq "yes"}]
set tree_built [expr {$::env(FLAT_TREE_BUILT) eq "1"}]
set failures {}

proc say {text} {
    puts "flat: $::mode $::corner: $text"
}

proc miss {text} {
    lappend ::failures $text
    say "MISS $text"
}

proc require_file {path what} {
    if {![file readable $path]} {
        error "flat: $::mode $::corner: $what $path can't be read"
    }
}

# Find the views of this corner
# The SRAMs have no -40 C view, so their -55 C view serves the fast corner.
set sram_corner [string map {_m40C _m55C} $corner]
set libraries [list $::env(FLAT_KIT_LIB)/sg13g2_stdcell_$corner.lib]
foreach macro $::env(FLAT_MACROS) {
    lappend libraries $::env(FLAT_SRAM_LIB)/${macro}_$sram_corner.lib
}
set top_spef [string map [list CORNER $corner] $::env(FLAT_TOP_SPEF)]
set part_spef [string map [list CORNER $corner] $::env(FLAT_PART_SPEF)]
foreach library $libraries {
    require_file $library "Liberty file"
}
require_file $::env(FLAT_TOP_NETLIST) "top netlist"
require_file $::env(FLAT_PART_NETLIST) "partition netlist"
require_file $::env(FLAT_SDC) "constraints"
if {$with_spef} {
    require_file $top_spef "top parasitics"
    require_file $part_spef "partition parasitics"
}

# Read the cells and both netlists
foreach library $libraries {
    read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
link_design -no_black_boxes vsr_top
say "linked vsr_top from $::env(FLAT_TOP_NETLIST) and $::env(FLAT_PART_NETLIST)"

# Refuse leaf cells without a timing view
set leaves 0
set unbound {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_property $cell liberty_cell] eq "NULL"} {
        lappend unbound "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
say "$leaves leaf cells"
if {[llength $unbound]} {
    error "flat: $mode $corner: [llength $unbound] cells have no timing view, for example [lindex $unbound 0]"
}

# Require every partition as a netlist with its own registers
set registers [all_registers]
foreach partition $partitions {
    set instance [get_cells -quiet $partition]
    if {$instance eq ""} {
        error "flat: $mode $corner: the top has no instance $partition"
    }
    if {![get_property $instance is_hierarchical]} {
        error "flat: $mode $corner: $partition is bound to a library cell, not to the partition's netlist"
    }
    set cells [llength [get_cells -quiet $partition/*]]
    set owned 0
    foreach register $registers {
        if {[string first $partition/ [get_full_name $register]] == 0} {
            incr owned
        }
    }
    say "$partition ([get_property $instance ref_name]) holds $cells cells, $owned registers"
    if {$cells == 0 || $owned == 0} {
        error "flat: $mode $corner: $partition holds no cells or no registers, so the partition was left as a black box"
    }
}

# Read the parasitics of every level, before the constraints
# Each file is read exactly once. In this OpenSTA a second read_spef before the next timing update adds its wire
# capacitance to the first, so the loads double. The SDC sets port loads before its first timing update, which
# at_mean_arrival starts, so no second read is needed for them.
if {$with_spef} {
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path $partition $part_spef
    }
    say "read $top_spef for the top and $part_spef for [llength $partitions] partitions"
} else {
    say "no parasitics read: wires count as zero"
}

# Read the mode's constraints
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$tree_built} {
    set_propagated_clock [all_clocks]
} else {
    say "clock tree taken as not built: clocks are ideal"
}

# Check that every loaded net is annotated
# Drivers without loads, such as unused SRAM read ports, carry no parasitics and are let through.
if {$with_spef} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set section ""
    set bare 0
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} continue
        if {![regexp {^( +)(\S+)$} $line -> indent name] || $section eq ""} {
            error "flat: $mode $corner: unread line in the annotation report: $line"
        }
        if {[string length $indent] > 1} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "flat: $mode $corner: the annotation report names $name, which is no pin"
        }
        set loads 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {[$other is_leaf] && [$other is_load]} {
                incr loads
            }
        }
        $connected finish
        if {$loads > 0 || $section eq "partially unannotated"} {
            incr bare
            if {$bare <= 10} {
                say "not annotated: $name ($section, $loads loads)"
            }
        }
    }
    if {$bare > 0} {
        error "flat: $mode $corner: $bare loaded nets have no parasitics"
    }
    say "every loaded net is annotated"
}

# Report the worst slack of each path group
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set figures {}
    set checks {setup max hold min}
    if {$group eq "asynchronous"} {
        set checks {recovery max removal min}
    }
    foreach {check delay} $checks {
        # Pass the group as a list, because a group name such as "path delay" holds a space.
        set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            lappend figures "$check none"
            if {$group in $clocks} {
                miss "$group has no $check paths"
            }
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
        lappend figures [format "%s %.3f at %s" $check $slack $endpoint]
        if {$slack < 0} {
            miss [format "%s %s slack %.3f ns at %s" $group $check $slack $endpoint]
        }
    }
    say "$group [join $figures {; }]"
}

# Measure the insertion delay of each clock at the registers
# sta counts the SRAM clock pins among the registers. They are clocked early on purpose, so they are left out here
# as the level's own tree report leaves them out.
set core_clock $::env(FLAT_CORE_CLOCK)
set arrivals [::clock_arrival::latencies $::env(FLAT_MACROS)]
foreach clock $clocks {
    if {![[sta::find_clock $clock] is_propagated] || ![dict exists $arrivals $clock]} {
        say "$clock ideal or stopped: no insertion delay"
        if {$clock eq $core_clock && $mode eq "func"} {
            miss "$clock insertion delay not measured, because the clock tree is not built or the clock is stopped"
        }
        continue
    }
    set times {}
    set by_level {}
    dict for {pin corners} [dict get $arrivals $clock] {
        set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
        lappend times $time
        set level top
        foreach partition $partitions {
            if {[string first $partition/ [get_full_name $pin]] == 0} {
                set level $partition
            }
        }
        dict lappend by_level $level $time
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set spread [expr {$high - $low}]
    say [format "%s registers %d insertion_mean %.3f min %.3f max %.3f spread %.3f" \
        $clock [llength $times] $mean $low $high $spread]
    dict for {level values} $by_level {
        say [format "%s %s registers %d insertion_mean %.3f min %.3f max %.3f" $clock $level [llength $values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    # Hold the core clock to the flat limits
    if {$clock eq $core_clock} {
        if {$high > $::env(FLAT_INSERTION_LIMIT)} {
            miss [format "%s insertion delay %.3f ns over %s ns" $clock $high $::env(FLAT_INSERTION_LIMIT)]
        }
        if {$spread > $::env(FLAT_SKEW_LIMIT)} {
            miss [format "%s spread %.3f ns over %s ns" $clock $spread $::env(FLAT_SKEW_LIMIT)]
        }
    }
}

# Give the verdict of this session
if {!$with_spef} {
    miss "no parasitics were read, so these figures are no sign-off result"
}
if {[llength $failures]} {
    say "FAIL, [llength $failures] misses"
    exit 1
}
say "PASS"
