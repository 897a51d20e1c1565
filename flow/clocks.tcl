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
    set root $net
    set muxes 0
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        set master_name [[$inst getMaster] getName]
        set net [[$inst findITerm X] getNet]
        if {[string match sg13g2_mux2_* $master_name]} {
            incr muxes
            set root $net
            continue
        }
        # Look through a repair buffer ahead of the mux: one on the decoder clock's port net put the root pads ahead
        # of the mux, and the partitions' pins behind them came out 3.3 ns late (scratch run on top-place-13's
        # netlist). Past the mux, a single buffer is the tree's own root.
        if {$muxes > 0 || ![string match sg13g2_buf_* $master_name]} break
    }
    return $root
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
proc pad_net {net name {master_name sg13g2_buf_4}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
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

# A chain setting of the level, or its default
proc chain_setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# Put a cell in front of one load pin, beside the load's cell. Returns the cell.
proc pad_load {iterm name master_name} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set box [$inst getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set net [$iterm getNet]
    set link [odb::dbNet_create $block "${name}_net"]
    $link setSigType CLOCK
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $link
    $iterm connect $link
    return $cell
}

# The delay cell for a gap still to be added at the slow corner, in ns: the long delay cell, a shorter one, then a
# buffer, so that a target is met to within a buffer's delay (about 0.1 ns)
proc gap_master {gap} {
    if {$gap > 0.65} {
        return sg13g2_dlygate4sd3_1
    } elseif {$gap > 0.3} {
        return sg13g2_dlygate4sd1_1
    }
    return sg13g2_buf_2
}

# Delay a clock's registers, and nothing else on its tree, until their mean latency reaches the target. The delay
# goes between the tree's root pads and the register tree, behind a strong buffer that drives the tree, so chains
# hung ahead of the pads keep their latency.
proc pad_registers {clock target} {
    set block [ord::get_db_block]
    set last_pad [$block findInst "clock_pad_${clock}_0"]
    if {$last_pad eq "NULL"} {
        error "clocks: $clock has no root pads to delay its registers behind"
    }
    pad_net [[$last_pad findITerm X] getNet] "clock_late_${clock}_drive" sg13g2_buf_8
    set drive [$block findInst "clock_late_${clock}_drive"]
    estimate_parasitics -placement
    set mean [register_mean $clock]
    set count 0
    while {$mean < $target - 0.03 && $count < 30} {
        pad_load [$drive findITerm A] "clock_late_${clock}_$count" [gap_master [expr {$target - $mean}]]
        incr count
        estimate_parasitics -placement
        set mean [register_mean $clock]
    }
    puts [format "clocks: %s registers delayed by %d cells to a mean of %.3f ns (target %.3f)" $clock $count $mean $target]
}

# Latency of one pin at the slow corner, in ns
proc slow_latency {pin_name} {
    set found [pin_latency $pin_name]
    dict for {clock corners} $found {
        return [sta::time_sta_ui [dict get $corners slow]]
    }
    error "clocks: $pin_name has no clock arrival"
}

# The corners of a chain's wire from its root to a pin, in dbu. A straight line serves, except to a pin on a
# partition's south edge: no wire crosses a partition (its abstract blocks every routing layer up to TopMetal1),
# so the chain runs along the band to the channel between partitions nearest the pin, down that channel, and along
# the die's south edge to the pin. The pin's buffer goes at the channel's foot, since the last wire can have no
# repeater. In top-cts-3 the clk_dec chains ran straight from the band to the partitions' south pins, and their
# repeaters, legalized into different channels, left wires across the partitions that the global router could only
# overflow.
proc chain_path {x y sink_x sink_y inst} {
    set straight [list [list $x $y] [list $sink_x $sink_y]]
    if {[[$inst getMaster] getName] ne "vsr_despreader" || $sink_y > [[$inst getBBox] yMin] + [dbu 1.0]} {
        return $straight
    }
    set edges {}
    foreach part [insts_of [[$inst getMaster] getName]] {
        set box [$part getBBox]
        lappend edges [list [$box xMin] [$box xMax]]
    }
    set edges [lsort -integer -index 0 $edges]
    set best ""
    for {set index 1} {$index < [llength $edges]} {incr index} {
        set channel [expr {([lindex $edges $index-1 1] + [lindex $edges $index 0]) / 2}]
        set distance [expr {abs($channel - $sink_x)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $channel $distance]
        }
    }
    if {$best eq ""} {
        return $straight
    }
    set channel [lindex $best 0]
    return [list [list $x $y] [list $channel $y] [list $channel $sink_y]]
}

proc path_length {path} {
    set length 0
    for {set index 1} {$index < [llength $path]} {incr index} {
        lassign [lindex $path $index-1] x0 y0
        lassign [lindex $path $index] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# The point at a distance along a path, in dbu
proc path_point {path distance} {
    for {set index 1} {$index < [llength $path]} {incr index} {
        lassign [lindex $path $index-1] x0 y0
        lassign [lindex $path $index] x1 y1
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $step || $index == [llength $path] - 1} {
            set fraction [expr {$step > 0 ? min(1.0, double($distance) / $step) : 0.0}]
            return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lindex $path end]
}

# Hang a pin on a net through a chain: a buffer at the pin, a buffer at the root that drives the wire between them,
# and delay cells ahead of that, added until the measured pin's latency reaches the target. With early set, the
# target is that much ahead of the mean register latency of the pin's clock.
proc hang_pin {inst_name pin net target early name {measured ""}} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
    set repeater_master [[ord::get_db] findMaster [chain_setting CLOCK_CHAIN_BUFFER sg13g2_buf_8]]
    set spacing [chain_setting CLOCK_CHAIN_SPACING 400]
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
    set path [chain_path $x $y $sink_x $sink_y [$block findInst $inst_name]]
    lassign [lindex $path end] end_x end_y

    # Drive the pin from a buffer beside it, and that buffer from one at the root
    set last [odb::dbInst_create $block $buffer_master "${name}_0"]
    $last setLocation $end_x $end_y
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

    # Repeat the wire between them along the path, every CLOCK_CHAIN_SPACING um (400 by default). A path that ends
    # along the die's south edge gets none, since no row lies under the partitions: repeaters placed there were
    # legalized into the band above, and the decoder pins came out at 3.0 ns (top-grt-5). The root buffer then drives
    # the whole wire.
    set length [path_length $path]
    set repeaters [expr {int($length / [dbu $spacing])}]
    if {[llength $path] > 2 && $y <= $sink_y + [dbu 1.0]} {
        set repeaters 0
        $first swapMaster $repeater_master
    }
    if {$repeaters > 0} {
        # The root buffer then drives the first repeater's wire
        $first swapMaster $repeater_master
    }
    set driver $first
    for {set index 1} {$index <= $repeaters} {incr index} {
        set repeater [odb::dbInst_create $block $repeater_master "${name}_repeater_$index"]
        set fraction [expr {double($index) / ($repeaters + 1)}]
        $repeater setLocation {*}[path_point $path [expr {$fraction * $length}]]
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

    # Add delay cells ahead of the root buffer until the target is reached
    lassign [delay_chain $name 2 $measured $target [$net getName]] count latency
    return [list $count $latency $target [$net getName]]
}

# Add delay cells at the root end of a hung chain until the measured pin reaches the target. The chain's cells are
# named NAME_1 (the root buffer) and NAME_2 up to NAME_{count-1} (delay cells, the last at the root).
proc delay_chain {name count measured target root_name} {
    set block [ord::get_db_block]
    set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
    set net [$block findNet $root_name]
    set first [$block findInst [expr {$count > 2 ? "${name}_[expr {$count - 1}]" : "${name}_1"}]]
    lassign [driver_location $net] x y
    set latency [slow_latency $measured]
    set start $latency
    set added_total 0
    while {$latency < $target - 0.05 && $count < 60} {
        set step 1
        if {$added_total >= 2} {
            set each [expr {max(0.05, ($latency - $start) / $added_total)}]
            set step [expr {min(8, max(1, int(0.7 * ($target - $latency) / $each)))}]
        }
        # Finish with buffers, a tenth of a delay cell each, within 0.4 ns of the target. With CLOCK_CHAIN_REBALANCE
        # each cell is the one for the gap that is left (gap_master): a long delay cell added 0.4 ns short of the
        # target took partition 2's clk_core pin 0.24 ns past it (top-route-5).
        set master $delay_master
        if {[info exists ::env(CLOCK_CHAIN_REBALANCE)] && $::env(CLOCK_CHAIN_REBALANCE)} {
            set master [[ord::get_db] findMaster [gap_master [expr {$target - $latency}]]]
            if {$master ne $delay_master} {
                set step 1
            }
        } elseif {$target - $latency < 0.4} {
            set master $buffer_master
            set step 1
        }
        for {set added 0} {$added < $step} {incr added} {
            set cell [odb::dbInst_create $block $master "${name}_$count"]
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
            if {$master eq $delay_master} {
                incr added_total
            }
        }
        estimate_parasitics -placement
        set latency [slow_latency $measured]
    }
    return [list $count $latency]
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
    set nearest [expr {[info exists ::env(CLOCK_CHAIN_REBALANCE)] && $::env(CLOCK_CHAIN_REBALANCE)}]
    estimate_parasitics -placement
    set trimmed {}
    foreach chain $chains {
        lassign $chain measured name count target root_name
        set root [$block findNet $root_name]
        set latency [slow_latency $measured]
        while {$latency > $target + 0.1 && $count > 2} {
            # With CLOCK_CHAIN_REBALANCE, a cell goes only if that brings the pin nearer its target: the canceller's
            # registers stood 0.11 ns late after legalization, lost a delay cell of 0.6 ns and clocked at 2.03 ns
            # against the registers' 3.02 ns mean once routed (top-route-5).
            if {$nearest} {
                set head_name "${name}_[expr {$count - 1}]"
                set step [expr {[slow_latency $head_name/X] - [slow_latency $head_name/A]}]
                if {abs($latency - $step - $target) >= abs($latency - $target)} break
            }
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
        lappend trimmed [list $measured $name $count $target $root_name]
    }
    return $trimmed
}

# Bring each hung chain that came out early once its cells were legalized up to its target again, with delay cells
# and buffers at its root end. In top-route-5 legalization moved the partitions' clk_core pins from within 0.25 ns of
# each other to 1.59 to 2.04 ns. Returns the chains.
proc balance_hung {chains} {
    estimate_parasitics -placement
    set balanced {}
    foreach chain $chains {
        lassign $chain measured name count target root_name
        set latency [slow_latency $measured]
        if {$latency < $target - 0.05} {
            set start $latency
            lassign [delay_chain $name $count $measured $target $root_name] count latency
            puts [format "clocks: %s brought from %.3f to %.3f ns through %d cells (target %.3f)" \
                $measured $start $latency $count $target]
        }
        lappend balanced [list $measured $name $count $target $root_name]
    }
    return $balanced
}

# Move each clock gate, other than those matching the patterns, to the middle of the registers that it clocks. The
# placer puts a gate beside its enable logic, since the gated clock net is not timed there: at the top the gates stood
# 177 um from their registers' centre in the median and up to 1.5 mm, and the entry table's gates drove 280 um of wire
# back to their registers, which clocked at 4.5 ns against a mean of 3.0 ns once routed (top-route-5). The enable net
# is data, which the repairs after the tree buffer. Returns the number of gates moved.
#
# With CLOCK_GATE_SPLIT_UM set, a gate of at most CLOCK_GATE_SPLIT_LOADS registers whose registers fall into two
# groups further apart in y than that is first split: a twin of the gate, on the same clock, enable and test enable,
# takes the upper group, and each gate then moves to the middle of its own group. In top-route-6, 69 of the entry
# table's gates had their six registers on both sides of a bank row, 150 to 390 um apart; moved to the middle, each
# gate and its one leaf buffer drove both groups, which gave the level's latest registers (4.57 ns) and the clock
# slew of 274 ps at the typical corner.
proc split_gate {inst limit_loads gap_limit} {
    set block [ord::get_db_block]
    set net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} { return 0 }
        lappend loads [list [lindex [[$iterm getInst] getLocation] 1] $iterm]
    }
    if {[llength $loads] < 2 || [llength $loads] > $limit_loads} { return 0 }
    set loads [lsort -integer -index 0 $loads]
    set cut -1
    set widest 0
    for {set i 1} {$i < [llength $loads]} {incr i} {
        set gap [expr {[lindex $loads $i 0] - [lindex $loads [expr {$i - 1}] 0]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    if {$widest <= [dbu $gap_limit]} { return 0 }
    set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
    foreach pin {CLK GATE SCE} {
        [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set twin_net [odb::dbNet_create $block "[$net getName]_split"]
    $twin_net setSigType CLOCK
    [$twin findITerm GCLK] connect $twin_net
    foreach load [lrange $loads $cut end] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $twin_net
    }
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    return 1
}

proc move_gates_to_sinks {patterns} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        set skip 0
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set skip 1
            }
        }
        if {$skip || [[$inst findITerm GCLK] getNet] eq "NULL"} continue
        lappend gates $inst
    }
    if {[info exists ::env(CLOCK_GATE_SPLIT_UM)]} {
        set split 0
        foreach inst $gates {
            if {[split_gate $inst $::env(CLOCK_GATE_SPLIT_LOADS) $::env(CLOCK_GATE_SPLIT_UM)]} {
                lappend gates [$block findInst "[$inst getName]_split"]
                incr split
            }
        }
        if {$split > 0} {
            global_connect
        }
        puts "clocks: split $split clock gates whose registers lie in two groups over $::env(CLOCK_GATE_SPLIT_UM) um apart"
    }
    set moved 0
    set distance 0.0
    foreach inst $gates {
        set net [[$inst findITerm GCLK] getNet]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            set box [[$iterm getInst] getBBox]
            set sum_x [expr {$sum_x + [$box xMin]}]
            set sum_y [expr {$sum_y + [$box yMin]}]
            incr count
        }
        if {$count == 0} continue
        set x [expr {round($sum_x / $count)}]
        set y [expr {round($sum_y / $count)}]
        lassign [$inst getLocation] gate_x gate_y
        set gap [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$gap < [dbu 20.0]} continue
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set distance [expr {$distance + [microns $gap]}]
        incr moved
    }
    puts [format "clocks: moved %d clock gates to their registers, %.0f um in all" $moved $distance]
    return $moved
}

# The net an SRAM's chain hangs on. A level that sets CLOCK_MACRO_BRANCH hangs its chains behind strong buffers at
# the root, each taking that many chains at most: hung on the root itself, the top's nine SRAM chains gave the core
# clock mux 11 loads against the library's fanout limit of 8 (top-route-1). Other levels hang them on the root.
proc macro_branch {net} {
    if {![info exists ::env(CLOCK_MACRO_BRANCH)]} {
        return $net
    }
    set block [ord::get_db_block]
    set head [pad_head $net]
    set key [$head getName]
    if {![info exists ::macro_branches($key)] || [lindex $::macro_branches($key) 1] >= $::env(CLOCK_MACRO_BRANCH)} {
        set index [expr {[incr ::macro_branch_count] - 1}]
        lassign [driver_location $head] x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "macro_clk_root_$index"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "macro_clk_root_${index}_net"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $head
        [$buffer findITerm X] connect $branch
        set ::macro_branches($key) [list [$branch getName] 0]
    }
    lassign $::macro_branches($key) branch_name used
    set ::macro_branches($key) [list $branch_name [expr {$used + 1}]]
    return [$block findNet $branch_name]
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
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
            estimate_parasitics -placement
            dict set block_latency $inst_name [slow_latency $inst_name/$pin]
            continue
        }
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
            set net [macro_branch $net]
            lassign [hang_pin $inst_name $pin $net 0.0 $::env(MACRO_CLOCK_EARLY) $name] count latency target root
        }
        puts [format "clocks: %s/%s hung through %d cells at %.3f ns (target %.3f)" $inst_name $pin $count $latency $target]
        lappend chains [list $inst_name/$pin $name $count $target $root]
        incr index
    }

    # Bring each kind of partition pin to the latest of its kind
    # The decoder pins' chains run round the partitions to their south edges and differ in length: hung at their
    # partitions' core pin latency, they came out 1.03 to 1.89 ns once routed, and the earliest partition's decoder
    # outputs missed hold (top-route-2).
    set latest {}
    foreach chain $chains {
        lassign $chain measured name
        if {![string match block_clk_* $name]} continue
        set pin [lindex [split $measured /] 1]
        set latency [slow_latency $measured]
        if {![dict exists $latest $pin] || $latency > [dict get $latest $pin]} {
            dict set latest $pin $latency
        }
    }
    set balanced {}
    foreach chain $chains {
        lassign $chain measured name count target root
        if {[string match block_clk_* $name]} {
            set target [dict get $latest [lindex [split $measured /] 1]]
            lassign [delay_chain $name $count $measured $target $root] count latency
            puts [format "clocks: %s at %.3f ns through %d cells (target %.3f)" $measured $latency $count $target]
        }
        lappend balanced [list $measured $name $count $target $root]
    }

    global_connect
    return $balanced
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

# Take the named clock gates off their clock, and remove the buffers that then drive nothing. Returns the gates'
# names.
proc detach_root_gates {patterns} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set matched 1
            }
        }
        if {!$matched} continue
        [$inst findITerm CLK] disconnect
        lappend gates [$inst getName]
    }
    if {[llength $gates] == 0} {
        error "clocks: no clock gate matches $patterns"
    }
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
            if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $out
                incr removed
                set found 1
            }
        }
    }
    puts "clocks: took [llength $gates] root clock gates off the tree and removed $removed buffers"
    return $gates
}

# Split every clock buffer that drives more loads than the library's fanout limit into twins beside it, each taking
# the loads on its side. With its buffers 300 um apart, the builder gave the first buffer below some gates 16 loads.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    set added 1
    while {$added > 0} {
        set added 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![string match sg13g2_buf_* [$master getName]]} continue
            set out [[$inst findITerm X] getNet]
            if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
            set loads {}
            foreach iterm [$out getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
                }
            }
            if {[llength $loads] <= $limit} continue
            set loads [lsort -integer -index 0 $loads]
            set groups [expr {int(ceil([llength $loads] / double($limit)))}]
            set size [expr {int(ceil([llength $loads] / double($groups)))}]
            for {set group 1} {$group < $groups} {incr group} {
                set twin [odb::dbInst_create $block $master "clock_split_$split"]
                $twin setLocation {*}[$inst getLocation]
                $twin setPlacementStatus PLACED
                set net [odb::dbNet_create $block "clock_split_${split}_net"]
                $net setSigType CLOCK
                [$twin findITerm A] connect [[$inst findITerm A] getNet]
                [$twin findITerm X] connect $net
                foreach item [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
                    set iterm [lindex $item 1]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr split
                incr added
            }
        }
    }
    puts "clocks: $split twin buffers added for the fanout limit of $limit"
}

# Resize the buffers of every small gated tree, a clock gate with at most limit registers behind buffers alone, to
# master. The builder makes each level of its characterization buffer, so a gate of six registers got three buffers
# of 16. Returns the number of buffers resized.
proc shrink_small_trees {limit master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "clocks: no master $master_name"
    }
    set trees 0
    set resized 0
    foreach gate [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
        set nets [list [[$gate findITerm GCLK] getNet]]
        set buffers {}
        set registers 0
        set small 1
        while {$small && [llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set load_master [$inst getMaster]
                if {[string match sg13g2_buf_* [$load_master getName]]} {
                    lappend buffers $inst
                    lappend nets [[$inst findITerm X] getNet]
                } elseif {[$load_master isBlock] || [string match sg13g2_slgcp_* [$load_master getName]] \
                        || [string match sg13g2_dlygate* [$load_master getName]]} {
                    set small 0
                } else {
                    incr registers
                }
            }
        }
        if {!$small || [llength $buffers] == 0 || $registers > $limit} continue
        incr trees
        foreach buffer $buffers {
            if {[[$buffer getMaster] getName] ne $master_name} {
                $buffer swapMaster $master
                incr resized
            }
        }
    }
    puts "clocks: $resized buffers of $trees gated trees of at most $limit registers resized to $master_name"
    return $resized
}

# Register clock pins below a gate, through the buffers of its tree
proc gated_sinks {gate_name} {
    set block [ord::get_db_block]
    set nets [list [[[$block findInst $gate_name] findITerm GCLK] getNet]]
    set sinks {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {![[$inst getMaster] isBlock]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

# Mean slow latency of a list of pins
proc mean_latency {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [slow_latency $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The pin of a list whose slow latency is nearest the list's mean
proc median_pin {pins} {
    set mean [mean_latency $pins]
    set best ""
    foreach pin $pins {
        set gap [expr {abs([slow_latency $pin] - $mean)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $pin
            set best_gap $gap
        }
    }
    return $best
}

# Hang the clock gates back on their clock's root. A partition's gate drives the partition's clock pin through one
# buffer, and its boundary registers through delay cells. The four partition pins are then brought to the latest of
# them. Every gate's registers, boundary registers included, meet the free-running registers' mean. Returns the chains, as
# attach_macro_clock_pins does.
proc attach_clock_gates {gates macro_pins clock} {
    set block [ord::get_db_block]
    set root [clock_root $clock]
    estimate_parasitics -placement
    set target [register_mean $clock]

    # Drive the chains from a strong buffer of their own, since the clock mux ahead of the root is a small cell
    lassign [driver_location $root] x y
    set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] gate_clk_root]
    $branch_buffer setLocation $x $y
    $branch_buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block gate_clk_root_net]
    $branch setSigType CLOCK
    [$branch_buffer findITerm A] connect $root
    [$branch_buffer findITerm X] connect $branch
    # The library's fanout limit is 8, so with more gates the buffer drives a buffer at the same place for each
    # group of up to 8 chains. With 18 gates on one buffer the top broke the limit (top-grt-3).
    set groups [expr {int(ceil([llength $gates] / 8.0))}]
    set branches [list $branch]
    if {$groups > 1} {
        set branches {}
        for {set group 0} {$group < $groups} {incr group} {
            set group_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] gate_clk_root_$group]
            $group_buffer setLocation $x $y
            $group_buffer setPlacementStatus PLACED
            set group_net [odb::dbNet_create $block gate_clk_root_${group}_net]
            $group_net setSigType CLOCK
            [$group_buffer findITerm A] connect $branch
            [$group_buffer findITerm X] connect $group_net
            lappend branches $group_net
        }
    }
    set chains {}
    set partition_chains {}
    foreach gate_name $gates {
        set gate [$block findInst $gate_name]
        set gated_net [[$gate findITerm GCLK] getNet]
        set partition_pin ""
        foreach item $macro_pins {
            lassign $item inst_name pin net_name
            if {$net_name eq [$gated_net getName] && $pin eq $clock} {
                set partition_pin $inst_name/$pin
            }
        }
        set sinks [gated_sinks $gate_name]
        set name "gate_clk_[lsearch $gates $gate_name]"
        set group_net [lindex $branches [expr {[lsearch $gates $gate_name] % [llength $branches]}]]
        lassign [hang_pin $gate_name CLK $group_net 0.0 "" $name $gate_name/CLK] count latency unused root_name
        estimate_parasitics -placement
        if {$partition_pin eq ""} {
            set measured [median_pin $sinks]
            lassign [delay_chain $name $count $measured $target $root_name] count latency
            puts [format "clocks: %s registers at %.3f ns through %d cells (target %.3f)" $gate_name $latency $count $target]
            lappend chains [list $measured $name $count $target $root_name]
            continue
        }

        # The boundary registers' tree gets a strong buffer of its own behind the gate, and the partition's pin a
        # buffer beside it on the gate's output. A delay cell that drove the boundary tree itself (0.16 pF) gave
        # 1.2 ns and 0.8 ns of slew at the slow corner once routed, and drew a repair buffer (top-route-1).
        pad_net [[$gate findITerm GCLK] getNet] "${name}_boundary_drive" sg13g2_buf_8
        set drive [$block findInst "${name}_boundary_drive"]
        # Drive the partition's pin through a strong buffer, since its 0.27 pF gave the gate 1.4 ns of slew
        lassign [split $partition_pin /] part_name pin
        set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "${name}_pin"]
        set gate_box [$gate getBBox]
        $pin_buffer setLocation [$gate_box xMin] [$gate_box yMin]
        $pin_buffer setPlacementStatus PLACED
        set pin_net [odb::dbNet_create $block "${name}_pin_net"]
        $pin_net setSigType CLOCK
        [$pin_buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
        [$pin_buffer findITerm X] connect $pin_net
        [[$block findInst $part_name] findITerm $pin] connect $pin_net

        # Delay the boundary registers to the free-running registers' mean: long delay cells first, then shorter
        # ones and buffers, in front of the strong buffer. The partition's pin plus its own insertion lies beyond
        # the level's 3.0 ns, so the boundary registers clock ahead of the partition's registers, and hold repair
        # covers the partition's outputs into them. Padded to the partition's insertion after the pin, they were
        # the top's latest registers at 5.8 ns (top-route-2).
        estimate_parasitics -placement
        set pads 0
        set boundary [mean_latency $sinks]
        while {$boundary < $target - 0.03 && $pads < 30} {
            pad_load [$drive findITerm A] "${name}_boundary_$pads" [gap_master [expr {$target - $boundary}]]
            incr pads
            estimate_parasitics -placement
            set boundary [mean_latency $sinks]
        }
        set latency [slow_latency $partition_pin]
        puts [format "clocks: %s at %.3f ns, its boundary registers at %.3f ns through %d cells (target %.3f)" \
            $partition_pin $latency $boundary $pads $target]
        lappend partition_chains [list $partition_pin $name $count $latency $root_name]
    }

    # Bring the partitions' pins to the latest of them
    set latest 0.0
    foreach chain $partition_chains {
        set latest [expr {max($latest, [lindex $chain 3])}]
    }
    foreach chain $partition_chains {
        lassign $chain measured name count latency root_name
        lassign [delay_chain $name $count $measured $latest $root_name] count latency
        puts [format "clocks: %s at %.3f ns through %d cells (target %.3f)" $measured $latency $count $latest]
        lappend chains [list $measured $name $count $latest $root_name]
    }
    return $chains
}
