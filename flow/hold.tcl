# Delay cells in front of the hold endpoints that the resizer leaves
#
# repair_timing -hold made no repair at the top's boundary registers on global-route parasitics (top-grt-3), although
# their paths have over 1.8 ns of setup slack. Each endpoint still below the margin at the fast corner gets one more
# delay cell per round, beside its cell (or its partition pin), as long as it has more setup slack at the slow corner
# than the reserve, which is to exceed a delay cell's slow delay (about 1 ns for sg13g2_dlygate4sd3_1). A port, or
# a pin on a net that must not be touched, is listed and left. Returns {inserted left}.
proc insert_hold_delays {prefix margin delay_cell rounds reserve {from {}} {to {}}} {
    set block [ord::get_db_block]
    set inserted 0
    set left {}
    set ends {}
    if {[llength $from] > 0} {
        lappend ends -from $from
    }
    if {[llength $to] > 0} {
        lappend ends -to $to
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max $margin {*}$ends]
        if {[llength $paths] == 0} break
        # The paths go stale once a cell is inserted, so their endpoints are read first
        set pins {}
        foreach path $paths {
            lappend pins [get_property $path endpoint]
        }
        set added 0
        foreach pin $pins {
            set name [get_full_name $pin]
            # The database escapes the brackets of generated names, so the pin is mapped, not looked up by name
            if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
                lappend left $name
                continue
            }
            set net [$iterm getNet]
            set setup [get_property $pin slack_max]
            if {$net eq "NULL" || [$net isDoNotTouch] || $setup < $reserve} {
                lappend left $name
                continue
            }
            set box [[$iterm getInst] getBBox]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set box [$iterm getBBox]
            }
            insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
                -location [list [microns [$box xMin]] [microns [$box yMin]]] \
                -buffer_name ${prefix}_${round}_$inserted -net_name ${prefix}_net_${round}_$inserted
            incr inserted
            incr added
        }
        puts "hold: round $round put $added delay cells in front of [llength $pins] endpoints below $margin ns"
        if {$added == 0} break
    }
    set left [lsort -unique $left]
    puts "hold: $inserted delay cells; [llength $left] endpoints left"
    foreach name [lrange $left 0 19] {
        puts "hold: left $name"
    }
    return [list $inserted $left]
}

# Keep the hold repairs off the reset trees' trunks with RESET_TRUNK_KEEP: every net that drives a buffer of a reset
# tree (flow/reset_tree.tcl) is marked do-not-touch while they run, so a removal path's delay goes on the leaf net of
# the registers that need it. In rebuild-6 one delay cell of 0.98 ns on the core reset's trunk delayed every branch,
# and the partitions' recovery missed flat by 0.142 ns. Call with 0 to clear the marks again.
proc keep_reset_trunks {keep} {
    if {![info exists ::env(RESET_TRUNK_KEEP)] || !$::env(RESET_TRUNK_KEEP)} {
        return 0
    }
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set trunk 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match reset_tree_* [[$iterm getInst] getName]]} {
                set trunk 1
                break
            }
        }
        if {!$trunk} continue
        if {$keep} {
            $net setDoNotTouch 1
        } else {
            $net setDoNotTouch 0
        }
        incr count
    }
    puts "hold: [expr {$keep ? {kept} : {released}}] $count reset trunk nets"
    return $count
}

# Registers clocked from a clock port, found by following the clock nets through buffers, inverters, delay cells,
# muxes and clock gates
proc domain_registers {port_name} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port_name] getNet]]
    set seen {}
    set registers {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
            if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp|mux2)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {![string match sg13g2_* $master]} {
                continue
            } else {
                lappend registers [$inst getName]
            }
        }
    }
    # Map the names to the timing graph's instances, whose names escape differently
    set names {}
    foreach name $registers {
        dict set names $name 1
    }
    set cells {}
    foreach cell [get_cells -hierarchical *] {
        if {[dict exists $names [[sta::sta_to_db_inst $cell] getName]]} {
            lappend cells $cell
        }
    }
    return $cells
}
