# Top scan chains

# Chain k runs from scan_in[k] through a segment of top flops, through chain k mod 2 of partition k / 2, and back
# through top flops to scan_out[k].
set block [ord::get_db_block]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockups 0

proc sort_by_x {insts} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [[$inst getBBox] xMin] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $item 1]
    }
    return $ordered
}

proc clock_net_of {inst} {
    foreach name {CLK GATE_N} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    error "scan: [$inst getName] has no clock net"
}

# Put a lockup latch after the net, transparent while its launching clock is low
proc lockup {data clock x y} {
    global block latch_master tie_master lockups
    set name "scan_lockup_$lockups"
    set latch [odb::dbInst_create $block $latch_master $name]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set high [odb::dbNet_create $block "${name}_reset_n"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $clock
    set out [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $out
    incr lockups
    return $out
}

# The net gated by the scan enable, from an AND cell beside a partition's scan input pin. Outside shift the pin then
# reads 0, as the RTL ties it, and the partition's first scan flop sees no toggling from the top's functional
# registers.
proc scan_enabled {data pin name} {
    global block
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] $name]
    set box [$pin getBBox]
    $gate setLocation [$box xMin] [$box yMax]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $data
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set out [odb::dbNet_create $block "${name}_out"]
    [$gate findITerm X] connect $out
    return $out
}

# Remove a tie cell whose net has lost its last load
proc drop_unread_tie {net} {
    if {$net eq "NULL"} return
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} return
    foreach tie $ties {
        if {[[$tie getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            odb::dbInst_destroy $tie
        }
    }
    odb::dbNet_destroy $net
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Link a segment of flops, each flop's scan input from the previous output
proc link_segment {previous flops} {
    global block
    foreach inst $flops {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
            [$inst findITerm Q] connect $previous
        }
    }
    return $previous
}

# Move the last flop that is no synchronizer's first stage to the segment's end. A first stage at the end would
# feed a lockup latch or the scan output, which then captures a metastable value: u_dec_reset's first stage ended the
# decoder flops' segment and fed scan_lockup_6 in top-route-3, which sign-off's crossing check rejects.
proc synchronizer_inside {ordered} {
    for {set position [expr {[llength $ordered] - 1}]} {$position >= 0} {incr position -1} {
        set inst [lindex $ordered $position]
        if {![string match *stage1* [$inst getName]]} {
            return [concat [lreplace $ordered $position $position] [list $inst]]
        }
    }
    return $ordered
}

# Build chain k from the top segments ahead of the partition and behind it, each a list of flops of one clock
proc build_chain {index heads tails} {
    global block
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    foreach segment $heads {
        if {[llength $segment] == 0} continue
        if {$last ne ""} {
            set previous [lockup $previous [clock_net_of $last] {*}[location $last]]
            incr length
        }
        set ordered [synchronizer_inside [serpentine $segment [dbu 60.0]]]
        set previous [link_segment $previous $ordered]
        set last [lindex $ordered end]
        incr length [llength $segment]
    }

    # Enter the partition behind a lockup clocked like the last top flop
    set partition [$block findInst "u_part[expr {$index / 2}]"]
    set chain [expr {$index % 2}]
    if {$last ne ""} {
        set previous [lockup $previous [clock_net_of $last] {*}[location $last]]
        incr length
    }
    set pin [$partition findITerm "scan_in\[$chain\]"]
    set tied [$pin getNet]
    $pin disconnect
    $pin connect [scan_enabled $previous $pin "scan_gate_$index"]
    drop_unread_tie $tied

    # Leave it behind a lockup clocked like the partition's chain
    set pin [$partition findITerm "scan_out\[$chain\]"]
    set previous [$pin getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_part_${index}"]
        $pin connect $previous
    }
    set clock_pin [expr {$chain == 0 ? "clk_core" : "clk_dec"}]
    set box [$pin getBBox]
    set previous [lockup $previous [[$partition findITerm $clock_pin] getNet] [$box xMin] [$box yMax]]
    incr length

    # Come back through top flops, so that a whole cycle reaches the scan output
    set last ""
    foreach segment $tails {
        if {[llength $segment] == 0} continue
        if {$last ne ""} {
            set previous [lockup $previous [clock_net_of $last] {*}[location $last]]
            incr length
        }
        set ordered [synchronizer_inside [serpentine $segment [dbu 60.0]]]
        set previous [link_segment $previous $ordered]
        set last [lindex $ordered end]
        incr length [llength $segment]
    }
    if {$last eq ""} {
        error "scan: chain $index has no top flop behind its partition"
    }

    # Hand the chain to the scan output port
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set port_net [free_output $scan_out]
    $scan_out disconnect
    if {[llength [$port_net getITerms]] > 0} {
        error "scan: scan_out\[$index\] also feeds logic"
    }
    odb::dbNet_destroy $port_net
    $scan_out connect $previous
    puts "scan: chain $index has $length top cells and partition chain $chain of [$partition getName]"
}

# Split the top's core flops into four columns by position, one for each partition. The odd chains, which pass
# through the short decoder chains, take most of them. The sample flops start chain 1, so that a core flop enters
# partition 0's decoder chain: ending on them, the chain timed a sample to decoder clock path in the flow's sessions,
# where the scan enable is free (-3.6 ns at placement, top-place-10). The decoder flops end chain 3's top segment
# ahead of partition 1. The top's decoder flops clock with the partitions' decoder-side registers, later than the
# core flops (flow/cts.tcl), so they take no scan port.
set smp_flops [flops_of_clock clk_smp]
set dec_flops [flops_of_clock clk_dec]
set core_flops [sort_by_x [flops_of_clock clk_core]]
set even_tail 16
set total [expr {[llength $smp_flops] + [llength $dec_flops] + [llength $core_flops]}]
set share [expr {int(ceil($total / 4.0))}]
set sizes [list [expr {$share - [llength $smp_flops]}] [expr {$share - [llength $dec_flops]}] $share]
set start 0
set columns {}
foreach size $sizes {
    lappend columns [lrange $core_flops $start [expr {$start + $size - 1}]]
    incr start $size
}
lappend columns [lrange $core_flops $start end]

# Chain 2p takes a short tail of its column, and chain 2p+1 the rest, half ahead of the partition
set leads [list $smp_flops $dec_flops {} {}]
for {set part 0} {$part < 4} {incr part} {
    set column [lindex $columns $part]
    set tail [lrange $column end-[expr {$even_tail - 1}] end]
    set column [lrange $column 0 end-$even_tail]
    set half [expr {[llength $column] / 2}]
    build_chain [expr {2 * $part}] {} [list $tail]
    set heads [list [lrange $column 0 [expr {$half - 1}]] [lindex $leads $part]]
    if {$part == 0} {
        set heads [lreverse $heads]
    }
    build_chain [expr {2 * $part + 1}] $heads [list [lrange $column $half end]]
}
global_connect
puts "scan: $lockups lockup latches"
