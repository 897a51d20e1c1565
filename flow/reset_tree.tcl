# Reset distribution trees

# Loads of a net, through any buffers on it, and the buffers passed
proc reset_loads {net buffers_name} {
    upvar $buffers_name buffers
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lappend loads {*}[reset_loads [[$inst findITerm X] getNet] buffers]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc load_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# Split loads into groups by location: the widest group is halved at its median until there are enough
proc split_loads {loads count} {
    set groups [list $loads]
    while {[llength $groups] < $count} {
        set widest -1
        set widest_span -1
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            if {[llength $group] < 2} continue
            set span [lindex [group_span $group] 0]
            if {$span > $widest_span} {
                set widest $index
                set widest_span $span
            }
        }
        if {$widest < 0} break
        set group [lindex $groups $widest]
        set axis [lindex [group_span $group] 1]
        set keyed {}
        foreach iterm $group {
            lappend keyed [list [lindex [load_point $iterm] $axis] $iterm]
        }
        set keyed [lsort -integer -index 0 $keyed]
        set half [expr {[llength $keyed] / 2}]
        set low {}
        set high {}
        foreach item [lrange $keyed 0 $half-1] { lappend low [lindex $item 1] }
        foreach item [lrange $keyed $half end] { lappend high [lindex $item 1] }
        set groups [lreplace $groups $widest $widest $low $high]
    }
    return $groups
}

# Larger side of a group's bounding box in dbu, and its axis (0 for x)
proc group_span {group} {
    set xs {}
    set ys {}
    foreach iterm $group {
        lassign [load_point $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$dx >= $dy ? [list $dx 0] : [list $dy 1]}]
}

# Place for a group's buffer: the load cell nearest the group's centre. The centre itself can fall on an SRAM or a
# partition, from where legalization moved a buffer 1.1 mm.
proc group_centre {group} {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
        lassign [load_point $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set best ""
    foreach iterm $group {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $x $y]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        return [list $centre_x $centre_y]
    }
    return $best
}

# Drive a group of loads from a net through a tree of buffers at the groups' centres. Wide groups split in two, so
# that no buffer drives more than one long wire, and narrow ones in up to eight, the library's fanout limit, with
# no more leaf buffers than eight loads each need.
proc reset_branch {net loads name} {
    set block [ord::get_db_block]
    if {[llength $loads] <= 8} {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        return 0
    }
    set span [microns [lindex [group_span $loads] 0]]
    set count [expr {$span > 800 ? 2 : ($span > 300 ? 4 : 8)}]
    if {[llength $loads] <= 64} {
        set count [expr {min($count, int(ceil([llength $loads] / 8.0)))}]
    }
    set master [expr {$span > 300 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    set added 0
    set index 0
    foreach group [split_loads $loads $count] {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
        $buffer setLocation {*}[group_centre $group]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block ${name}_${index}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        incr added [expr {1 + [reset_branch $branch $group ${name}_$index]}]
        incr index
    }
    return $added
}

# Rebuild the distribution of each reset synchronizer's output: the net of the named instance's cells with the most
# loads, through buffers, is stripped of its buffers and driven by a tree from a strong buffer at its driver
proc reset_trees {sources} {
    set block [ord::get_db_block]
    foreach source $sources {
        set best ""
        set best_loads {}
        set best_buffers {}
        foreach inst [$block getInsts] {
            if {![string match $source/* [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set buffers {}
                set loads [reset_loads [$iterm getNet] buffers]
                if {[llength $loads] > [llength $best_loads]} {
                    set best [$iterm getNet]
                    set best_loads $loads
                    set best_buffers $buffers
                }
            }
        }
        if {$best eq ""} {
            error "reset_tree: no net driven from $source"
        }
        foreach buffer $best_buffers {
            set out [[$buffer findITerm X] getNet]
            if {[llength [$out getBTerms]] > 0} {
                error "reset_tree: [$out getName] reaches a port"
            }
            foreach iterm [$out getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $out
        }
        foreach iterm $best_loads {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }

        # Drive the tree from a strong buffer beside the synchronizer
        set name "reset_tree_[string map {/ _} $source]"
        set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_root]
        foreach iterm [$best getITerms] {
            if {[$iterm isOutputSignal]} {
                $root setLocation {*}[[$iterm getInst] getLocation]
            }
        }
        $root setPlacementStatus PLACED
        set tree_net [odb::dbNet_create $block ${name}_net]
        [$root findITerm A] connect $best
        [$root findITerm X] connect $tree_net
        set added [reset_branch $tree_net $best_loads $name]
        puts "reset_tree: $source drives [llength $best_loads] loads through [expr {$added + 1}] buffers, [llength $best_buffers] removed"
    }
}
