# Clock tree helpers: macro clock pins ahead of the registers, and tree figures

# Clock pins of SRAMs and hardened partitions, {instance pin net} each
proc macro_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match RM_IHPSG13_* $master]} {
            set pins {A_CLK B_CLK}
        } elseif {$master eq "vsr_despreader"} {
            set pins {clk_core clk_dec}
        } else {
            continue
        }
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
            lappend found [list [$inst getName] $pin [$net getName]]
        }
    }
    return $found
}

proc detach_macro_clock_pins {} {
    set block [ord::get_db_block]
    set pins [macro_clock_pins]
    foreach item $pins {
        lassign $item inst_name pin net_name
        [[$block findInst $inst_name] findITerm $pin] disconnect
    }
    puts "clocks: took [llength $pins] macro clock pins off the tree"
    return $pins
}

# The net a clock's tree starts from: the port's net, or a clock mux's output behind it
proc clock_root {clock} {
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set net [[[ord::get_db_block] findBTerm $source] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm X] getNet]
    }
    return $net
}

# Location of a net's driver: an instance's output or a port
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [$box xMin] [$box yMin]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "clocks: net [$net getName] has no driver"
}

# Put a buffer right behind a net's driver, which then drives only the buffer. The net keeps its loads and its
# estimated wire, and the new net between driver and buffer is short. Returns the net the driver now drives.
proc pad_net {net name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    lassign [driver_location $net] x y
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed [odb::dbNet_create $block "${name}_net"]
    $feed setSigType CLOCK
    set moved 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $feed
            set moved 1
        }
    }
    if {$moved} {
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $net
        return $feed
    }

    # A port keeps its own net, so the loads move to the buffer's output instead
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $feed
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $feed
    return $net
}

# Mean register latency of a clock at the slow corner, in ns
proc register_mean {clock} {
    set means [lindex [::clock_arrival::measure $clock] 2]
    return [sta::time_sta_ui [dict get $means slow]]
}

# Delay a whole tree at its root until its registers' mean latency reaches the target. The first two buffers give
# the delay of one, which sizes the rest.
proc pad_tree {clock target} {
    set root [clock_root $clock]
    estimate_parasitics -placement
    set mean [register_mean $clock]
    set start $mean
    set count 0
    while {$mean < $target - 0.05 && $count < 60} {
        set step 1
        if {$count >= 2} {
            set each [expr {max(0.05, ($mean - $start) / $count)}]
            set step [expr {min(8, max(1, int(0.7 * ($target - $mean) / $each)))}]
        }
        for {set added 0} {$added < $step} {incr added} {
            set root [pad_net $root "clock_pad_${clock}_$count"]
            incr count
        }
        estimate_parasitics -placement
        set mean [register_mean $clock]
    }
    puts [format "clocks: %s padded by %d buffers to a register mean of %.3f ns (target %.3f)" $clock $count $mean $target]
}

# Latency of one pin at the slow corner, in ns
proc slow_latency {pin_name} {
    set found [pin_latency $pin_name]
    dict for {clock corners} $found {
        return [sta::time_sta_ui [dict get $corners slow]]
    }
    error "clocks: $pin_name has no clock arrival"
}

# Hang a pin on a net through a chain: a buffer at the pin, a buffer at the root that drives the wire between them,
# and delay cells ahead of that, added until the measured pin's latency reaches the target. With early set, the
# target is that much ahead of the mean register latency of the pin's clock.
proc hang_pin {inst_name pin net target early name {measured ""}} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
    set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    if {$measured eq ""} {
        set measured $inst_name/$pin
    }
    set net [pad_head $net]
    lassign [driver_location $net] x y
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set box [[$block findInst $inst_name] getBBox]
    set sink_x [$box xMin]
    set sink_y [$box yMin]
    if {[[[$block findInst $inst_name] getMaster] isBlock]} {
        set pin_box [$iterm getBBox]
        set sink_x [$pin_box xMin]
        set sink_y [$pin_box yMin]
    }

    # Drive the pin from a buffer beside it, and that buffer from one at the root
    set last [odb::dbInst_create $block $buffer_master "${name}_0"]
    $last setLocation $sink_x $sink_y
    $last setPlacementStatus PLACED
    set out [odb::dbNet_create $block "${name}_0_net"]
    $out setSigType CLOCK
    [$last findITerm X] connect $out
    $iterm disconnect
    $iterm connect $out
    set first [odb::dbInst_create $block $buffer_master "${name}_1"]
    $first setLocation $x $y
    $first setPlacementStatus PLACED
    set wire [odb::dbNet_create $block "${name}_1_net"]
    $wire setSigType CLOCK
    [$first findITerm X] connect $wire
    [$last findITerm A] connect $wire
    [$first findITerm A] connect $net

    # Repeat the wire between them every 400 um
    set length [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    set repeaters [expr {int($length / [dbu 400.0])}]
    set driver $first
    for {set index 1} {$index <= $repeaters} {incr index} {
        set repeater [odb::dbInst_create $block $buffer_master "${name}_repeater_$index"]
        set fraction [expr {double($index) / ($repeaters + 1)}]
        $repeater setLocation [expr {round($x + $fraction * ($sink_x - $x))}] [expr {round($y + $fraction * ($sink_y - $y))}]
        $repeater setPlacementStatus PLACED
        set segment [odb::dbNet_create $block "${name}_repeater_${index}_net"]
        $segment setSigType CLOCK
        [$last findITerm A] disconnect
        [$repeater findITerm A] connect [[$driver findITerm X] getNet]
        [$repeater findITerm X] connect $segment
        [$last findITerm A] connect $segment
        set driver $repeater
    }
    estimate_parasitics -placement
    if {$early ne ""} {
        set clock [lindex [dict keys [pin_latency $measured]] 0]
        set target [expr {[register_mean $clock] - $early}]
    }
    set latency [slow_latency $measured]
    set start $latency

    # Add delay cells ahead of the root buffer until the target is reached
    set count 2
    while {$latency < $target - 0.05 && $count < 30} {
        set step 1
        if {$count >= 4} {
            set each [expr {max(0.05, ($latency - $start) / ($count - 2))}]
            set step [expr {min(8, max(1, int(0.7 * ($target - $latency) / $each)))}]
        }
        for {set added 0} {$added < $step} {incr added} {
            set cell [odb::dbInst_create $block $delay_master "${name}_$count"]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set link [odb::dbNet_create $block "${name}_${count}_net"]
            $link setSigType CLOCK
            [$first findITerm A] disconnect
            [$first findITerm A] connect $link
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $link
            set first $cell
            incr count
        }
        set latency [slow_latency $measured]
    }
    return [list $count $latency $target [$net getName]]
}

# The net ahead of a tree's pad buffers, where a pin can hang before the padding
proc pad_head {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Take buffers off the root end of each hung chain whose pin came out late once legalized
proc trim_hung {chains} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    foreach chain $chains {
        lassign $chain measured name count target root_name
        set root [$block findNet $root_name]
        set latency [slow_latency $measured]
        while {$latency > $target + 0.1 && $count > 2} {
            incr count -1
            set head [$block findInst "${name}_$count"]
            set link [[$head findITerm X] getNet]
            set next [$block findInst "${name}_[expr {$count - 1}]"]
            [$next findITerm A] disconnect
            odb::dbInst_destroy $head
            odb::dbNet_destroy $link
            [$next findITerm A] connect $root
            set latency [slow_latency $measured]
        }
        puts [format "clocks: %s at %.3f ns through %d buffers (target %.3f)" $measured $latency $count $target]
    }
}

# Hang each SRAM clock pin its budget ahead of its clock's registers. A partition's clock pin that a root gate
# drives goes back on the gate's output, whose other loads are the top's boundary registers, so the two sides of
# the boundary stay together; its other clock pins hang at the same latency.
proc attach_macro_clock_pins {pins} {
    set block [ord::get_db_block]
    set index 0
    set chains {}
    set block_latency {}
    set waiting {}
    foreach item $pins {
        lassign $item inst_name pin net_name
        set net [$block findNet $net_name]
        set inst [$block findInst $inst_name]
        if {[[$inst getMaster] getName] ne "vsr_despreader"} continue
        set gated 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
                set gated 1
            }
        }
        if {$gated} {
            [$inst findITerm $pin] connect $net
            estimate_parasitics -placement
            dict set block_latency $inst_name [slow_latency $inst_name/$pin]
            puts [format "clocks: %s/%s back on its root gate at %.3f ns" $inst_name $pin [dict get $block_latency $inst_name]]
        } else {
            lappend waiting $item
        }
    }
    foreach item [concat $waiting $pins] {
        lassign $item inst_name pin net_name
        set net [$block findNet $net_name]
        set inst [$block findInst $inst_name]
        set partition [expr {[[$inst getMaster] getName] eq "vsr_despreader"}]
        if {$partition && [[$inst findITerm $pin] getNet] ne "NULL"} continue
        if {$partition} {
            set target [expr {[dict exists $block_latency $inst_name] ? [dict get $block_latency $inst_name] : 0.0}]
            set name "block_clk_$index"
            lassign [hang_pin $inst_name $pin $net $target "" $name] count latency target root
        } else {
            set name "macro_clk_$index"
            lassign [hang_pin $inst_name $pin $net 0.0 $::env(MACRO_CLOCK_EARLY) $name] count latency target root
        }
        puts [format "clocks: %s/%s hung through %d cells at %.3f ns (target %.3f)" $inst_name $pin $count $latency $target]
        lappend chains [list $inst_name/$pin $name $count $target $root]
        incr index
    }
    global_connect
    return $chains
}

# Latency of the active (rising) edge at one pin: {clock {corner ns}}
proc pin_latency {pin_name} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    return [::clock_arrival::at_vertex $vertex rise]
}

# Macro clock pins against the mean register arrival of their clock, at every corner
proc report_macro_clocks {} {
    set reports $::env(LEVEL_DIR)/reports
    file mkdir $reports
    set out [open $reports/macro_clocks.txt w]
    set means {}
    foreach item [macro_clock_pins] {
        lassign $item inst_name pin
        dict for {clock corners} [pin_latency $inst_name/$pin] {
            if {![dict exists $means $clock]} {
                dict set means $clock [lindex [::clock_arrival::measure $clock] 2]
            }
            dict for {corner time} $corners {
                set mean [sta::time_sta_ui [dict get $means $clock $corner]]
                set time [sta::time_sta_ui $time]
                set line [format "%s/%s %s %s latency %.3f register_mean %.3f early %.3f" \
                    $inst_name $pin $clock $corner $time $mean [expr {$mean - $time}]]
                puts "clocks: $line"
                puts $out $line
            }
        }
    }
    close $out
}

# Insertion delay and skew of each clock's registers at each corner
proc report_tree {stage} {
    set reports $::env(LEVEL_DIR)/reports
    file mkdir $reports
    set out [open $reports/$stage.tree.txt w]
    foreach clock [get_clocks *] {
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict size $means]} continue
        dict for {corner mean} $means {
            set times {}
            dict for {pin corners} $pins {
                if {[dict exists $corners $corner]} {
                    lappend times [sta::time_sta_ui [dict get $corners $corner]]
                }
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set line [format "%s %s %s registers %d insertion_mean %.3f min %.3f max %.3f spread %.3f" \
                $stage $name $corner [llength $times] [sta::time_sta_ui $mean] $low $high [expr {$high - $low}]]
            puts "tree: $line"
            puts $out $line
        }
    }
    close $out
}
